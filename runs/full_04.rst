Whole run with the map buffers and calibrated wire values
=========================================================

``run6`` is one ``make signoff SIGNOFF_FLAGS=--record THREADS=10`` in a fresh checkout of commit 6ee80e5.
It carries the RTL frozen at 7f668c4 (the map point buffers of DR-16), the wire values calibrated in
:doc:`correlation_01`, and the hand-off bundle with its loop report and checks. While the detailed route
ran, the checkout was moved to commit 599f963. The commits between change only the unit benches, the
bench cases, the top-level bench, the model and the documents, so every stage of the layout ran as at
599f963, and the sign-off judged the bench of that commit. The hand-off manifest names 6ee80e5, which
make read at its start.

Stages
------

Synthesis gave 67,787 logic cells and 10,748 flops (64,749 and 10,134 in run5). The floorplan derived a
core of 2,081.28 x 1,602.72 um at 51.9% (die 3,392,028 um2, inside the goal of 3,400,000 um2).

==============================  ==================  ==================
Stage, slow-corner setup        run5                run6
==============================  ==================  ==================
placement                       -3.804 ns           -4.226 ns
setup repair after placement    -0.581 ns           -0.035 ns
clock tree                      -0.333 ns           -0.421 ns
global route                    -0.067 ns           -0.190 ns
finish, extracted               -1.611 ns           -0.493 ns
slew / capacitance misses       19 / 15             1 / 0
==============================  ==================  ==================

With the calibrated values the global route stage saw the long nets as the extraction does. It started
its repair at -1.972 ns (799 endpoints), inserted 89 buffers for 55 slew misses and 198 for setup, and
left -0.190 ns with no overflow (29.7% of the routing resources used). The finish then read -0.493 ns
extracted, 0.3 ns below the global-route figure, against 1.5 ns in run5 (:doc:`correlation_02`). The
detailed route took 2 hours 6 minutes on 10 threads with two antenna rounds (18 nets, then 1) and ended
with no violation.

The worst path at the finish is again the upstream search's compare, from ``second_point[20]`` to
``hit`` through nets that go round the pairing-memory row. The one slew miss is the queue memory's
``A_DIN[29]`` input of the downstream search (0.62 ns against 0.60 ns).

.. code-block:: text

   -0.493  u_search_up.second_point[20]  ->  u_search_up.hit
   -0.236  drift_segment[12]             ->  g_lane[2].u_lane.u_drift.lookup_offset[5]
   -0.153  g_lane[3].u_lane.u_builder.scaled_value[10]  ->  combined_x[11]
   -0.149  u_decision_table.update_select[1]  ->  trig_data[4]

The ECO round read the finish's extraction at each corner, resized 24 cells for setup, put a
``sg13g2_buf_8`` beside the driver of four long nets of the upstream search (``second_point[20]`` and
``[22]`` among them, 469 and 502 um across), repaired hold on 67 endpoints and rerouted 476 of the 971
touched nets, with one antenna round. It took 1 hour 14 minutes on 10 threads. Its own extraction
afterwards:

.. code-block:: text

   setup_wns_ns -0.003     drift_segment[6] to g_lane[1].u_lane.u_drift.lookup_offset[4]
   setup_violations 2
   hold_wns_ns 0.083       u_passthrough.stage[93] to readout_out[93]
   hold_wns_slow_ns 0.248
   slew_violations 1       u_search_down.u_queue.u_ram.u_macro/A_DIN[29], 0.62 ns against 0.60 ns
   capacitance_violations 0
   drc_markers 0
   antenna_nets 0

The upstream search's compare left the worst paths. The two remaining misses are the drift segment
registers' path into the lanes' drift lookups, which carries no multicycle exception since none is
proved. In run5 sign-off read setup about 0.1 ns better than the round's own extraction.

The sign-off had not ended when the machine that held the build was replaced, and the build was lost
with it. run7 (:doc:`full_05`) repeated the run with a changed ECO round.
