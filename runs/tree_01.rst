Clock tree of release 1.1
=========================

Release 1.0's tree came from the tree builder's stock clustering (diameter 60 um, buffers every 200 um) with
the memories' lead added by script. This record reads that tree, states the causes of its spread, and
follows the designed tree of release 1.1 through its trials to run11, the release build.

Arrivals are the rising edge's at each register's clock pin, midway between early and late as sign-off
measures them, from ``flow/clock_table.tcl``. The stage scripts write them with the stage's own parasitics
(``tree.txt`` of the cts, grt, final and eco stages), and ``make tree-table`` writes them at the slow,
typical and fast corners from the ECO round's extraction. runs/tree_run10.txt and runs/tree_run11.txt
are those tables, as ``flow/tree_table.tcl`` wrote them. run10's database was rebuilt from commit 36583b4
for this record, and its finished block and ECO round summaries equal run10's (-0.493 ns and +0.038 ns).

Release 1.0's tree
------------------

run10's finished block, extracted, at the slow corner (runs/tree_run10.txt has every group and corner):

.. code-block:: text

   clk sinks                       count | slow     mean    min    max spread
   lane 0                            816 |         2.259  1.892  2.674  0.782
   road search 1                    1291 |         2.362  1.919  2.694  0.774
   arm match                        1431 |         2.065  1.930  2.616  0.687
   decision table                    485 |         2.236  1.937  2.334  0.397
   all registers                   10661 |         2.215  1.873  2.694  0.821
   level 9                           408 |         1.951  1.892  2.023  0.131
   level 10                          391 |         1.905  1.873  2.044  0.171
   level 13                         9054 |         2.239  2.005  2.694  0.689
   level 16                          100 |         2.345  2.321  2.366  0.045
   gated                            1933 |         2.117  1.873  2.366  0.493
   free                             8728 |         2.236  1.889  2.694  0.805

The spread has three causes.

* Depth. Free registers sit 12 or 13 buffers below the clock pin, but the 66 clock gates hang directly on
  the clock net and the tree builder builds a separate tree below each, so gated registers sit 8 to 16
  stages deep. The lane windows (9 and 10 stages) and the decision table's slots (8) arrive up to 0.35 ns
  early, and the drift table's deepest entries (16) late.
* Far groups. Within the 9,054 registers at 13 stages, the spread is still 0.689 ns. The lanes and road
  searches reach 2.69 ns at their late end, while the arm match in the south band averages 2.07 ns.
* Insertion. Thirteen stages of ``sg13g2_buf_2`` to ``sg13g2_buf_8`` cost 2.2 ns at the slow corner, a
  third of the period, and every stage adds its own variation.

After run10's ECO round (three clock-pin buffers for slew) the table reads a mean of 2.217 ns and mid
arrivals from 1.868 to 2.694 ns (0.826 ns). The bundle's clock report, which takes the earliest early
arrival and the latest late one, reads 1.746 to 2.851 ns (1.105 ns). The clock tree took 37.6 of
120.2 mW in run10's power analysis.

Design
------

``flow/clock_tree.tcl`` builds the tree by level from the placed registers, in the clock tree stage and in
place of the tree builder.

* The macro rows divide the core into three bands: the lanes in the north, the memory channel, and the
  south band. Every level is grouped within its band, and the top level ends with one buffer per band,
  driven by one ``sg13g2_buf_16`` beside the clock pin at the centre of the south edge.
* Every register of ``clk`` sees the same number of stages. Each level groups at most eight loads
  (Liberty's fanout limit), by count, split across the longer side of the group. Leaf groups are at most
  80 um and second-level groups at most 250 um wide, so that no leaf net reaches around a memory.
  Above the leaves each net keeps room for two more loads.
* A clock gate gets a ``sg13g2_buf_8`` beside it and its own tree below that. The gate and its buffer
  then join the clock's tree as a node with as many levels beneath it as its tree has plus two, so gated
  registers see as many stages as free ones.
* Buffers are ``sg13g2_buf_4`` at the leaves, ``sg13g2_buf_8`` at the second level and ``sg13g2_buf_16``
  above.
* Each memory gets a ``sg13g2_buf_8`` beside its clock pins, hung on the first net up the tree with room
  from which the pins lead the registers' mean by 0.5 ns at the slow corner, as in release 1.0, since the
  memories' inputs need up to 0.85 ns of hold at the slow corner and their read path starts 5.3 ns of
  clock-to-output early.
* The estimate of the clock tree stage takes Metal4's calibrated wire values for clock nets. The
  platform's clock wire values have five times the resistance that the extraction gives and showed the
  long band nets as 0.9 ns of skew that the global route did not see.

``clk`` then has seven stages and ``cfg_clk`` four.

Trials
------

Each trial started from run10's stitched database (its stages up to the scan stitch are byte-equal to
run10's) on 4 threads and was judged at the clock tree stage and at global route with the tree table and
the worst paths. run10's figures at the clock tree stage come from the same table on run10's database,
with the same clock wire values as the trials (with the platform's values it reads 2.295 and 0.798 ns).

=======  ==================================================  ==============  ==============  ==========  ==============
Trial    Change                                              CTS mean,       GRT mean,       GRT setup   hold buffers
                                                             spread (slow)   spread (slow)               CTS + GRT
=======  ==================================================  ==============  ==============  ==========  ==============
run10    tree builder, 60 um clusters, buffers every 200 um  2.136, 0.591    not measured    -0.190 ns   1,172 + 239
1        levels by band, gate driving its tree directly      1.464, 1.044    not run         (-0.824)    730
2        1, with late gates moved one level up               1.849, 1.513    stopped         \           \
3        1, with a buffer beside each gate                   1.382, 0.416    1.431, 0.515    +0.004 ns   519 + 42
4        3, with room for the memories above the leaves      1.418, 0.387    GRT-0183        \           371
5        4, with leaf groups at most 80 um wide              1.408, 0.288    1.459, 0.313    +0.038 ns   424 + 146
6        5, with branches resized toward the mean            1.406, 0.245    1.451, 0.270    -0.032 ns   401 + 56
=======  ==================================================  ==============  ==============  ==========  ==============

* Trial 1 left the gated registers 0.33 ns later than the free ones (1.736 against 1.404 ns): a gate cell
  of drive 1 driving three or four leaf buffers across its registers' spread is slow and gives them a
  slow edge. Its setup figure is one path behind a chain of 46 ``rebuffer`` cells that the setup repair
  strung on a side path.
* Trial 2 moved a late gate's clock pin one level up where the net had room. Each move hung a long wire on
  an upper net and slowed every register below it, so the mean rose by 0.39 ns. It was dropped.
* Trial 3's memories led by only 0.34 ns where the nets above the leaves were full (eight loads), so
  the memory buffers could not climb.
* Trial 4's global route stopped in the incremental route after repair with ``[ERROR GRT-0183] Net
  g_lane\[3\].u_lane.u_builder.scaled_view\[1\]: heap underflow during 3D maze routing``, a fault of this
  OpenROAD version in its incremental maze route. Its tree was kept and the next change was tried on it.
* Trial 5's latest registers in trial 4 had been leaves on nets of up to 250 um that reached around a
  map memory (a ``sg13g2_buf_4`` at 544, 778 um driving registers from 530 to 780 um high). Bounding the
  leaf and second-level widths took the spread at the clock tree stage from 0.387 to 0.288 ns.

* Trial 6 moved the south band's edge into the gap above the road tables, so that the registers beside
  them hang on the south band, and resized each second-level branch and then each leaf one size up or
  down where its registers' mean lay more than 0.08 ns from the mean of all (148 buffers).

Trial 5 is run11's tree. run11 built from the same stitched database at 12 threads, and its clock tree
and global route stages reproduce trial 5's summaries and tree tables exactly.

Before and after
----------------

The figures after the clock tree stage are the stage scripts' own. The finished block and the ECO round
are extracted, and sign-off's are its own extraction of the ECO round's layout.

=====================================  ==================  ==================
Figure                                 run10 (1.0)         run11 (1.1)
=====================================  ==================  ==================
stages from the clock pin              8 to 16             7
mean insertion, slow / typ / fast      2.217 / 1.398 /     1.435 / 0.936 /
                                       0.943 ns            0.651 ns
spread of mid arrivals, slow           0.826 ns            0.419 ns
spread, typ / fast                     0.531 / 0.388 ns    0.320 / 0.255 ns
earliest early to latest late, slow    1.746 to 2.851 ns   1.150 to 1.749 ns
                                       (1.105 ns)          (0.599 ns)
memories' lead, slow                   0.57 to 0.80 ns     0.47 to 0.67 ns
clock-pin slew, typical (sign-off)     at most 110 ps      at most 80 ps
clock tree power, typical              37.6 mW             23.8 mW
hold buffers, CTS + GRT + ECO          1,172 + 239 + 77    424 + 146 + 44
setup after the clock tree stage       -0.421 ns           +0.007 ns
setup at global route                  -0.190 ns           +0.038 ns
setup, finished block                  -0.493 ns           -0.594 ns
setup TNS, finished block              -2.715 ns           -1.304 ns
hold, finished block, fast             +0.010 ns           +0.019 ns
setup after the ECO round              +0.038 ns           +0.088 ns
hold after the ECO round, fast         +0.084 ns           +0.101 ns
sign-off setup, slow                   +0.178 ns           +0.173 ns
sign-off hold, fast                    +0.100 ns           +0.112 ns
decision-table loop, worst             +0.064 ns           +0.366 ns
=====================================  ==================  ==================

run11's tree table at the three corners is runs/tree_run11.txt and run10's runs/tree_run10.txt.

run11's finished block reads -0.594 ns at the slow corner, worse than run10's -0.493 ns, on one
endpoint. A ``sg13g2_a21oi_1`` in the east map logic at (1,851, 862) um drives
``u_search_down.u_map.overwrite_seen`` at (1,192, 854) um over 667 um of wire, which the extraction reads
at 199 fF (2.0 ns of delay, 2.5 ns of slew), while the global route's estimate passed the path. The launch
clock arrives at 1.711 ns and the capture clock at 1.289 ns, so the tree's spread costs this path
0.42 ns. The other 13 failing endpoints lie within -0.090 ns, and the total is half of run10's. The ECO
round's electrical repair, which takes the gate's slew miss, mends the path by resizing it to
``sg13g2_a21oi_2`` (+0.088 ns after the round). The target of a finished block nearer to
zero than run10's is therefore missed by this one net, and the cell and flop placement is run10's, since
the tree changes nothing before the clock tree stage.

The register spread misses its target of 0.55 ns on the bundle's measure by 0.049 ns, and on the mid
arrivals the spread is 51% of run10's. The extraction widens the spread by 0.106 ns over the global
route's estimate (0.313 to 0.419 ns). Trial 6 narrows the global-route spread to 0.270 ns, and was built
whole as run12 (runs/full_07.rst): its extracted spread is again 0.419 ns between mid arrivals (0.594 ns on
the bundle's measure), since its resized branches were judged on the estimate. Its earliest registers
sit on leaves that the resizing slowed to ``sg13g2_buf_2`` in the south band, and its latest behind a
drift-table gate in the memory channel whose registers lie 280 um north of it. Trial 3 read 0.595 ns on
its finished block. Three designs therefore miss the spread target, and run11's 0.419 ns (0.599 ns on the
bundle's measure) is the best figure.

Trial 6's finished block reads -0.210 ns (TNS -2.397 ns over 31 endpoints), which meets the target of a
finished block nearer to zero than run10's, and trial 3's reads -0.285 ns. run12's decision-table loop,
however, keeps only +0.119 ns (+0.366 ns in run11) and -0.004 ns under the grounded fill of
runs/fill_01.rst, so release 1.1 keeps trial 5's tree.
