Wire RC calibration against run5's extraction
=============================================

On run5 (the whole ``make signoff`` of commit d30d5fa) the global-route estimate gave a slow-corner
setup WNS of -0.067 ns, and the extraction of the routed block gave -1.611 ns. Timing that only closes
after detailed routing cannot be repaired by the global-route stage, so the wire values of
``flow/layer_rc.tcl`` were calibrated per layer against that extraction.

Method
------

``flow/correlation.tcl`` times run5's global-routed database twice with a given wire-value file (the
placement estimate and the global-route estimate, with the clock and constraint setup of
``flow/grt.tcl``) and the routed database with the slow and fast SPEF files as the finish stage reads
them. Each run writes every slow-corner setup endpoint, the wire length per net and layer with its via
count, the net classes, the estimated SPEF and the wire values in effect. ``flow/correlation.py``
matches endpoints and nets by name, since repair, antenna diodes and fill leave different cells in the
two databases. It fits, by least squares over all 86,874 routed nets, each net's extracted capacitance
and resistance against its routed length per layer and its via count. It stops on a missing report or on
any line that it cannot parse. The whole comparison was run once on 4 threads and took 11 minutes:

.. code-block:: text

   git show d30d5fa:flow/layer_rc.tcl > flow/layer_rc_run5.tcl
   make -f flow/correlation.mk THREADS=4 BACKEND=/var/cache/straw_wt/run5/build \
     CORRELATION=/var/cache/correlation_trial/build/correlation \
     CORRELATION_VALUES="run5=flow/layer_rc_run5.tcl calibrated=flow/layer_rc.tcl"

The first line recovers the wire values that run5 used, outside the repository. The databases were
re-estimated only. Nothing was placed, repaired or routed again.

Cause
-----

The resistance fit leaves 0.4% of the extracted resistance unexplained. Each via cut takes 20.0 ohm, as
the technology LEF gives, and every routing layer takes 0.44 ohm/um. The platform values were 2 ohm per
via and 0.63 to 2.54 ohm/um. The capacitance fit has a relative residual of 18%. It gives 0.146 to 0.167
fF/um on Metal2 to Metal4 at the slow corner, but 0.192 fF/um on Metal5, where the platform had 0.096
fF/um.

Global routing does not undercount the routed length. Routed wire is 0.73 times the global-route length
in all, 0.57 times for nets below 50 um and 0.94 times for nets of 500 um and more. Short nets are
overestimated because a global route is counted in whole routing cells (lengths come in multiples of 7.2
um). Long nets on Metal4 and Metal5 carried too little capacitance, and these nets set the worst paths.
The worst endpoint, ``u_search_up.hit$_DFF_PN0_/D``, is driven through three such nets by small gates.
Its global-route and routed lengths agree within 5%:

.. code-block:: text

   grt: _037179_ 993.6 2 10 0 0 0 410.4 583.2 0 0
   drt: _037179_ 958.61 2 10 0 0.74 0.74 393.61 563.52 0 0
        1    0.198    1.894    1.461    5.042 v _242604_/Y (sg13g2_o21ai_1)
        1    0.216    2.803    2.221    8.073 ^ _242616_/Y (sg13g2_nor4_2)
        1    0.157    1.531    1.387   10.133 ^ _242713_/Y (sg13g2_nor3_2)

The gap at global route therefore comes from the per-um capacitance of Metal5 and from the via
resistance, not from detours.

Fix
---

``flow/layer_rc.tcl`` now takes the per-um values fitted over routed lengths, divided by the slow
corner's 1.12, with the sign-off spread of +12% and -12% capacitance kept at the two corners. The fits
at the fast corner give the same values times 0.88. The placement wire values are unchanged (see below).

=========  ====================  ====================  =====================  =====================
Layer      R before (ohm/um)     R after (ohm/um)      C slow before (fF/um)  C slow after (fF/um)
=========  ====================  ====================  =====================  =====================
Metal2     2.535                 0.442                 0.189                  0.146
Metal3     1.543                 0.442                 0.205                  0.166
Metal4     0.631                 0.432                 0.186                  0.167
Metal5     0.684                 0.439                 0.096                  0.192
Via1-4     2.0 ohm per cut       20.0 ohm per cut
=========  ====================  ====================  =====================  =====================

A second set of values was also tried, fitted over global-route lengths so that the excess length of
short nets is absorbed (Metal2 0.113 fF/um, vias 11 ohm). It made the correlation worse (mean difference
-0.200 ns, worst -0.724 ns, 93 endpoints within 0.2 ns), so the values fitted over routed lengths were
kept.

Result
------

The 200 worst slow-corner setup endpoints of the extraction, difference taken as extracted slack less
estimated slack. ``runs/correlation_01.csv`` holds this table as ``flow/correlation.py`` generated it.

=================================  ====================  ===================  =================  ================
Figure (ns)                        Global route, before  Global route, after  Placement, before  Placement, after
=================================  ====================  ===================  =================  ================
Mean difference                    -0.168                -0.041               -0.254             -0.247
Worst difference                   -1.728                -0.625               -2.933             -2.928
Largest pessimism of the estimate  +0.398                +0.392               +0.333             +0.357
Endpoints within 0.2 ns            99                    140                  129                126
Estimated WNS                      -0.067                -0.986               -0.309             -0.314
WNS difference (extracted -1.611)  -1.543                -0.625               -1.302             -1.297
=================================  ====================  ===================  =================  ================

The global-route hold WNS at the fast corner moves from -0.010 to +0.030 ns, against +0.035 ns
extracted. Wire per net class at the slow corner follows, capacitance in pF summed over the class:

=========================  ======  =========== =========== ==========  ==========  ===========
Class                      Nets    Global (mm) Routed (mm) C before    C after     C extracted
=========================  ======  =========== =========== ==========  ==========  ===========
clock                      2,225   448.9       327.5       69.3        60.9        56.2
into memories              1,655   135.6       105.4       22.6        19.3        17.6
signal, fanout 1           45,337  1,230.3     890.1       208.8       199.7       157.1
signal, fanout 2-3         24,891  1,478.0     1,101.1     237.4       225.9       194.6
signal, fanout 4-7         8,065   1,352.0     1,037.9     209.4       192.7       183.0
signal, fanout 8+          4,701   1,113.1     807.7       171.5       147.8       144.9
signal below 50 um         60,602  1,084.0     614.5       215.0       168.5       106.8
signal 50 to 200 um        17,890  1,728.7     1,175.3     277.1       227.3       203.5
signal 200 to 500 um       4,923   1,431.1     1,154.9     218.6       207.0       203.5
signal 500 um and above    1,234   1,065.2     997.5       138.9       182.5       183.4
=========================  ======  =========== =========== ==========  ==========  ===========

Open points
-----------

The target of 0.2 ns is met for 140 of the 200 endpoints but not for the worst one, which stays 0.625 ns
optimistic. Its last net, ``_037288_``, extracts at 152 fF against 107 fF estimated. For nets of 500 um
and more the extracted capacitance ranges from 0.68 to 1.30 times the calibrated estimate (5th to 95th
percentile), so coupling to neighbouring wires varies more than one value per layer can follow. The
gates on that path drive 0.16 to 0.22 pF at slews up to 2.8 ns. With the new values the global-route
repair sees that load, so the next run is expected to buffer these nets before detailed routing. This
has not been run.

Short nets stay pessimistic by their excess global-route length, and placement keeps its gap. There the
worst endpoint reads +1.30 ns, because the Steiner estimate of ``_037179_`` (about 450 um) misses the
way round the macro row that the routed net takes (958 um). In a trial, scaling the placement wire
values by the summed extraction (signal capacitance -3%, resistance +55%) made the placement correlation
slightly worse (mean difference -0.315 ns, 117 endpoints within 0.2 ns), so they were left as they were.
The placement gap needs the placement regions, not other wire values.

The fits rest on one routed block, run5, and on its routing. The 200-endpoint statistics were checked at
the slow corner only. Hold was compared only by its WNS.
