Whole runs with electrical and clock-pin repair on routed wire
==============================================================

``run7`` is one ``make signoff SIGNOFF_FLAGS=--record THREADS=12`` in a fresh clone on a new machine, after
run6's build was lost with the old one before its sign-off ended. The clone started at commit c4fcd5a and
was moved to a18e0cc through the ECO round's changes below. The commits between change only the ECO round
(flow/eco_electrical.tcl, flow/eco.tcl, flow/eco.mk), the hand-off comparison and the path excerpt, so
every stage up to the finished block ran as at a18e0cc. The make command was restarted after synthesis, at
the floorplan, and twice at the ECO round. The hand-off bundle, the supply feed points and the sign-off
were made from a18e0cc.

Stages
------

The stages up to the finished and extracted block gave, to the picosecond, the figures of run6 on 10
threads: synthesis 67,787 logic cells and 10,748 flops, a die of 2,096.64 x 1,617.84 um (3,392,028 um2),
placement -4.226 ns, setup repair after placement -0.035 ns, clock tree -0.421 ns, global route -0.190 ns
with no overflow, and the finish -0.493 ns extracted with one slew miss (``A_DIN[29]`` of the downstream
search's queue memory, 0.62 ns against 0.60 ns). On 12 threads of an otherwise idle machine, synthesis to
the finished block took 1 hour 41 minutes (run6: 2 hours 51 minutes on 10 threads beside other runs), the
detailed route with its two antenna rounds (18 nets, then 4) 63 minutes of it.

ECO round
---------

run6's round left one slew pin and two endpoints at -0.003 ns. Its setup repair aims at zero, and it had no
electrical repair, because the trial with strong buffers beside the drivers (:doc:`eco_03`) timed the
driven nets without their wire and missed a hold endpoint. The round of this run adds a repair that keeps
every routed wire where the timer can see it:

* Every pin within 10% of a slew or capacitance limit at a loaded corner is read from the timer's limit
  report on the extracted wire. Its driver gets the strongest allowed size of its function up to 8, which
  keeps the net and its extracted parasitics.
* A load pin near its slew limit whose driver has no stronger size gets a ``sg13g2_buf_4`` beside it. The
  new net is a few micrometres long, and the extracted wire stays with the driver's net.
* A driver near its capacitance limit without a stronger size gets the buffer beside it, only where its
  setup slack exceeds 0.3 ns, since until the next extraction the timer leaves the wire on the short net.
* The setup repair aims 0.05 ns above zero.

The first round stopped at once (``STA-0116 lib_cell must be a single lib cell``: the slow and fast Liberty
views each hold the cell), and it had not matched flop pins whose names carry bus brackets, which the
timer prints plain and the database keeps escaped. Both were fixed in 89dd3ce. The second round ended
clean but for one capacitance pin:

.. code-block:: text

   setup_wns_ns 0.036    hold_wns_ns 0.085    slew_violations 0    capacitance_violations 1
   fanout18636/X                           0.30    0.30   -0.00 (VIOLATED)

``fanout18636`` is a ``sg13g2_buf_1`` of the scan enable tree, whose nets the round keeps from the setup
repair, and the electrical repair had left it alone for that reason, at 0.30 pF against 0.30 pF already
before the round. A kept net may now get a stronger driver, never a buffer (a18e0cc). The third round,
which the rest of the run used, read 12 pins within the margin:

.. code-block:: text

   eco: slew u_search_down.u_queue.u_ram.u_macro/A_DIN[29] 0.62 against 0.60, no stronger driver, buffered at the pin
   eco: slew u_search_down.u_queue.u_ram.u_macro/A_DIN[28] 0.57 against 0.60, no stronger driver, buffered at the pin
   eco: capacitance u_search_down.u_map.u_ram.u_macro/B_DOUT[16] 0.06 against 0.06, no stronger driver, buffered beside it (setup slack 1.277 ns)
   eco: capacitance fanout18636/X 0.30 against 0.30, driver fanout18636 to sg13g2_buf_8
   eco: capacitance closed_valid$_DFF_PN0_/Q 0.29 against 0.30, driver closed_valid$_DFF_PN0_ to sg13g2_sdfrbpq_2
   ...  (five more flops of the road tables' read and write data to sg13g2_sdfrbpq_2, one input buffer to
        sg13g2_buf_8, one hold buffer buffered beside it)

It then resized 34 cells for setup, put a ``sg13g2_buf_8`` beside the driver of four long nets of failing
paths (``u_search_up.second_point[20]`` and ``[22]`` among them, as in run6), inserted 77 hold buffers,
rerouted 1,387 of 1,476 touched nets with two antenna rounds, and took 32 minutes on 12 threads. Its own
extraction:

.. code-block:: text

   setup_wns_ns 0.045          g_lane[3].u_lane.u_builder.scaled_view[0] to combined_x[11]
   setup_violations 0
   hold_wns_ns 0.060           road_read_data[41] to u_search_up.u_map.ram_read_address[1], fast corner
   hold_wns_slow_ns 0.248
   slew_violations 0
   capacitance_violations 0
   drc_markers 0
   antenna_nets 0
   design_area_um2 1967639     utilization_pct 59.0

The global-route and finished-block figures equal run6's, so the correlation of :doc:`correlation_02`
holds for this run too.

Sign-off of run7
----------------

The first sign-off (commit c4fcd5a's pending list) read no slew or capacitance miss and failed only the
two pending rows that no longer failed. After the rows were removed (1d06917) the second sign-off passed
every check up to LVS, with IR drop at 0.13% on VDD and 0.11% on VSS, except one:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 450 s
         fail slew/func/typ_1p20V_25C: 167.15 ps (at most 150), u_kick_unit.u_divider.digits[81]$_SDFF_PN1_/CLK; 3 of 10748 pins over

The three registers hang on branch nets of the clock tree, not on leaf nets. ``digits[81]`` shares
``clknet_8_184_0_clk_regs`` with four leaf buffers, 400 um south-east of the ``sg13g2_buf_8`` that drives
it, through 166 fF of wire, so its clock pin reads 0.170 ns at the typical corner and 0.234 ns at the
slow one. The finish before the ECO round read the same, so the tree built it. The next register clock
pin reads 0.112 ns at the typical corner.

This sign-off was stopped during the DRC deck by a command meant for another run, so run7 has no DRC
verdict.

run8: clock-pin buffers
-----------------------

The ECO round now gives every register clock pin over 0.18 ns at the slow corner (about 0.13 ns at the
typical one, from the ratio on these pins) a ``sg13g2_buf_2`` beside it, before the other repairs, so that
the hold repair sees the moved clock edge. The long branch wire stays with the tree's buffer, and the
register takes its clock from a few micrometres of wire.

run8 is a clone of commit 9fd4a2f with run7's stages up to the finished block copied in, which make found
up to date by their content hashes, then the ECO round, GDS, hand-off and sign-off. The bench change of
d0698a6 (a fourth backpressure phase) was pulled in before the sign-off started, and it changes nothing
that the layout stages read. The round found the three pins and the same 12 electrical near misses as in
run7, took 43 minutes on 12 threads beside other work, and its own extraction read:

.. code-block:: text

   eco: clock pin road_write_data[44]$_DFFE_PP_/CLK at 0.219 ns, buffered beside it
   eco: clock pin u_kick_unit.u_c1_product.carry_stage[10]$_DFF_P_/CLK at 0.216 ns, buffered beside it
   eco: clock pin u_kick_unit.u_divider.digits[81]$_SDFF_PN1_/CLK at 0.234 ns, buffered beside it

   setup_wns_ns 0.038     hold_wns_ns 0.084     hold_wns_slow_ns 0.241
   slew_violations 0      capacitance_violations 0      drc_markers 0      antenna_nets 0

A typical-corner reading of every register clock pin on the round's extraction gave at most 0.112 ns.
runs/paths_run8.txt has the worst setup and hold paths at the slow and fast corners from the round's
extraction (``make path-excerpt``).

Hand-off of run8
----------------

``make handoff`` wrote the 28 files of the bundle (runs/handoff_manifest_run8.csv is its manifest, as
flow/manifest.py wrote it). The loop report's worst path is +0.064 ns, the same-slot bypass from an update
select (runs/decision_loop_run8.txt). ``make handoff`` into a folder of its own, then
flow/compare_manifest.py, rebuilt the views in fresh sessions and found all 28 files equal to the
manifest: 14 byte for byte, the three SPEF files apart from their date line, and 11 reports apart from
the commit in their first line (runs/handoff_compare_run8.txt, as the script printed it). The reports
name 9fd4a2f, where run8's make started, and the rebuild named d0698a6.

Sign-off of run8
----------------

``signoff run signoff/straw_trigger.toml --record``, the last step of ``make signoff``, ended with

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 203 s
   PASS  slack        39 of 39 items passed, 207 s
   PASS  clocks       16 of 16 items passed, 434 s
   PASS  ir           2 of 2 items passed, 830 s
   PASS  lvs          11 of 11 items passed, 912 s
   PASS  drc          3 of 3 items passed, 3599 s
           note: density was not checked
   SIGNOFF PASS straw_trigger: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

================================  ===========  ===========  ===========
Functional mode                   slow         typical      fast
================================  ===========  ===========  ===========
setup slack                       +0.178 ns    +2.327 ns    +2.859 ns
hold slack                        +0.282 ns    +0.176 ns    +0.100 ns
================================  ===========  ===========  ===========

The shift mode reads +0.316 ns of setup at the slow corner and +0.100 ns of hold at the fast one. The
register clock pins read at most 110 ps at the typical corner, IR drop is 0.13% on VDD and 0.11% on VSS,
and the workload run's power at the typical corner is 120.2 mW, 37.6 mW of it in the clock tree. The DRC
ran the kit's main deck and the six decks of its extra rules with no marker, and notes that density was
not checked. The SRAMs are black boxes to DRC and LVS. Sign-off read setup 0.14 ns better than the ECO
round's own extraction (+0.038 ns), and hold 16 ps better at the fast corner. runs/signoff.csv holds the
28 figures that the run wrote. The sign-off took 71 minutes, beside a second sign-off of the same build.

``signoff run --release`` on the same build ended with SIGNOFF PASS as well (30 checks passed, the figures of
runs/signoff.csv among them).

run9: clean rebuild to the finished block
-----------------------------------------

To check that run8's copied stages are what a clean checkout gives, run9 ran ``make
build/final/straw_trigger.odb THREADS=12`` in a fresh clone of commit 3aab2bc, which changes nothing that
those stages read. It took 1 hour 32 minutes. Every stage summary from placement to the finish, the
finished block's DEF and netlist are byte for byte equal to run7's, and its slow-corner SPEF differs
only in its date line. The ECO round and the later stages did not run in run9.
