ECO round on run4's final layout
================================

``eco4`` is the ECO stage of commit 69cd443 run once on a copy of run4's final database, on 4 threads
beside run4's sign-off, into a build folder of its own:

.. code-block:: text

   make BACKEND=/var/cache/eco4 -o .../final/straw_trigger.odb -o .../final/straw_trigger_slow.spef \
     -o .../final/straw_trigger_fast.spef THREADS=4 eco

The round read the extraction at each corner (slow capacitance +12%, fast -12%, as sign-off scales it),
kept the scan enable and test mode trees, ran electrical repair, then a setup repair that only resizes,
in the functional mode, and a hold repair with a 0.1 ns margin. The long-net buffers of commit 8af87ae
were not yet in it.

A first attempt of the same round extracted the database itself before repair. The router then stopped
on wires that the extraction had left behind:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(12, 468.85) end=(13.44, 445.2), layer Metal2 on net net15640

Since commit 69cd443 the finish writes the extraction of each corner and the round reads it.

Repair and routing
------------------

.. code-block:: text

   [INFO RSZ-0038] Inserted 13 buffers in 23 nets.
   [INFO RSZ-0094] Found 11 endpoints with setup violations.
       final | ... | -0.837 | -6.6 | -0.8 | 1 | u_search_up.hit$_DFF_PN0_/D
   [INFO RSZ-0051] Resized 33 instances: 33 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 43 hold buffers.
   eco: 56 cells added, 33 resized, 0 removed, wires of 422 of 478 touched nets destroyed

The first detailed route took 27 minutes to 0 violations and left 5 antenna nets, the second 14
minutes, clean. The round took 1 hour 28 minutes in all on 4 threads beside other runs.

Result
------

Figures from the round's own extraction, with the flow's constraints (scan enable free, so the counts
include shift paths):

==========================  ===========  ===========
Figure                      Before       After
==========================  ===========  ===========
Setup WNS, slow (ns)        -1.139       -0.826
Setup TNS, slow (ns)        -2.98        -20.83
Setup failures              11           109
Hold WNS, fast (ns)         +0.047       -0.073
Hold WNS, slow (ns)         +0.162       -0.258
Slew / cap / fanout         13 / 11 / 10 32 / 10 / 4
Routing faults / antennas   0 / 0        0 / 0
==========================  ===========  ===========

Resizing took the worst path from -1.139 to -0.826 ns, but the electrical repair did harm. Its buffers
were timed without wire, and after extraction a ``sg13g2_buf_1`` that it added drives 151 fF at a 0.95 ns
slew into the arm match's score registers (-0.49 ns), and a ``load_slew`` buffer on a road-table data
input shortened its net so that the memory's hold time of 0.976 ns at the slow corner is missed by
0.258 ns. Commit d30d5fa takes the electrical repair out of the round. Sign-off was not run on this
layout.
