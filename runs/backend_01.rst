Stages after placement, first trial to GDS
==========================================

The clock tree, global route, detailed route, finish and GDS stages of flow/backend.mk were run end to
end on a copy of an early placed database (setup WNS -6.709 ns, TNS -1498 ns, hold WNS -0.281 ns,
71,116 instances), on 4 threads, into a build folder of their own. Setup repair was capped at 500
iterations in each repairing stage (``SETUP_REPAIR_ITERATIONS=500``), so that the trial would finish;
hold repair was not capped. The placement, scan stitching and synthesis that this database came from
are older than the current ones, so the figures measure the stages and the flow's run time, not the
block's final timing.

Run time and figures
--------------------

Wall time and peak memory are those of ``/usr/bin/time -v`` around each make target. Slacks are setup at
the slow corner and hold at the fast corner, with placement parasitics after the tree, global-route
parasitics after global routing and extracted parasitics (OpenRCX, the platform's rules) at the finish.

==============  =========  ========  ==========  =========  ==========  ========  =====
Stage           Wall time  Peak RSS  Setup WNS   Setup TNS  Hold WNS    Overflow  DRC
==============  =========  ========  ==========  =========  ==========  ========  =====
clock tree      7 min 16   1.2 GB    -0.571 ns   -23.6 ns   0.053 ns
global route    10 min 35  1.9 GB    -0.082 ns   -0.94 ns   0.052 ns    0
detailed route  2 h 35     4.8 GB                                                 0
finish          3 min 3    2.1 GB    -0.962 ns   -6.03 ns   -0.026 ns
GDS             16 s       0.7 GB
==============  =========  ========  ==========  =========  ==========  ========  =====

Before repair, the tree stage read -6.848 ns of setup and -0.231 ns of hold, and global routing read
-3.254 ns of setup. The final design holds 83,071 cells without fill (design area 1,863,506 um2,
57.7%), 127,245 fill cells, 2,021 clock buffers from the tree builder, 378 hold buffers and 190 antenna
diodes. The decision
table's loop meets with 0.346 ns to spare at the slow corner, extracted
(``u_decision_table.update_select[0]`` to ``u_decision_table.entry[160]``).

Clock tree
----------

The clock enters at the middle of the south edge (x = 1031 um), and the tree builder places both root
buffers in the central gap, at (1058, 631) um and (1043, 798) um, so the trunk runs north through the
gap as planned. Buffers 200 um apart give clk 10 or 11 levels and a mean register latency of 2.11 ns at the
slow corner, with register arrivals between 1.82 and 2.37 ns (0.90 to 1.26 ns at the fast corner). At
100 um the tree had 16 or 17 levels. cfg_clk reaches its 88 registers at 0.50 ns.

Four problems were met, each with its fix in flow/cts.tcl:

- Synthesis leaves one tiehi with 7,912 loads (the reset pins of flops without a reset and the memories'
  constant pins) and one tielo with 1,105. Their nets read a slew of 155 ns, 8,984 slew violations in
  all. ``repair_tie_fanout`` gives each load its own tie cell, which adds 9,021 cells and 65,000 um2
  (53.4% to 55.5% utilization). The floorplan does not yet count these cells.
- ``clock_tree_synthesis`` stopped with ``[ERROR CTS-0118] No phyiscal master cell found for dummy
  cell sg13g2_inv_4``. The tree is built with ``-dont_use_dummy_load``.
- At 200 um, cfg_clk's sink region (270 x 190 um) is smaller than one buffer distance, its H-tree
  levels collapse and the root drives 16 leaf buffers (``clkbuf_0_cfg_clk/X  8  16  -8 (VIOLATED)``). A
  second tree-builder call for cfg_clk alone stopped with ``CTS-0065``. A clock net over the fanout limit
  now gets a level of buffers of its driver's kind, eight loads each, which added two buffers.
- The tree builder balances the memories with the registers by chains of delay buffers (56 in all), and
  left the memory clock pins 0.0 to 0.2 ns behind the registers' mean. Taking buffers out of those
  chains missed the memory that shares its leaf net with a clock gate. Hanging the clock pins directly
  on upstream nets left slews of up to 0.35 ns at the memory pins. Each memory now has a buffer of its
  own beside its clock pins, hung on the first net up the tree from which the slow corner reaches the
  pins 0.5 ns before the registers' mean. Three passes take the wire to the new net into account.

.. code-block:: text

   register_mean_ns 2.101 passes 3 clock_splits 2
   u_search_down.u_map.u_ram.u_macro/A_CLK net delaynet_28_clk arrival_ns 1.547 lead_ns 0.554
   u_search_down.u_road_ram.u_macro/A_CLK net delaynet_28_clk arrival_ns 1.579 lead_ns 0.522
   u_search_up.u_map.u_ram.u_macro/A_CLK net delaynet_40_clk arrival_ns 1.598 lead_ns 0.503
   u_search_up.u_queue.u_ram.u_macro/A_CLK net clknet_leaf_0_clk arrival_ns 1.531 lead_ns 0.570

At the fast corner the same memories lead the registers by only 0.15 to 0.25 ns, since every delay of
the tree shrinks there. The memories' input hold of up to 0.35 ns at the fast corner is therefore
covered partly by the early clock and partly by hold buffers.

A timing session that reads the database afresh must propagate the clocks before it estimates
parasitics: with ideal clocks the estimate leaves the clock nets without wire, and the mean register
latency then read 1.32 ns instead of 2.10 ns. The later stages propagate the clocks, estimate, and then
read the constraints again with ``::clock_tree_built`` set.

Global route
------------

The adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5 left no overflow after
the router's extra iterations. The tracks are the floorplan's, 0.48 um apart in x and 0.42 um in y on
Metal1 to Metal5. Metal4 and Metal5 carry under a fifth of their capacity:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          232486        113465           48.81%             0 /  0 /  0
   Metal3          427564        197995           46.31%             0 /  0 /  0
   Metal4          568783         90472           15.91%             0 /  0 /  0
   Metal5          732316        119605           16.33%             0 /  0 /  0

.. image:: backend_01_congestion.png

The congestion picture (written by flow/grt.tcl, reduced for this record) shows the central gap between
the memories as the busiest region, from the memory channel up to the north band. Antenna repair after
global routing placed 155 diodes and left no violation. The flow's electrical report then counts 9
fanout violations, all from diodes on nets that already drive 8 cells (``fanout3112``: 8 cells and 9
diodes).

Detailed route
--------------

The router needed eight iterations, 1 h 26 min in all, most of its faults on Metal2:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16646.
   [INFO DRT-0199]   Number of violations = 4343.
   [INFO DRT-0199]   Number of violations = 3510.
   Viol/Layer      Metal2 Metal3 Metal4 Metal5
   Metal Spacing     1869     24     27      4
   Short             1374     99     89     24
   [INFO DRT-0199]   Number of violations = 219.
   ...
   [INFO DRT-0199]   Number of violations = 0.

The antenna check then found 18 nets (``[INFO ANT-0002] Found 18 net violations.``). Two rounds of
repair (34 diodes, then 1) and routing took another 55 minutes and left no violation. The routed
design has 3.79 m of wire and 515,007 vias, nothing on Metal1 or above Metal5.

Finish and GDS
--------------

Fill cells (``sg13g2_fill_8`` down to ``_1``, no decap cells) were placed after routing, since they
carry only the Metal1 rails over the followpins. The database, DEF and netlist are written before
extraction. The GDS holds the routed design with the cells' and memories' own layouts. Its 534 signal
pins lie on Metal3 and Metal4 pin purpose (30/2, 50/2) over the drawn metal, with their names on the
label purpose (30/25, 50/25), and the supply pins on TopMetal1 (126/2, labels VDD and VSS), as the
kit's layer map gives them. No pin shape needed copying to another datatype. KLayout returns 0 for a
script that ends with ``SystemExit``, so flow/gds.py raises an error instead, which fails make.

Extracted timing came out well below the global-route estimate:

.. code-block:: text

   drift_segment[2]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)          0.327    2.410
   fanout6094/X (sg13g2_buf_1)                              0.757    3.167
   ...
   _246876_/Y (sg13g2_o21ai_1)        0.120 pF   1.811      1.475    9.026
   g_lane[0].u_lane.u_drift.lookup_offset[9]$_DFFE_PP_/D             9.464
   slack (VIOLATED)                                                 -0.962

An ``o21ai_1`` in the memory channel drives a load 656 um away in the north band, behind a chain of
``sg13g2_buf_1`` fanout buffers from placement. Of the 23 setup failures, 15 are drift-table reads into
the lanes' drift lookup, two each end in a point builder, the register read-back word and the road
searches' window compare, and one each in a map's valid bit and a lane's slot-end output. Extraction also shows 18 slew and 7 capacitance violations that global routing did not
see, the worst a 3.98 ns slew on ``_209125_/Y``. The 3 hold failures (-0.026 ns at worst) are memory
data and address inputs of the upstream search, whose margin of 0.05 ns at global route shrank by
0.078 ns once extracted.

Not run or still open
---------------------

- Sign-off was not run on this database, and the extracted timing here uses the nominal extraction
  rules at both corners, where sign-off uses its own corner rules.
- Setup repair was capped at 500 iterations, which left -0.082 ns at global route.
- No repair runs after routing, so the 0.88 ns drop from global route to extraction, and the slew,
  capacitance and hold misses it brings, stay in the final database.
- The netlist of this trial still gives a split clock buffer and its net one name, which the current
  flow/cts.tcl no longer does.
