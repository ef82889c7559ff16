Whole runs of release 1.1
=========================

Two whole ``make signoff SIGNOFF_FLAGS=--record THREADS=12`` runs were made from clean checkouts, one for each
of the last two tree designs of runs/tree_01.rst. Both end with SIGNOFF PASS. run11 is release 1.1.
Neither run had anything copied in, and both share the stages up to the scan stitch with run10 (the tree
changes nothing before the clock tree stage).

run11
-----

run11 built commit 0e8ffaa (trial 5's tree, the antenna figures) in a fresh clone. It started at 16:16,
reached the ECO round's GDS at 17:06, finished the bundle and the simulations at 17:17 and the sign-off at
18:03 (1 hour 47 minutes), beside trial runs of 4 to 8 threads.

====================================  ==========  =============================================
Stage                                 ended at    figures
====================================  ==========  =============================================
clock tree                            16:25       setup +0.007 ns, spread 0.288 ns (estimate)
global route                          16:32       setup +0.038 ns, no overflow
detailed route, finish, extraction    16:50       setup -0.594 ns on one endpoint, TNS -1.304 ns
ECO round, GDS                        17:06       setup +0.088 ns, hold +0.101 ns, DRC 0
hand-off, simulations                 17:17       28 files, three planted faults caught
sign-off                              18:03       SIGNOFF PASS, 28 checks passed
====================================  ==========  =============================================

Its sign-off reads setup +0.173 ns slow, hold +0.112 ns fast, power 105.7 mW (clock tree 23.8 mW), IR
drop 0.14%, clock-pin slew at most 80 ps, DRC with the extra rules and LVS clean. The lock check was not
applicable in that clone, which had no locked copy beside it, and ``signoff run --only lock`` there passed
afterwards. ``make handoff-compare`` found 28 of 28 files equal, and ``signoff run --release`` on its build
passed with 30 checks. The finished block missed the target of the tree record (one 667 um net, see
runs/tree_01.rst), so trial 6 was built as run12.

run12
-----

run12 built commit e52e70b (trial 6's tree, with its branches resized toward the mean) in a fresh clone
with the locked copy beside it. It started at 17:34, reached the ECO round's GDS at 18:29 and the end of
its sign-off at 19:23, with run11's comparison and the fill measurements beside it.

====================================  ==========  =============================================
Stage                                 ended at    figures
====================================  ==========  =============================================
clock tree                            17:43       setup +0.005 ns, spread 0.245 ns (estimate)
global route                          17:49       setup -0.032 ns, TNS -0.075 ns, no overflow
detailed route, finish, extraction    18:09       setup -0.210 ns, TNS -2.397 ns, 31 endpoints
ECO round, GDS                        18:29       setup +0.046 ns, hold +0.078 ns, DRC 0, 8 clock-pin
                                                  buffers
sign-off                              19:23       SIGNOFF PASS, 29 checks passed
====================================  ==========  =============================================

Its sign-off reads setup +0.164 ns slow, hold +0.092 ns fast, power 105.5 mW (clock tree 23.7 mW), IR
drop 0.13%, clock-pin slew at most 104 ps, and the same spread as run11 (0.419 ns between mid arrivals,
1.131 to 1.725 ns on the bundle's measure). ``make handoff-compare`` found 28 of 28 files equal. The ECO
round added eight clock-pin buffers, since the resizing had left ``sg13g2_buf_2`` leaves driving eight
registers.

run12 meets the finished-block target that run11 misses, but its decision-table loop keeps +0.119 ns
(same-slot bypass from an update select) against run11's +0.366 ns, and ``make fill`` on its layout takes
that path to -0.004 ns (worst setup -0.273 ns, against run11's -0.303 ns and loop +0.229 ns). The loop
sets the block's frequency and is the chip's concern under fill, so release 1.1 is run11, and main's clock
tree stage was returned to trial 5's after run12.
