Whole run from a clean checkout
===============================

``run10`` is one ``make signoff SIGNOFF_FLAGS=--record THREADS=12`` in a fresh clone of commit 36583b4, from
synthesis to the sign-off's verdict, with no restart and nothing copied in. It is the run that the release
rests on. Later commits change only documents and run records.

Stages
------

The command started at 20:59 and took 2 hours 19 minutes on 12 threads. Beside it ran only the CI command of
the same commit at low priority and, after the hand-off, the density deck and the hand-off comparison below.

=====================================  ==========  ==============================================
Stage                                  ended at    figures
=====================================  ==========  ==============================================
synthesis                              21:00       67,787 logic cells, 10,748 flops
placement                              21:02       setup -4.226 ns
setup repair after placement           21:04       setup -0.035 ns
clock tree                             21:07       setup -0.421 ns
global route                           21:20       setup -0.190 ns, no overflow
detailed route, finish, extraction     22:02       setup -0.493 ns extracted
ECO round, GDS                         22:26       setup +0.038 ns, hold +0.084 ns, DRC 0
hand-off bundle and its checks         22:34       28 files, both planted faults caught
scan shift and four-state simulation   22:36       8 chains flushed, 3 cases pass
sign-off                               23:18       SIGNOFF PASS, 29 checks passed
=====================================  ==========  ==============================================

Every stage summary from placement to the ECO round, the finished block's DEF and netlist, and the ECO
round's DEF and netlist are byte for byte equal to those of run8, the earlier signed layout, whose stages
up to the finished block came from run7. The ECO round made the same edits (the three clock-pin buffers,
the 12 electrical near misses, 88 cells added and 40 resized, 1,403 of 1,495 touched nets rerouted).
runs/paths_run10.txt, the worst paths of the round's extraction (``make path-excerpt``), equals
runs/paths_run8.txt apart from its title line.

The detailed route took 41 minutes here and 63 in run7, both on 12 threads, with equal results. The cause of
the difference in time was not looked into.

Hand-off
--------

``make handoff`` wrote the 28 files of the bundle (runs/handoff_manifest_run10.csv is its manifest). Against
run8's manifest, the LEF, the netlist, the three Liberty views, both SDC files, the four pin lists and the
two loop-exception reports are byte for byte equal. The SPEF files differ only in their date line, and the
timing reports only in the line that names the run and the commit. The GDS differs in the time stamps of
its structures, and KLayout's ``strmcmp`` finds no difference between the two layouts.

``make handoff-compare`` then rebuilt the views in fresh sessions and found all 28 files equal to the
manifest (runs/handoff_compare_run10.txt, as flow/compare_manifest.py printed it).

Sign-off
--------

``signoff run signoff/straw_trigger.toml --record``, the last step of ``make signoff``, ended with

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 133 s
   PASS  slack        39 of 39 items passed, 138 s
   PASS  mutants      2 of 2 items passed, 185 s
   PASS  clocks       16 of 16 items passed, 279 s
   PASS  power        4 of 4 items passed, 366 s
   PASS  rtl          7 of 7 items passed, 497 s
           note: not a full proof: 72 of 34449 compare points rest on 20000 random cycles (g_lane[0].u_lane.u_builder.scaled_value[11], g_lane[0].u_lane.u_builder.scaled_value[12], g_lane[1].u_lane.u_builder.scaled_value[11] and 69 more)
   PASS  ir           2 of 2 items passed, 577 s
   PASS  lvs          11 of 11 items passed, 655 s
   PASS  drc          3 of 3 items passed, 2568 s
           note: density was not checked
   SIGNOFF PASS straw_trigger: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

================================  ===========  ===========  ===========
Functional mode                   slow         typical      fast
================================  ===========  ===========  ===========
setup slack                       +0.178 ns    +2.327 ns    +2.859 ns
hold slack                        +0.282 ns    +0.176 ns    +0.100 ns
================================  ===========  ===========  ===========

The shift mode reads +0.316 ns of setup at the slow corner and +0.100 ns of hold at the fast one. IR drop is
0.13% (1.55 mV) on VDD, the workload run's power at the typical corner is 120.2 mW, 37.6 mW of it in the clock
tree, and the mutant draws catch 30 of 30 and 18 of 20, as in run8. The DRC, the kit's main deck and its extra
rules, found no marker and ended last, 43 minutes after the sign-off began. Every figure that sign-off wrote
equals run8's, so the record run left runs/signoff.csv unchanged.

The RTL comparison proves 10,841 of the 10,913 registers' next states. The other 72 are products of constant
multiplications (68 bits of the road searches' ``scaled_dx`` and ``scaled_dy``, four of the point builders'
``scaled_value``). They rest on 64 random runs of 20,000 cycles with no difference, not on a proof. The final
netlist is proved equal to the synthesised one at every register.

``signoff run signoff/straw_trigger.toml --release`` on the same build, with its own output folder, ended with
SIGNOFF PASS after 10 minutes (30 checks passed, its record check among them with 30 of 30 items against
runs/signoff.csv). Its DRC noted that the kit's extra rules are not run for a release of over 10,000 cells, so
the extra rules stand on the record run above.

Density
-------

Sign-off's DRC does not check density, so the kit's density deck was run on its own on the hand-off GDS
(``run_drc.py --density_only`` from the kit's KLayout set-up, 9 minutes on 2 threads). The block carries
filler cells but no metal or active fill, and every layer from Activ to TopMetal2 lies under its minimum
over the block's area:

.. code-block:: text

   Activ      Density % = 34.05%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 21.35%  [Min = 15.00%]
   Metal1     Density % = 27.34%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 13.51%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 16.67%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 12.28%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 11.27%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 10.40%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
   Violated rules are : {'TM2.c', 'M5Fil.h', 'M4.j', 'M5.j', 'M2.j', 'M4Fil.h', 'M3.j', 'AFil.g', 'M3Fil.h', 'TM1.c', 'M1.j', 'M2Fil.h'}

The global minima (Mn.j, AFil.g, TM1.c, TM2.c) and the 800 x 800 um window minima on Metal2 to Metal5
(MFil.h) fail, and no maximum does. The chip's fill must therefore cover the block's area, and the
coupling that fill adds is not in the bundle's SPEF. This stays open.
