Layout run of release 1.2
=========================

run14 builds the RTL of commit 9fe700d (the lead limit of the lanes and the register port's completion data
without reset) in a clean clone with the locked copy beside it, with ``make signoff SIGNOFF_FLAGS=--record
THREADS=12``. It stopped twice on faults of the flow. Each was mended in a commit of its own, the clone was
brought to that commit, and ``make signoff`` continued the same build. The stages hash their inputs, so
only the stage concerned and those after it ran again.

Stages
------

The run started at 05:51 beside simulations of up to eight threads.

=====================================  ==========  =============================================
Stage                                  ended at    figures
=====================================  ==========  =============================================
synthesis                              05:52       68,672 logic cells (67,787 at 7f668c4)
placement, setup repair                06:00       -0.092 ns on 2 endpoints
clock tree                             06:07       setup +0.034 ns, hold +0.096 ns (estimate)
global route                           06:27       setup +0.058 ns, hold +0.100 ns, no overflow
detailed route, 2 antenna rounds       07:19       no violation
finish, extraction                     07:23       setup -0.140 ns, TNS -0.513 ns, 7 endpoints
ECO round at 9fe700d                   08:00       stopped, 2 antenna nets left
ECO round at f55b17c                   09:16       setup +0.093 ns, hold +0.098 ns, 3 antenna rounds
fill keep-out                          09:16       3,494 nets marked, 23.52% of the die
fill timing of the signed layout       10:12       stopped, probe net not in the netlist
=====================================  ==========  =============================================

The finished block is the best of the project so far (run11: -0.594 ns, run10: -0.493 ns). Its worst paths
start at ``drift_segment`` flops and at ``u_search_down.u_map.ram_write_address``.

First stop, ECO round
---------------------

The ECO round resized 35 cells, added 61 and rerouted 1,644 nets. Its antenna loop then ran::

    [INFO ANT-0002] Found 3 net violations.
    [INFO GRT-0015] Inserted 7 diodes.
    [INFO ANT-0002] Found 1 net violations.
    [INFO GRT-0015] Inserted 2 diodes.
    [INFO ANT-0002] Found 2 net violations.
    Error: eco.tcl, 274 0 routing violations and 2 antenna nets remain

The nets left were ``road_read_data[26]`` and ``road_write_data[0]`` (Metal3 cumulative ratio 378 against
200). Each repair's reroute moves other wires, so the count does not fall steadily. Commit f55b17c allows
four rounds; in the continued run the third round inserted 4 diodes and left none.

Second stop, fill probe
-----------------------

The fill timing of the signed layout probes one net of the decision-table loop. The flow named it by its
synthesis number, ``_087891_``, which the new netlist does not have::

    Error: fill_probe.tcl, 10 no routed net _087891_ to probe

Commit 7fda81b names ``u_decision_table.same_slot`` instead, a register output that keeps its name through
synthesis. The build was continued from there at 11:49.

Bundle and sign-off
-------------------

The continued build (from 11:49, at 7fda81b) wrote the hand-off bundle and ran the simulations and the
whole sign-off, which ended at 13:47 with::

    FAIL  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 3.4109e+06 (at most 3.4e+06)
    SIGNOFF FAIL straw_trigger (not signed off): 28 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed: DRC with the extra rules (6,548 s), LVS, setup +0.200 ns at the slow corner and
hold +0.106 ns at the fast corner, power 105.7 mW, static drop within its limit. Under the kit's fill taken
as ground the signed layout keeps +0.030 ns of setup and +0.184 ns on the decision-table loop
(runs/fill_timing_run14.txt, runs/decision_loop_run14.txt), and ``make handoff-compare`` found the 30
bundle files equal to the manifest (runs/handoff_compare_run14.txt). ``signoff run --release`` was not run.

Diagnosis. flow/floorplan.tcl sizes the core from the netlist entering placement at 52% utilization and
1.3:1 (2,088.00 x 1,606.50 um, 52.0%), and adds a margin of sixteen sites east and west and two rows north
and south. The lead limit's 885 cells grew the core by 0.55%, and the die came to 2,103.36 x 1,621.62 um,
3,410,851 um2 against the bound of 3,400,000 um2.

Fix. The edge pins are 1 um deep, so one row of margin north and south keeps them clear of the outermost
cells. Commit 14d53d0 takes the margin north and south to one row, which gives 2,103.36 x 1,614.06 um
(3,394,949 um2) at the same core and utilization. run15 lays the block out again from a clean clone of
that commit (runs/full_10.rst).
