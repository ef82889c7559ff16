Whole run of release 1.1.1
==========================

run13 is one ``make signoff SIGNOFF_FLAGS=--record THREADS=12`` from a clean clone of commit f6b6e7d, with
the locked copy beside it, and nothing copied in. It is release 1.1.1: release 1.1's flow with the fill
keep-out drawn into the signed GDS at the end of the ECO stage (runs/fill_02.rst).

Stages
------

The run started at 20:19 and ended at 22:29 (2 hours 8 minutes), beside a four-core DRC and LVS of run11's
layout with the trial markers until 20:43.

====================================  ==========  =============================================
Stage                                 ended at    figures
====================================  ==========  =============================================
clock tree                            20:27       setup +0.007 ns (estimate)
global route                          20:35       setup +0.038 ns, no overflow
detailed route, finish, extraction    20:50       setup -0.594 ns on one endpoint, TNS -1.304 ns
ECO round, streamed GDS               21:06       setup +0.088 ns, hold +0.101 ns
fill, extraction with fill, keep-out  21:14       3,951 nets marked, 24.30% of the die
hand-off, fill of the signed layout,  21:41       30 files, three planted faults caught, worst
simulations                                       setup under fill +0.014 ns
sign-off                              22:29       SIGNOFF PASS, 29 checks passed
====================================  ==========  =============================================

Sign-off
--------

The run's last line is ``SIGNOFF PASS straw_trigger: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record`` (record: the figures were written to runs/signoff.csv, not compared). The lock check
passed (3 of 3 items). Setup +0.173 ns slow, +2.387 ns typical, +2.905 ns fast; hold +0.112 ns fast,
+0.196 ns typical, +0.325 ns slow; shift mode setup +0.498 ns and hold +0.112 ns; power 105.7 mW with
23.8 mW in the clock tree; IR drop 0.14% (1.64 mV); clock-pin slew at most 80 ps; DRC with the extra rules
3 of 3 items in 2,774 s on the GDS with the markers, density not checked; LVS 11 of 11 items. Every figure
equals run11's, and the renewed runs/signoff.csv equals the committed one.

The make log also prints ``FAIL filled layers outside the kit's density rules: Metal2 Metal3``: that line
is the density table of the fill measurement on the signed layout, which the bundle's comparison quotes
and which does not stop the build (runs/fill_02.rst).

Same layout as run11
--------------------

Every stage summary from the clock tree to the ECO round (``summary.txt``) is equal to run11's. Of the
bundle's files that run11 also wrote:

* the LEF, the three Liberty views, both SDC files, the four pin lists and both loop-exception reports
  are byte for byte equal;
* the nine timing reports and the loop report are equal but for their title line, which names the run;
* the netlist, the three SPEF files and the DEF differ only where two pin buffers that the ECO round
  inserts, ``eco_pin_buffer_019563`` and ``eco_pin_buffer_119564``, with their nets, trade names: the same
  cells stand in the same places with the same wires (the SPEF also has its date line). The ECO round
  numbers those buffers in the order of ``lsort -unique`` over OpenDB's pin handles, whose text holds a
  memory address, so the order can change from run to run;
* the GDS differs by the keep-out's markers, and two files are new (``fill/keepout.txt``,
  ``fill/fill_timing.txt``).

The figures of release 1.1 (runs/full_07.rst, runs/tree_01.rst, runs/fill_01.rst) therefore hold for
run13's layout, and runs/signoff.csv, renewed by this run, repeats run11's figures.

Bundle
------

``make handoff-compare`` rebuilt the views in fresh sessions and found 30 of 30 files equal
(runs/handoff_compare_run13.txt); runs/handoff_manifest_run13.csv is the manifest. ``signoff run
--release`` on the build ended with ``SIGNOFF PASS straw_trigger: 30 passed; not applicable: frozen,
rebuilt, levels, faults``; its record check held the run's figures to runs/signoff.csv (30 of 30 items),
and its DRC ran the kit's deck without the extra rules (710 s), as sign-off does at a release of over
10,000 cells, after the whole run had passed them.
