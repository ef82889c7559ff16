Whole run of release 1.2
========================

run15 is one ``make signoff SIGNOFF_FLAGS=--record THREADS=12`` from a clean clone of commit 14d53d0, with the
locked copy beside it and nothing copied in. It lays out the RTL of 9fe700d (the lead limit of the lanes and
the register port's completion data without reset) with one row of margin north and south of the core in
place of two, which holds the die within its bound (runs/full_09.rst).

Stages
------

The run started at 15:16 and ended at 19:24 (4 hours 8 minutes). A clean clone of the same commit ran ``.ci/run`` with an empty HOME beside it from
15:41 to 16:02 (passed, 21 minutes), and ``make handoff-compare`` on six threads ran beside the sign-off.

=====================================  ==========  ==================================================
Stage                                  ended at    figures
=====================================  ==========  ==================================================
synthesis                              15:18       68,672 logic cells, as in run14
floorplan                              15:18       core 2,088.00 x 1,606.50 um at 52.0%, die
                                                   2,103.36 x 1,614.06 um
placement, setup repair                15:26       -0.181 ns on one endpoint
clock tree                             15:32       setup +0.046 ns, hold +0.088 ns (estimate),
                                                   405 hold buffers
global route                           15:51       setup -0.110 ns, TNS -0.176 ns, hold +0.096 ns,
                                                   no overflow, 98 hold buffers
detailed route, 2 antenna rounds       16:30       no violation, 39 diodes
finish, extraction                     16:32       setup -0.359 ns, TNS -0.460 ns, 2 endpoints,
                                                   hold +0.018 ns
ECO round                              16:57       setup +0.014 ns, hold +0.100 ns, 71 hold buffers,
                                                   one antenna round (6 diodes)
fill keep-out, signed GDS              17:18       3,643 nets marked, 21.16% of the die
hand-off, fill of the signed layout    18:10       30 files, worst setup under fill -0.186 ns
sign-off                               19:24       SIGNOFF PASS, 29 checks passed
=====================================  ==========  ==================================================

The finished block's worst path runs from ``drift_segment[14]`` through the drift-table lookup to
``g_lane[2].u_lane.u_drift.lookup_offset[8]``: an ``sg13g2_o21ai_1`` drives 100 fF there with a slew of
1.5 ns. The second endpoint is -0.101 ns. The ECO round added 72 cells, resized 19 and rerouted 1,033
nets; the same path then keeps +0.014 ns, as its other stages were resized.

Sign-off
--------

The run's last line is ``SIGNOFF PASS straw_trigger: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record`` (record: the figures were written to runs/signoff.csv, not compared). The lock check
passed (3 of 3 items), and the goals check passed both items with the die at 3,394,949 um2. Setup +0.114 ns
slow, +2.400 ns typical, +2.903 ns fast; hold +0.102 ns fast, +0.185 ns typical, +0.328 ns slow; shift
mode setup +0.468 ns and hold +0.102 ns; power 105.9 mW with 24.0 mW in the clock tree; IR drop 0.14%
(1.69 mV); clock-pin slew at most 74 ps; mean clock insertion 1.522 ns and 0.482 ns between the registers'
mid arrivals at the slow corner; 68,639 logic cells by sign-off's count. DRC with the extra rules passed
3 of 3 items in 4,843 s, density not checked; LVS 11 of 11 items. The mutant draw caught 29 of 30 over all
modules (survivor 28) and 17 of 20 in control logic (survivors 91, 106 and 108). The comparison of the
final netlist with the RTL leaves 67 of 34,629 compare points to 20,000 random cycles.

Against run14, with the same netlist and core and a placement of its own, setup is 0.086 ns lower (+0.114 against +0.200
ns) and hold 0.004 ns lower. The supply feed points that the run renewed equal the committed ones.

Timing under fill
-----------------

The bundle's ``fill/fill_timing.txt`` times the signed layout with the kit's fill at its closest spacing,
taken as ground, with the keep-out's markers honoured. Worst setup at the slow corner falls from +0.062 ns
(the comparison's own extraction) to -0.186 ns, on ``u_search_down.second_point[31]`` to
``u_search_down.hit``::

     2    0.136    0.857    0.943    2.743 ^ u_search_down.second_point[31]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     1    0.074    1.343    1.198    5.084 v _254145_/Y (sg13g2_nand4_1)
     1    0.066    1.807    1.921    7.005 ^ _254147_/Y (sg13g2_nor4_1)
     1    0.038    0.825    0.783    8.347 ^ _254228_/Y (sg13g2_nor3_1)
                                    -0.186   slack (VIOLATED)

Without the keep-out the same path reads -0.738 ns, so the markers recover most of the loss, but three
single-strength cells drive 38 to 74 fF at slews of 0.8 to 1.8 ns on that path, and a few femtofarads of
fill still cost 0.25 ns there. The ECO round left the path at +0.062 ns, since its setup margin does not
allow for the fill. The decision-table loop keeps +0.296 ns under the fill (same-slot bypass +0.160 ns on
the bundle's extraction). Release 1.1.1 kept +0.014 ns on its worst path. The miss is listed open in the
README; its mend (drivers sized for the fill in the ECO round) is a layout change of its own.

Bundle
------

``make handoff-compare`` rebuilt the views in fresh sessions, on six threads beside the sign-off, and
found 30 of 30 files equal (runs/handoff_compare_run15.txt); runs/handoff_manifest_run15.csv is the
manifest. runs/decision_loop_run15.txt is the loop excerpt: worst +0.232 ns on the same-slot bypass from
an update select, best-candidate compare +0.347 ns, region count +0.359 ns, close read +0.645 ns.
runs/fill_timing_run15.txt is the bundle's timing under fill. ``signoff run --release`` on the same build, from 19:29 to 19:55, ended with ``SIGNOFF PASS straw_trigger:
30 passed; not applicable: frozen, rebuilt, levels, faults``; its record check held the run's figures to
runs/signoff.csv (30 of 30 items), and its DRC ran the kit's deck without the extra rules (1,522 s), as
sign-off does at a release of over 10,000 cells, after the whole run had passed them.
