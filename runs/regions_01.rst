Placement regions for the road searches
=======================================

The electrical misses and the worst setup paths of run5 (:doc:`full_03`) lay on nets of the road
searches that the placer had split across the pairing-memory rows. A trial gave each search two
placement regions: a channel region in its half of the memory channel for the queue and map
interfaces, the compare pipeline, the multiplier and the arm outputs, and a six-row strip under its
road table's pins for the road address, enable, write and read-data registers (79 cells). A logic cell
joined a region only if every cell that it feeds belongs to that region. The channel band was sized
over the two queue-memory widths, so that the channel regions are filled to 0.47, and the regions were
removed after global placement, since the legalizer treats every region as a fence and stopped with
DPL-0036 on 35 port and fanout buffers while they were in place.

The trial ran on run5's netlist (before the map point buffer) with the wire values of that time, on 4
threads, through global routing. A check of the placed block counted the search nets with pins on both
sides of a macro row and no planned reason for it.

=========================================  ==================  ==================
Figure                                     run5                trial
=========================================  ==================  ==================
unplanned crossings of a macro row         263                 0
longest net among search cells alone       1,127 um            582 um
search nets over 400 um                    115                 23
placed wire length (HPWL)                  2.94 m              3.17 m
setup WNS after resize, slow               -0.581 ns           -0.263 ns
setup WNS after the tree, slow             -0.333 ns           -0.621 ns
setup WNS at global route, slow            -0.067 ns           -0.254 ns
setup TNS at global route, slow            -0.220 ns           -14.29 ns
setup WNS at global route, scan_en low     -0.309 ns           -0.454 ns
slew and capacitance misses at global      4 and 0             0 and 0
route
overflow                                   0                   0
=========================================  ==================  ==================

The nets of the search that run5 stretched became short (``u_search_down.stage_x[1][5]`` from
563 um to 15 um), and no search path stayed among the worst. Two things got worse. The worst paths at
global route ran from ``scan_en`` to the scan inputs of the upstream search's flops, whose enable tree
now reaches the far west of the channel; the functional mode holds ``scan_en`` low, so these paths do
not count at sign-off. The real loss is in the map lanes. With the north band 32 um lower and the
channel taken by the regions, lanes 1 and 3 spilled into the central gap and below the map row (186
and 125 flops south of it, against 8 in run5), and a 0.132 pF net in the lane-3 point builder set the
worst functional path (-0.45 ns).

Some long nets are set by the floorplan and stay: the road-table read data to the map address and the
configuration read-back (about 930 um), and the queue read data to the road address (about 895 um).
They run flop to flop and need repair buffers, since the road-table pins face south and the map pins
face north.

The regions are not in the flow. They would need regions for the lanes in the north band as well,
which were not tried, and a whole run to show the routed result. Run6 was built without them, with the
wire values calibrated in :doc:`correlation_01` and the electrical repair of the ECO round on routed
wire.
