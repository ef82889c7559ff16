Setup repair at placement
=========================

``make resize`` ran at commit 1fd1405 from a clean build folder: synthesis, floorplan, pins, scan swap,
grid and placement in about 7 minutes, then ``repair_timing -setup`` with a 0.1 ns margin on the placed
database in about 9 minutes, both on 8 threads. The slacks use ideal clocks and placement parasitics,
setup at the slow corner and hold at the fast corner.

.. code-block:: text

   cells 63783
   flops 10029
   core_um 2036.16 x 1564.92
   utilization_pct 52.0
   [INFO RSZ-0099] Repairing 1508 out of 1508 (100.00%) violating endpoints...
       final |      10 |     364 |      168 |      0 |    94 |    +0.2% |   -0.177 | ...

=====================  ==============  ==============
Figure                 place           resize
=====================  ==============  ==============
setup WNS, slow        -3.086 ns       -0.282 ns
setup TNS, slow        -849.7 ns       -0.94 ns
hold WNS, fast         -0.282 ns       -0.282 ns
design area            1,705,756 um2   1,708,855 um2
instances              70,162          70,320
=====================  ==============  ==============

Before repair the worst paths were the recovery paths from the core reset register to about 9,000
asynchronous reset pins, through the chains of ``sg13g2_buf_1`` that ``repair_design`` builds for the
fanout limit, and the downstream search's slope register. Repair resized 364 cells and added 168
buffers. The slow-corner miss is now within 4% of the period, inside the 5% that the tree stage is
expected to take back. The remaining worst paths are:

.. code-block:: text

   -0.282 u_kick_unit.mass_wide[26]        kick_key[7]
   -0.153 u_kick_unit.mass_wide[26]        kick_key[6]
   -0.143 g_lane[1].u_lane.u_window.probe_radius_high[6]  g_lane[1].u_lane.pair_coordinate[5]
   -0.115 u_kick_unit.u_divider.g_stage[1].partial[2]      u_kick_unit.u_divider.g_stage[2].partial[2]

The first two are the kick unit's last stage, which saturates the mass, subtracts the centre and
clamps the key in one cycle. The hold miss at the fast corner is before the tree and before hold repair.

Not run here: the clock tree, hold repair, routing and extraction.

Second run
----------

At commit dd4f969 the kick unit saturates the mass one stage earlier, and ``make resize`` ran again
(run ``resize_02``). Synthesis gave 63,643 cells and 10,017 flops. Placement missed by 3.337 ns before
repair, and repair closed every path with a 0.034 ns margin:

.. code-block:: text

   final |       3 |     316 |      115 |      0 |    83 |    +0.1% |    0.104 |        0.0 |        0.0 |      0 | ...
   0.034 cuts[205]                         u_search_down.scaled_dy[14]
   0.069 u_decision_table.update_select[1] trig_data[22]

The kick unit left the worst paths. The closest now are the downstream search's slope product and the
decision table's close read into the primitive register.
