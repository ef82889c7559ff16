Placement after the drift read was registered
=============================================

The flow ran again from a clean clone at commit 7b1a252 with ``make place check-floorplan``, in
6 minutes 6 seconds on 8 threads. Since :doc:`place_01` the register-port read of the drift table
crosses the die over three cycles, and ``WINDOW_DEPTH`` is 6.

.. code-block:: text

   cells 63961
   flops 10029
   core_um 2036.64 x 1564.92
   utilization_pct 52.1

=====================  ==============  ==============
Figure                 place_01        place_02
=====================  ==============  ==============
cells                  64,556          63,961
flops                  10,178          10,029
setup WNS, slow        -7.473 ns       -2.483 ns
setup TNS, slow        -2350.6 ns      -591.3 ns
hold WNS, fast         -0.282 ns       -0.282 ns
design area            1,724,227 um2   1,707,400 um2
=====================  ==============  ==============

The drift read is gone from the worst paths. They now start at a lane's skid-buffer read pointer
and end at the slot-alignment registers (``first_slot``) and the drift segment registers:

.. code-block:: text

   -2.483 clk g_lane[0].u_lane.skid_read_pointer[0]$_DFFE_PN0P_ first_slot[2]$_DFFE_PN0P_
   -2.348 clk g_lane[0].u_lane.skid_read_pointer[0]$_DFFE_PN0P_ drift_segment[0]$_DFFE_PP_

As before, no timing repair ran, and the floorplan check passed (59 of 59 items). The cell count
with the delay mapping is still twice the plan's estimate.
