Correlation after calibration, run6
===================================

run6 (:doc:`full_04`) was placed, repaired and routed with the wire values of :doc:`correlation_01`. The
same comparison was run on its global-routed database against the extraction of its routed block, on 4
threads in 11 minutes:

.. code-block:: text

   make -f flow/correlation.mk THREADS=4 BACKEND=<run6>/build CORRELATION=<folder> \
     CORRELATION_VALUES="calibrated=flow/layer_rc.tcl"

runs/correlation_02.csv holds the endpoint statistics and runs/correlation_02_wire_length.csv the wire
length, capacitance and resistance per net class, both as ``flow/correlation.py`` wrote them.

==========================================  ==================  ==================
200 worst slow-corner setup endpoints       run5, old values    run6, calibrated
==========================================  ==================  ==================
global-route WNS                            -0.067 ns           -0.190 ns
extracted WNS                               -1.611 ns           -0.493 ns
WNS difference                              -1.543 ns           -0.303 ns
mean difference (extracted - estimate)      -0.168 ns           +0.005 ns
worst difference                            -1.728 ns           -0.772 ns
endpoints within 0.2 ns                     99                  168
==========================================  ==================  ==================

The global-route figure is now within 0.3 ns of the extracted one, and the mean difference is nil. The
global-route stage therefore repaired the real problem: run6's extraction reads -0.493 ns where run5's
read -1.611 ns, and the finished block had one slew miss and no capacitance miss where run5 had 19 and
15.

The worst endpoint is still the upstream search's ``hit`` register, 0.772 ns more optimistic at global
route than extracted. Its path runs from ``u_search_up.second_point`` through nets that go round the
pairing-memory row, the case that :doc:`regions_01` addresses. Long nets of 500 um and more agree in
capacitance (ratio 0.997) and short ones below 50 um remain overestimated (0.635), because global routes
are counted in whole routing cells.
