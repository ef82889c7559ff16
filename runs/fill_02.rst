Fill keep-out in the signed layout
==================================

runs/fill_01.rst measured what the chip's fill does to the block's timing: with the kit's fill at its
closest spacing taken as ground, run11's worst setup path at the slow corner fell from +0.088 to -0.303 ns.
This record follows the keep-out that recovers that margin from a trial on run11's layout into the signed
GDS of run13 (release 1.1.1, commit f6b6e7d).

Cause
-----

The fill adds capacitance mostly on long Metal3 to Metal5 wires (53.6 pF, 7.8%, over all signal nets of
run11), and the worst path under fill was a road-search path whose long Metal3 and Metal4 nets gained it.
With grounded fill at 0.42 um the extraction rules give Metal3 about twice its isolated edge capacitance,
while a neighbour 2.1 um away adds only 5% of that increase. Fill above and below a wire adds more than
fill beside it: on run11's layout a keep-out on the wire's own layer alone took back 0.04 ns of the 0.39 ns
that the fill cost the worst path, and one on its own layer and the layers above and below 0.32 ns. Fill
near the slow wires is the cause, so the block keeps the fill away from those wires; no constraint changes.

Stage
-----

The ECO stage (flow/eco.mk with flow/fill.mk) now ends in three steps:

1. ``build/eco/straw_trigger_streamed.gds``: the database streamed as before.
2. ``build/fill/``: a copy filled by the kit's scripts at 0.42 um (``flow/fill_layout.py``), and the
   database extracted and timed with that fill as VSS wires (``flow/fill_timing.tcl``).
3. ``build/eco/straw_trigger.gds``: the stream with nofill markers (``flow/fill_keepout.py``) around the
   routed wires of every net whose driver has less than 0.25 ns of setup slack under that fill, and of
   every net on the worst path to each endpoint of the decision-table loop, enlarged by 2 um on every side,
   on their own layer and the metal layers directly above and below, within Metal2 to Metal5.

The bundle then takes the keep-out report (``fill/keepout.txt``) and the signed layout's timing under the
kit's fill with the markers in place (``fill/fill_timing.txt``, from ``make fill-signed``'s comparison).
In a snapshot of run11's ECO round, the three steps gave the same report and net list as the trial of
``make fill-keepout`` at commit fae4bbc, before the commit.

Keep-out of run13
-----------------

From run13's ``build/fill/keepout/keepout.txt`` (the bundle's ``fill/keepout.txt``): 2,396 nets under the
threshold and 1,596 nets of the loop's paths, 1,555 of them above it, 3,951 nets in all, 225 of them clock
nets, none without routing.

======  ======  ===========  ============  ==========
Layer   Marker  Routed mm    Keep-out um2  of the die
======  ======  ===========  ============  ==========
Metal2  10/23   63.8         519,028       15.30%
Metal3  30/23   125.9        704,451       20.77%
Metal4  50/23   107.8        773,717       22.81%
Metal5  67/23   94.6         560,747       16.53%
any             --           824,151       24.30%
======  ======  ===========  ============  ==========

doc/keepout.png draws the four marker layers of run13's signed GDS (``make doc-keepout-picture``).

Timing under fill
-----------------

Slack in ns at the slow corner unless named, the flow's extraction scaled as sign-off scales it. "run11,
no keep-out" is ``make fill`` at commit fae4bbc on run11's GDS (runs/fill_01.rst); "run13, signed" is
run13's bundle file ``fill/fill_timing.txt``. The extraction without fill is the same in both, and
fill_compare.py held it to the ECO stage's own figures and reports (all equal) before either comparison.

===================================  =======  ==============  ============  ======================================
Class, check                         without  run11, no       run13,        worst path, signed layout
                                              keep-out        signed
===================================  =======  ==============  ============  ======================================
all paths, setup                     +0.088   -0.303          +0.014        ``u_search_up.second_point[20]`` to
                                                                            ``hit``
all paths, hold, fast                +0.101   +0.094          +0.099        ``window[149]`` to a lane scan input
input to register, setup             +0.449   +0.191          +0.369        ``cfg_rst_n`` to an error counter
memory inputs, setup                 +3.513   +3.227          +3.292        ``drift_write_entry[8]`` to ``A_DIN``
loop, best-candidate compare         +0.436   +0.278          +0.399        ``update_select[11]`` to an entry
loop, region count                   +0.642   +0.489          +0.594        ``update_select[11]`` to an entry
loop, same-slot bypass               +0.366   +0.229          +0.341        ``update_select[11]`` to
                                                                            ``trig_data``
loop, close side-band read           +1.787   +1.585          +1.746        ``close_select[0]`` to ``trig_data[8]``
===================================  =======  ==============  ============  ======================================

With the markers the fill adds 40.8 pF (5.9%) to the signal nets instead of 53.6 pF (7.8%), and the loop's
140 reported nets gain 2.9%. The worst path keeps +0.014 ns: its nets are marked, and what it still loses
(0.074 ns) comes from fill beyond 2 um and on Metal1. The figures of run13 equal those of the trial on
run11's layout line for line, as the layouts up to the markers are the same (runs/full_08.rst).

Density and rules
-----------------

The kit's density deck on run13's filled copy (``build/fill/signed/fill/density.txt``): Metal1 35.82%,
Metal2 27.99%, Metal3 30.01%, Metal4 39.62%, Metal5 40.73%, TopMetal1 35.60% and TopMetal2 47.14%; Metal2
and Metal3 stay under 35% (M2.j, M2Fil.h, M3.j, M3Fil.h), as they did without the markers (29.5% and
31.7%). ``make fill-signed`` therefore ends with an error, by design, while the bundle's comparison is
written.

Sign-off's DRC (with the extra rules) and LVS passed on the signed GDS with the markers in run13. Before
run13, the same two checks were run with ``signoff run --only drc,lvs`` on run11's layout with the trial's
markers, and passed (drc 3 of 3 items in 2,603 s on 4 cores, lvs 11 of 11).

Not done
--------

* The fill is bounded as grounded metal. Floating fill adds less, by an amount not measured here.
* Activ and GatPoly fill were not drawn (the kit's script ran out of 10 GB on this die, runs/fill_01.rst).
* The keep-out's threshold (0.25 ns), distance (2 um) and layers were set from the trial on run11's layout
  and not varied further. A wider keep-out would leave more setup margin and less density on Metal2 and
  Metal3, which already miss their minimum.
