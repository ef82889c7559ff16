Release 1.2 rebuilt on a replacement machine
============================================

run16 is one ``make signoff THREADS=12`` from a clean clone of commit efc7c2c, with the locked copy beside
it and nothing copied in, on a replacement machine (Debian 13.6, OpenROAD 26Q2, Yosys 0.69, 15 cores) on
which no earlier build was present. Commits 14d53d0 (release 1.2) and efc7c2c differ only in documents and
run records, so the run builds release 1.2. It ran without ``--record``: its record check held the run's
figures to runs/signoff.csv, which run15 wrote.

Stages
------

The run started at 21:09 and ended at 23:43 (2 hours 34 minutes; run15 took 4 hours 8 minutes on the
earlier machine, with a slower DRC). A clean clone of efc7c2c ran ``.ci/run`` with an empty HOME beside
it (passed, 16 minutes), and ``make handoff-compare`` on six threads ran beside the sign-off.

=====================================  ==========  ==================================================
Stage                                  ended at    figures, each equal to run15's
=====================================  ==========  ==================================================
synthesis                              21:10       68,672 logic cells
placement, setup repair                21:16       -0.181 ns on one endpoint
clock tree                             21:19       setup +0.046 ns, hold +0.088 ns (estimate)
global route                           21:33       setup -0.110 ns, TNS -0.176 ns, hold +0.096 ns,
                                                   no overflow
detailed route, 2 antenna rounds       21:54       no violation
finish, extraction                     21:56       setup -0.359 ns, TNS -0.460 ns, 2 endpoints,
                                                   hold +0.018 ns
ECO round                              22:51       setup +0.014 ns, hold +0.100 ns, 72 cells added,
                                                   19 resized, 1,033 nets rerouted, one antenna round
fill keep-out, hand-off                23:02       3,643 nets marked, 30 files
sign-off                               23:43       SIGNOFF PASS, 30 checks passed
=====================================  ==========  ==================================================

Sign-off
--------

The run's last line is ``SIGNOFF PASS straw_trigger: 30 passed; not applicable: frozen, rebuilt, levels,
faults``. The record check passed 30 of 30 items: all 28 figures of runs/signoff.csv equal run16's to the
file's six significant digits (setup +0.11352 ns, hold +0.10193 ns, die 3,394,949 um2, 105.9 mW). DRC with
the extra rules passed 3 of 3 items in 3,063 s; LVS 11 of 11. The mutant draws leave the same survivors as
run15 (28 in the full draw; 91, 106 and 108 in the control draw), and the comparison of the final netlist
with the RTL leaves the same 67 of 34,629 compare points to random cycles. The clock report gives the same
register arrivals (1.209 to 1.879 ns, mean 1.521 ns, spread 0.670 ns).

Bundle
------

``make handoff-compare`` found 30 of 30 files equal to run16's own manifest
(runs/handoff_compare_run16.txt, runs/handoff_manifest_run16.csv). Against run15's manifest, 14 files
have the same SHA-256. Of the 15 text files that differ, the 12 reports and excerpts name the run and
the commit in their first line and the three SPEF files carry their write date. Two of them could be
held to run15's text: the loop excerpt and the timing under fill equal runs/decision_loop_run15.txt and
runs/fill_timing_run15.txt in every line but that one. The other 13 were not compared line by line,
since run15's files are not on this machine. The GDS has run15's length (98,941,896 bytes) and differs
in its write dates; the rest of it was not compared, for the same reason.

Release bars
------------

``signoff run --release`` on the same build, from 00:03 to 00:18, ended with ``SIGNOFF PASS
straw_trigger: 30 passed; not applicable: frozen, rebuilt, levels, faults``, its record check holding
30 of 30 items to runs/signoff.csv; its DRC ran the kit's deck without the extra rules (901 s), as sign-off
does at a release of over 10,000 cells.
