Whole run with the ECO round
============================

``run5`` is one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh checkout, on the flow's 8 threads at
a lower priority beside run4's sign-off and the ECO trial. It started at commit 8dbee0a. While its early
stages ran, the checkout was moved forward to commit d30d5fa, ahead of the ECO round. Those commits
change only the ECO script, its make fragment and the records, so every earlier stage ran as at
d30d5fa. The make fragment that was read at the start still gave the round its inputs and its 0.1 ns
hold margin, as d30d5fa does.

Against run4 it carries the port buffers that keep each scan input's net name, and the ECO round in the
chain. The round reads the finish's extraction at each corner, resizes cells for setup in the functional
mode, puts a ``sg13g2_buf_8`` beside the driver of each net over 250 um across on a failing path, repairs
hold, reroutes the touched nets, fills and extracts again.

Stages
------

The stages up to the finish gave the same synthesis (64,749 cells) and nearly the same figures as run4.
Global routing left no overflow (setup -0.067 ns). The detailed route took 1 hour 54 minutes at the lower
priority, with two antenna rounds (16 nets, then 1). The finish's own extraction, now at each corner as
sign-off scales it, read:

.. code-block:: text

   setup_wns_ns -1.611     u_search_up.second_point[31] to u_search_up.hit
   setup_tns_ns -3.492
   hold_wns_ns 0.035
   slew_violations 19
   capacitance_violations 15

The ECO round
-------------

.. code-block:: text

   [INFO RSZ-0094] Found 19 endpoints with setup violations.
       final | ... | -1.489 | -9.6 | -1.5 | 1 | u_search_up.hit$_DFF_PN0_/D
   [INFO RSZ-0051] Resized 29 instances: 29 up, 0 up match, 0 down, 0 VT
   eco: long net _037179_, 449 um across, buffered at (546.5, 398.8)
   eco: long net _037191_, 418 um across, buffered at (503.0, 800.1)
   eco: long net _037288_, 603 um across, buffered at (529.7, 406.7)
   eco: long net u_search_up.second_point\[31\], 460 um across, buffered at (594.5, 792.0)
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco: 52 cells added, 29 resized, 0 removed, wires of 181 of 341 touched nets destroyed

Nine nets were buffered, all in the upstream search. Resizing alone reached -1.489 ns. The reroute took
13 minutes to 0 violations, with one antenna net mended by one more route. The round's own extraction
afterwards:

.. code-block:: text

   setup_wns_ns 0.008      (scan_en paths, free in the flow's constraints)
   setup_violations 0
   hold_wns_ns 0.066
   hold_wns_slow_ns 0.262
   slew_violations 15
   capacitance_violations 14
   drc_markers 0
   antenna_nets 0

The worst functional path is now the downstream map's valid-bit read (+0.014 ns), and the upstream
search's hit flag is no longer among the worst.

Sign-off
--------

The whole sign-off started in the same make call at 06:09 on the ECO round's database and GDS. At the
time of this record every check but drc had ended, and lvs had passed (11 of 11 items, 1,868 s):

.. code-block:: text

   PASS  design, bench, placement, size, coverage, antenna, grid, macros, parasitics, mutants, corners,
         crossings, equiv, gatesim, exceptions, constrained, clocks, sdc, power, routing, ir, rtl
   FAIL  structure    6 of 8 items passed
     fail pending/undriven: nothing fails under the pending row straw_trigger:structure:undriven: remove the row
     fail pending/drivers: nothing fails under the pending row straw_trigger:structure:drivers: remove the row
   OPEN  electrical   11 of 19 items passed
     fail slew/func/slow_1p08V_125C: 13 pins over; worst u_search_down.stage_x[1][19]$_DFF_P_/D 2.598 ns (at most 2.507)
     fail capacitance/func/slow_1p08V_125C: 13 pins over; worst u_search_down.stage_x[1][5]$_DFF_P_/Q 408.1 fF (at most 300)
   FAIL  slack        39 of 40 items passed
     fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row

Setup and structure now pass, and only their rows of the pending list failed, which are removed since.
The timing figures of the sign-off (worst slack at each corner and mode):

=========================  ===========  ===========  ===========
Mode, figure               slow         typical      fast
=========================  ===========  ===========  ===========
func, setup                +0.110 ns    +2.079 ns    +2.706 ns
func, hold                 +0.310 ns    +0.199 ns    +0.099 ns
shift, setup               +0.507 ns    +3.033 ns    +4.420 ns
=========================  ===========  ===========  ===========

The worst setup path is the downstream map's valid-bit read, from ``ram_read_address[1]`` to
``cell_valid_read`` (+0.110 ns), then the drift segment registers into the lanes' drift lookups
(+0.132 ns). The static drop is 0.12% (1.49 mV) on VDD.
