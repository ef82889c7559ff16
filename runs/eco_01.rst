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

The figures before the round are the trial's, read again by the stage from the extracted database
(build/eco_dev/trial/eco/summary_before.txt). The round had not reached its extraction when this record
was written, so it has no figures after the round yet.

==========================  ===========  ===========
Figure                      Before       After
==========================  ===========  ===========
Setup WNS, slow (ns)        -0.962
Setup TNS, slow (ns)        -6.028
Setup failures              23
Hold WNS, fast (ns)         -0.026
Hold TNS, fast (ns)         -0.040
Hold failures               3
Slew violations             18
Capacitance violations      7
Fanout violations           12
Routing violations          0
Instances (with fill)       210,316
Design area (um2)           1,863,506
==========================  ===========  ===========

Not run or still open
---------------------

- The run was still in its second detailed route (after the first round of antenna diodes) when this
  record was written, 61 minutes after it started. Fill, extraction, the timing reports, the summary
  and the GDS of the round have therefore not been seen, and neither the setup repair (0.014 ns at the
  slow corner with unextracted new nets) nor the hold repair is yet confirmed by extraction.
- The stage's failure on remaining routing or antenna violations has not yet been seen to trigger, and
  the retry after ``DRT-1231`` was never needed, so it is untested.
- The set of touched nets is wider than it needs to be: a cell whose input moved to a new buffer has
  its output net rerouted as well.
- Each antenna round reruns pin access and the router's whole-block iterations, about 17 minutes or
  more on 4 threads. Two rounds are allowed.
- The make fragment must be named after flow/flow.mk on the command line, and a test on a copied
  database needs ``-o`` on the copied final database, or make rebuilds it from the route stage.
- Sign-off was not run on the result.
