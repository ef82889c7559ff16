Timing under the chip's fill
============================

The block carries filler cells but no metal or active fill, and leaves all fill to the chip (the reasons
are in the integration notes, section Fill). ``make fill`` measures what that fill does to the block's
timing: the kit's own KLayout fill scripts fill a copy of the signed GDS, the kit's density deck checks the
copy, and the fill is read back into a copy of the routed database for extraction and timing beside the
same extraction without it.

Method
------

* Fill. ``flow/fill_layout.py`` runs the kit's ``sg13g2_filler_Metal`` and ``sg13g2_filler_TopMetal``
  macros on Metal1 to TopMetal2. The macros fill only inside a seal ring, so a frame on EdgeSeal around
  the die stands in for the chip's ring while they run. Their batch default of 1.5 um between squares on
  Metal1 and Metal2 (2.0 um above) leaves every metal layer of this block under its minimum density, so
  the measurement takes the closest spacing that the macro's own dialog allows (0.42 um, rule MnFil.b).
  That is the most fill beside the wires that the kit's scripts draw, so the timing taken with it bounds
  the chip's fill. Activ and GatPoly fill were left out. The kit's script ran out of 10 GB within three
  minutes on this die, and that fill lies below Metal1, where the extraction already sees ground.
* Extraction. OpenRCX ignores database fill. On one net of the decision-table loop with 1,973 fill
  squares in its window, the flow's extraction gives 20.241 fF without fill, 20.241 fF with the squares
  as database fill and 21.568 fF with them as special wires of VSS. The fill therefore enters as VSS
  wires, that is as grounded metal, which bounds from above the capacitance that floating fill adds.
* Timing. ``flow/fill_timing.tcl`` extracts and times both copies as the flow does (nominal rules, slow
  +12% and fast -12% capacitance, functional constraints), and ``flow/fill_compare.py`` first holds the
  copy without fill to the stage's own figures (every summary figure and every slack of the five stage
  reports must be equal, and it fails otherwise), then reports the worst path of each class.

Results
-------

run11's ECO round layout, slack in ns (``make fill`` at commit fae4bbc, 14 minutes on 4 threads):

=================================  ======  =======  ======  ====================================================
Class, check                       corner  without  with    worst path with fill
=================================  ======  =======  ======  ====================================================
all paths, setup                   slow    +0.088   -0.303  ``u_search_up.second_point[31]`` to ``hit``
all paths, hold                    fast    +0.101   +0.094  ``cuts[162]`` to a configuration scan input
input to register, setup           slow    +0.449   +0.191  ``cfg_rst_n`` to an error counter's reset
memory read, setup                 slow    +0.443   +0.454  map memory ``B_DOUT[23]`` to ``second_point[23]``
memory inputs, setup               slow    +3.513   +3.227  ``drift_write_entry[8]`` to a road table's ``A_DIN``
loop, best-candidate compare       slow    +0.436   +0.278  ``update_select[13]`` to ``entry[339]``
loop, region count                 slow    +0.642   +0.489  ``update_select[11]`` to ``entry[384]``
loop, same-slot bypass             slow    +0.366   +0.229  ``update_select[13]`` to ``trig_data[3]``
loop, close side-band read         slow    +1.787   +1.585  ``close_select[0]`` to ``trig_data[8]``
=================================  ======  =======  ======  ====================================================

The same measurement on run10's ECO round layout (rebuilt from commit 36583b4, whose figures equal run10's)
took the worst setup from +0.038 to -0.177 ns and the loop's same-slot bypass from +0.064 to -0.079 ns.

The fill adds 53.6 pF (+7.75%) to the 690.7 pF of all signal nets. A fit of every net's increase to its
routed length per layer gives 17.4 fF/mm on Metal3, 15.2 on Metal4, 13.7 on Metal5 and 5.7 on Metal2, so
long Metal3 to Metal5 nets carry the loss. On the worst path with fill, from ``u_search_up.second_point[31]`` to
``u_search_up.hit``, the data path slows by 0.41 ns, most of it on two long nets (``net19274``, 405 um
of Metal3, +13.4 fF, and ``net19275``, 317 um of Metal4 and 161 um of Metal5, +18.6 fF), while the launch
and capture clocks move by 0.021 and 0.040 ns. Hold changes by less than 10 ps.

Density of run11's filled copy (the kit's density deck):

=========  =======  =======  =======  ==============
Layer      density  minimum  maximum  rules broken
=========  =======  =======  =======  ==============
Activ      33.77%   35%      55%      AFil.g (not filled)
Metal1     35.82%   35%      60%
Metal2     29.50%   35%      60%      M2.j, M2Fil.h
Metal3     31.68%   35%      60%      M3.j, M3Fil.h
Metal4     45.75%   35%      60%
Metal5     45.25%   35%      60%
TopMetal1  35.60%   25%      70%
TopMetal2  47.14%   25%      70%
=========  =======  =======  =======  ==============

Metal2 and Metal3 stay under the global minimum even at the closest spacing, and under the 25% window
minimum in the middle of the block (x 400 to 1,600 um), where the routing leaves no gap wide enough for a
fill square. ``make fill`` therefore ends with an error after writing its comparison.

Keep-out trial
--------------

The loss sits on long Metal3 to Metal5 wires of the slowest paths, so the recovery tried is a fill
keep-out at its cause: ``make fill-keepout`` draws nofill markers (layer N/23, which the kit's metal fill
leaves empty) 2 um around the routed wires of every net whose slow setup slack under the grounded fill
is below 0.25 ns, and of every net on the decision-table loop's paths (3,951 nets, 225 of them clock
nets), and ``make fill-with-keepout`` repeats the measurement on the marked copy. In the kit's extraction
rules a Metal3 wire with grounded metal 0.42 um away has about 2.15 times its isolated edge capacitance,
and metal 2.1 um away adds only 5% of that increase, so 2 um removes the first column of fill squares.
Metal1 is left open, since the fill brings it only 0.8 points above its minimum. On run11's layout, with
both measurements made from commit fae4bbc (runs/fill_timing_run11.txt, runs/fill_keepout_run11.txt and
runs/fill_keepout_nets_run11.txt, written by flow/fill_compare.py and flow/fill_keepout.py):

=====================================  =========  ==========  ===============  ===================
Check, slow corner unless named        no fill    plain fill  keep-out, the    keep-out, the wire's
                                                              wire's layer     layer and the layers
                                                                               above and below
=====================================  =========  ==========  ===============  ===================
worst setup                            +0.088     -0.303      -0.264           +0.014
setup TNS, failing endpoints           0, 0       -1.097, 19  -0.560, 9        0, 0
loop, best-candidate compare           +0.436     +0.278      +0.354           +0.399
loop, same-slot bypass                 +0.366     +0.229      +0.305           +0.341
worst hold, fast                       +0.101     +0.094      +0.095           +0.099
capacitance added                      \          53.6 pF     49.5 pF          40.8 pF
Metal2, Metal3 density                 \          29.5, 31.7%  28.8, 31.0%     28.0, 30.0%
Metal4, Metal5 density                 \          45.8, 45.3%  44.1, 43.9%     39.6, 40.7%
=====================================  =========  ==========  ===============  ===================

A keep-out on the wire's own layer alone gives little back, since fill over and under a wire adds more
than fill beside it (the clock trunk, 1,325 um of Metal4, still gains 18.6 of its 22.6 fF). Marking the
layers above and below as well recovers 0.32 ns of the 0.39 ns, keeps every slow setup path positive
under the bound and leaves Metal4 and Metal5 above their minimum. The markers cover 24.3% of the die on
at least one layer (15.3% of Metal2, 20.8% of Metal3, 22.8% of Metal4, 16.5% of Metal5) and take
Metal2 and Metal3, which already fail under plain fill, about 1.5 points further down.

The keep-out was measured on run11's layout only and is not in the signed GDS of release 1.1, since it
came after the release's run had started, and it was not judged by sign-off's DRC or LVS. Release 1.1.1
(run13) carries it in the signed GDS, judged by both: runs/fill_02.rst.

Not run
-------

Floating fill was not extracted, so the figures with fill are bounds. Sign-off's own extraction was not
run with fill. Activ and GatPoly fill were not drawn.
