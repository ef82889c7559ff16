Pass-through fences and soft blockages
======================================

The two register stages of the readout pass-through are held in exclusive fences where the corridor
crosses the central gap. While the floorplan was being developed, with fences 70% full and soft
blockages over two channels between macros, global placement stopped:

.. code-block:: text

   [INFO GPL-0014] Region name: passthrough_stage_1.
   [INFO GPL-0015] Region area:                 16522.075 um^2
   [INFO GPL-0017] Fixed instances area:        54127.181 um^2
   [INFO GPL-0019] Utilization:                   -19.807 %
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid
   step length (Inf or NaN).

The placer counts every placement blockage of the block as fixed area inside each fence, wherever
the blockage lies, and the fence's utilization turns negative. This was confirmed on the full design
by adding one soft blockage over the west half of the memory channel, far from both fences:

.. code-block:: text

   [INFO GPL-0014] Region name: passthrough_stage_1.
   [INFO GPL-0015] Region area:                 16581.970 um^2
   [INFO GPL-0017] Fixed instances area:       133527.139 um^2
   [INFO GPL-0019] Utilization:                    -6.369 %

The fill of a fence is not the cause. On the full design, without blockages, fences narrowed to 70%
fill placed normally:

.. code-block:: text

   [INFO GPL-0014] Region name: passthrough_stage_1_narrow.
   [INFO GPL-0017] Fixed instances area:            0.000 um^2
   [INFO GPL-0019] Utilization:                    62.887 %
   [INFO GPL-1001] Global placement finished at iteration 431

Soft blockages are now placed only over narrow channels between macros that still hold rows after
the halos are cut out. In this floorplan the only narrow channel lies between the map memories and
the road tables, and the halos leave no row in it, so no blockage is made. Each fence spans the full
height of the memory channel inside the gap and is filled to half (77 um wide for 130 scan flops).

==========================  ==============  ==============
Item                        Before          After
==========================  ==============  ==============
soft blockages              2               0
fence fill                  70%             50%
global placement            GPL-0305        converged at
                                            iteration 430
==========================  ==============  ==============

Should a narrow channel with rows appear in a later floorplan, its blockage will again be counted
against the fences. That case has not been run.
