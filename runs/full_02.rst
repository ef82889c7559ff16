Whole run from a clean checkout
===============================

``run4`` is one ``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` in a fresh checkout of commit be65e35,
with an empty build folder. It went synthesis, floorplan, pins, scan swap, grid, placement, setup repair,
scan stitch, clock tree with repair, global route with repair, detailed route, fill and extraction, GDS,
hand-off views, the scan-shift simulation, the four-state simulation and the whole sign-off. The ECO
round was not yet in the chain.

Against ``run3`` it carries four changes, each named by the run2 sign-off or the run3 global route:

* The slow corner's wire capacitance is estimated 12% above nominal and the fast corner's 12% below, as
  sign-off extracts them (655.1, 733.7 and 576.5 pF in all on run2).
* Repair keeps a 20% slew and capacitance margin, a 0.1 ns setup margin and a 0.1 ns hold margin.
* Every scan port has a port buffer, and the scan data ports have the hit-stream budget in the
  functional mode as well.
* The lane window's key and straw compares are registered a cycle early (-0.218 ns at global route in
  ``run3``), and the arm match, kick unit and divider keep their stage registers as plain vectors, so
  that synthesis and the rtl check name them alike.

Stages
------

Synthesis gave 64,749 logic cells and 10,134 flops. The stages to the GDS took 1 hour 45 minutes on 10
threads, the detailed route 67 minutes of it: a first route of 46 minutes to 0 violations, then one
antenna round of 16 nets and a second route of about 10 minutes, clean.

=========================  ===========  ===========
Figure                     run3         run4
=========================  ===========  ===========
setup WNS, placement       0.007 ns     -0.581 ns
setup WNS, clock tree      -0.118 ns    -0.333 ns
hold WNS, clock tree       0.033 ns     0.083 ns
setup WNS, global route    -0.218 ns    -0.067 ns
setup TNS, global route    -1.360 ns    -0.162 ns
hold WNS, global route     0.048 ns     0.000 ns
utilization after repair   58.4%        59.2%
=========================  ===========  ===========

Placement and clock-tree figures of ``run4`` use the raised slow-corner capacitance, so they are not
comparable with ``run3``'s. Global routing left no overflow (Metal2 at 56%, Metal3 at 50% of the derated
capacity). The hold figure at global route is the lane window's new compare register, whose window
entries are clocked behind the window's clock gate 0.4 ns before it (``RSZ-0064``, repair stops at the
margin but meets 0).

The flow's own extraction (nominal parasitics at both corners, as the finish then read them) gave:

.. code-block:: text

   setup_wns_ns -0.539
   setup_tns_ns -0.658
   hold_wns_ns 0.059
   hold_wns_slow_ns 0.129
   setup_violations 2
   slew_violations 2
   capacitance_violations 5

Sign-off
--------

The whole sign-off ran on the final database and GDS in the same make call. Passed: lock, design, bench,
placement, size, antenna, grid, parasitics, crossings, corners, macros, coverage, equiv, mutants, gatesim,
exceptions, constrained, clocks, power, routing, rtl (10,197 registers proved, the rest on random
cycles), ir and lvs. The scan-port budgets, port buffers and hold items that failed on ``run2`` now pass.

.. code-block:: text

   FAIL  slack        38 of 41 items passed
     fail setup/func/slow_1p08V_125C: -1.034 ns (at least 0), u_search_up.second_point[31]$_DFF_P_/Q
          to u_search_up.hit$_DFF_PN0_/D; 7 of 20648 endpoints miss, by 1.96 ns in all
   FAIL  electrical   11 of 20 items passed
     fail slew/func/slow_1p08V_125C: 13 pins over; worst _174907_/A0 2.859 ns (at most 2.507)
     fail capacitance/func/slow_1p08V_125C: 9 pins over; worst road_read_data[91]$_DFF_P_/Q 407 fF
   FAIL  structure    4 of 6 items passed
     fail undriven: 8 undriven nets and pins ...: hold18153.A, ..., port_buffer_scan_in2.A and 3 more
     fail drivers: 8 nets with drivers that can fight ...: scan_in[0], scan_in[1], ... and 3 more

The other failures were rows of the pending list that no longer fail (hold at the slow and typical
corners, scan-port budgets, port buffers).

Diagnosis
---------

The worst setup path runs inside the upstream search, from ``second_point[31]`` to ``hit``, through
nine cells placed alternately above and below the pairing-memory row, about 400 um apart. Two of its
nets are routed at twice their pin spread, around the memories:

.. code-block:: text

   _242604_ (o21ai_1)  pins 2  spread 449 um  routed 901 um   183 fF   1.36 ns
   _242616_ (nor4_2)   pins 2  spread 417 um  routed 993 um   189 fF   2.03 ns

Global routing had the path inside its margin, so the gap is the detour that the detailed router took.
The search's logic is split across the memory row by the placer, which a region for each search would
prevent.

The structure failure is the flow's own: the port buffers of the scan inputs kept the port on a new net
and drove the port's old net, and a netlist names a port's net after the port, so ``scan_in[*]`` came
out driven twice and the buffers' inputs undriven. Commit 8dbee0a moves the loads instead, which the
database and a written netlist of the stitched block confirm.

The drc check passed, the kit's main and extra rules on the whole GDS, after 109 minutes, the longest
check of the run. The verdict line:

.. code-block:: text

   SIGNOFF FAIL straw_trigger (not signed off): 25 passed; failed: structure, slack, electrical, sdc;
   not applicable: frozen, rebuilt, levels, faults, record

The run's figures were recorded in runs/signoff.csv (power 113.58 mW, setup -1.034 ns, hold +0.082 ns,
4,220,720 um of wire).
