ECO round on the extracted trial database
=========================================

The ECO stage (flow/eco.tcl, with its make fragment flow/eco.mk) was run once on a copy of the trial's
extracted final database and its SPEF (see the record of the first trial of the stages after
placement), on 4 threads, into a build folder of its own:

.. code-block:: text

   make -f flow/flow.mk -f flow/eco.mk -o build/eco_dev/trial/final/straw_trigger.odb \
     THREADS=4 BACKEND=build/eco_dev/trial eco

The round reads the extracted parasitics at both corners around the constraints, as the finish does,
removes the fill, repairs slew, capacitance and fanout, then setup and hold (hold margin 0.1 ns), locks
every unchanged cell for legalisation, destroys the wires of the nets on changed cells and reroutes them
incrementally, globally and then in detail on Metal2 to Metal5. Fill, extraction and the finish's
reports follow, and the stage fails if routing or antenna violations remain.

Diagnosis
---------

The trial's extracted timing missed setup by 0.962 ns on 23 endpoints at the slow corner and hold by
0.026 ns on 3 memory inputs at the fast corner, with 18 slew and 7 capacitance violations. The worst
setup path runs from an ``o21ai_1`` in the memory channel through a 656 um wire with a 1.8 ns slew, so
most of the setup loss is one slew miss that global routing did not see.

Repair
------

The repair ran on the extracted parasitics, without estimated ones (``EST-0027 no estimated
parasitics``): nets that it creates or changes are timed without wire until the next extraction.

.. code-block:: text

   [INFO RSZ-0034] Found 11 slew violations.
   [INFO RSZ-0035] Found 11 fanout violations.
   [INFO RSZ-0036] Found 7 capacitance violations.
   [INFO RSZ-0038] Inserted 20 buffers in 29 nets.
   [INFO RSZ-0094] Found 30 endpoints with setup violations.
         0* | ... |   -0.962 |      -21.3 |       -7.4 |     30 | g_lane\[0\].u_lane.u_drift.lookup_offset\[9\]$_DFFE_PP_/D
      final | ... |    0.014 |      -14.9 |        0.0 |      0 | g_lane\[3\].u_lane.u_builder.combined_x\[0\]$_DFFE_PP_/D
   [INFO RSZ-0051] Resized 33 instances: 33 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 21 instances.
   [INFO RSZ-0046] Found 51 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 50 hold buffers.
   eco: 70 cells added, 33 resized, 0 removed, wires of 1293 of 1367 touched nets destroyed

Legalisation moved only the 103 new and resized cells, 38.9 um at most. The touched nets are every net
on a pin of a new, resized, moved or reconnected cell. A load that moved to a new buffer counts as
reconnected, so its output net is rerouted as well, which makes 1,367 nets for 103 cells.

Run time and routing
--------------------

The repair and legalisation took about 4 minutes. Pin access then took 8 min 12 s, as in the trial's
full route, and the router worked over the whole block in its first two iterations, about 8 minutes
each on 4 threads with 5.9 to 6.3 GB resident, before it narrowed down. The first route ended clean
after 22 min 46 s of iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2242.
   Viol/Layer      Metal1   Via1 Metal2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing      486      0    242      8      0     40      0      7
   Recheck              4      0     72    137      0    164      0     67
   Short                0      2    246    296      1    317      2    151
   [INFO DRT-0199]   Number of violations = 732.
   [INFO DRT-0199]   Number of violations = 715.
   [INFO DRT-0199]   Number of violations = 22.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 01:25:34, elapsed time = 00:22:46, memory = 6032.58 (MB), peak = 6342.05 (MB)
   [INFO ANT-0002] Found 6 net violations.
   [INFO ANT-0001] Found 7 pin violations.

Six rerouted nets then broke the antenna rule (cumulative ratios of 250 to 320 against 200 on
Metal4), among them ``drift_write_entry[6]``. Each round of diode repair costs another full detailed
route, pin access included (8 min 54 s in the second round).

Figures
-------

The round finished after 1 hour 36 minutes on 4 threads (peak 6.9 GB): three detailed routes of about
30 minutes each, the first with 0 violations and 6 antenna nets, the second with 0 and 1, the third clean.
The figures after the round come from its own extraction (build/eco_dev/trial/eco/summary.txt).

==========================  ===========  ===========
Figure                      Before       After
==========================  ===========  ===========
Setup WNS, slow (ns)        -0.962       -1.041
Setup TNS, slow (ns)        -6.03        -137.1
Setup failures              23           320
Hold WNS, fast (ns)         -0.026       +0.100
Hold failures               3            0
Slew / cap / fanout         18 / 7 / 12  16 / 9 / 3
Routing faults / antennas   0 / 0        0 / 0
==========================  ===========  ===========

The round fixed hold and routed clean, but made setup much worse. The repair ran on the SPEF alone
(``EST-0027 no estimated parasitics``), so every net that it created or changed was timed without wire
and reported as met (+0.014 ns). After extraction the new worst path is a ``sg13g2_buf_1`` fanout buffer
that the round added in the ``scan_en`` tree to the clock gates' test pins, driving 0.31 pF at a 1.94 ns
slew (-1.04 ns). Sign-off holds ``scan_en`` low, but the flow's constraints leave it free. Hold buffers
also raised the slew on several SRAM ``A_DIN`` pins to 0.64 to 0.85 ns against 0.6 ns, and the old 3.73 ns
slew on ``_209125_/Y`` stayed.

Not settled: the stage needs wire estimates for the nets it changes while keeping extracted values for
the rest, and the touched-net set is too wide (103 changed cells rerouted 1,293 nets). The stage ends
with success even when timing gets worse, since it fails only on routing or antenna faults, and that
failure path has not been seen to fire. It is not in the main flow. Sign-off was not run on its output.
