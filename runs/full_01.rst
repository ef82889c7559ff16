First passes to routing
=======================

Two full runs were made from clean build folders, each in its own checkout of the repository, with 6
and 5 threads side by side: ``run2`` at commit 41aa9e2 and ``run3`` at commit 1a230de, both with the
clock-tree, global-route, detailed-route and finish stages that later landed in flow/backend.mk. Each
went synthesis, floorplan, pins, scan swap, grid, placement, setup repair, scan stitch, clock tree with
repair at both corners, global route with repair, then detailed route.

Between the two, the road search's window compare was rewritten so that the bounds are added to the
first point a stage early (the map read register to the hit flag missed by 0.69 ns at global route in
``run2``). Both runs carry the registered drift-table write and the local copy of the slope scale.

Clock tree
----------

The tree leaves the SRAM clock pins early, as planned, by 0.44 to 0.59 ns against a mean register
latency of 2.09 ns (``run2``):

.. code-block:: text

   register_mean_ns 2.093 passes 3 clock_splits 18
   u_search_down.u_map.u_ram.u_macro/A_CLK   arrival_ns 1.626 lead_ns 0.467
   u_search_up.u_queue.u_ram.u_macro/A_CLK   arrival_ns 1.503 lead_ns 0.590

The first ``run3`` tree stage stopped at its last line, since the script was edited while it ran. The
stage was run again from the stitched database. The two stage scripts also gave a buffer and its output
net the same name, which a Verilog netlist cannot hold; sign-off's structure check stopped on it
(``Cannot add cell `\clock_split_0' because a signal with the same name was already created``). The
nets now carry a ``_net`` suffix.

Global route
------------

Neither run overflowed. In ``run3`` Metal2 carries 55% of its derated capacity, Metal3 50%, Metal4 and
Metal5 under 20%:

.. code-block:: text

   Metal2          228695        126517           55.32%             0 /  0 /  0
   Metal3          423368        209969           49.59%             0 /  0 /  0
   Total          1937012        569143           29.38%             0 /  0 /  0

=========================  ===========  ===========
Figure                     run2         run3
=========================  ===========  ===========
cells after synthesis      63,305       63,901
setup WNS, resize          -0.057 ns    0.007 ns
setup WNS, clock tree      -0.186 ns    -0.118 ns
hold WNS, clock tree       0.024 ns     0.033 ns
setup WNS, global route    -0.690 ns    -0.218 ns
setup TNS, global route    -0.985 ns    -1.360 ns
hold WNS, global route     0.036 ns     0.048 ns
utilization after repair   58.6%        58.4%
=========================  ===========  ===========

In ``run3`` the worst paths at global route are a lane's window compare into its pair coordinate
(-0.218 ns in lane 2) and the queue's slot-end read into the lane's output register (-0.052 ns).

Detailed route
--------------

The router's first passes leave Metal2 spacing faults and shorts, most near the cells' Metal1 pins,
and take 13 to 18 minutes an iteration on 6 threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 18217.
   [INFO DRT-0199]   Number of violations = 4597.
   [INFO DRT-0199]   Number of violations = 4268.
   Viol/Layer      Metal2 Metal3 Metal4 Metal5
   Metal Spacing     2496     43     38      1
   Short             1841    105     55     15

Routed and extracted result of run2
-----------------------------------

``run2`` reached 0 routing violations after 35 router passes, including eight stubborn-tile passes of up
to 30 minutes, and two antenna rounds (8, then 2 nets) each followed by another detailed route. The
route stage took about 2 hours 35 minutes on 6 threads. Fill, extraction with the kit's rules and the
GDS followed:

.. code-block:: text

   drc_markers 0
   antenna_rounds 2
   antenna_nets 0
   setup_wns_ns -2.041
   setup_tns_ns -28.848
   hold_wns_ns -0.005
   hold_wns_slow_ns -0.073
   setup_violations 127
   hold_violations 7
   slew_violations 16
   capacitance_violations 8

Extracted setup is 1.35 ns worse than at global route. The worst path is the downstream search's window
compare, the one that the bounds rewrite of commit 1a230de removes (``run3``):

.. code-block:: text

   -2.041 u_search_down.stage_x[2][14]               u_search_down.hit
   -0.646 u_search_up.u_map.ram_write_address[3]     u_search_up.u_map.overwrite_seen
   -0.514 scan_en                                    u_search_down.u_map.cell_valid[168]

The ``scan_en`` paths are timed only because the flow's constraints leave the scan enable free, so that
hold repair sees the shift paths. Sign-off's functional mode holds it low. The decision-table loop meets
with 0.574 ns to spare at the slow corner, extracted, with no multicycle or false path on it (excerpt in
``decision_loop_run2.txt``). The seven hold misses at the fast corner are SRAM data inputs of the
downstream queue, up to 5 ps.

Sign-off was started on this database, in six groups side by side. The figures it gives are in the
pending list and the README.
