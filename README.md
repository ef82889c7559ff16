# straw_trigger

`straw_trigger` is the Level-0 track trigger of the straw spectrometer in a fixed-target kaon experiment.
It takes one hit word per cycle from each of the four straw chambers, forms space points, pairs them into
track arms upstream and downstream of the magnet, computes momentum and missing mass squared against the
nominal beam, and sends one 32-bit trigger primitive per event slot to the trigger merger. A 130-bit
readout bus of the neighbouring front-end receiver passes through it with exactly two register stages.
The block is one flat IHP SG13G2 macro on a 140 MHz compute clock and a 40 MHz configuration clock, with
six SRAM macros (four RM_IHPSG13_2P_256x32 pairing memories and two RM_IHPSG13_1P_256x48 road tables).

![Routed block](doc/layout_routed.png)

The routed block of run17 (release 1.3) after its ECO round, the layout that sign-off judged (drawn by
flow/routed_picture.py, as `make doc-routed-picture` does, from the signed GDS): Metal2 blue, Metal3
green, Metal4 orange, Metal5 purple, the TopMetal1 supply straps in pale yellow, the six memories in grey.
The pairing memories fill the upper two macro rows and the road tables the lowest, with the lanes in the
north band, the searches in the memory channel between the first two rows, and the arm match, kick unit
and decision table in the south band.

![Fill keep-out](doc/keepout.png)

The fill keep-out of run17's signed GDS (`make doc-keepout-picture`): the nofill markers of Metal2 to
Metal5 in red over the cell rows, around the slowest nets and the decision-table loop's paths, where the
chip's fill must stay away (runs/fill_02.rst).

## Releases

| Release | Commit | Run | Verdict | Content |
|---|---|---|---|---|
| 1.3 | 7bf214b | run17 (runs/full_12.rst) | SIGNOFF PASS | a held register request is not served again after `cfg_rst_n`, and the ECO round sizes drivers for the chip's fill, laid out again |
| 1.2 | 14d53d0 | run15 (runs/full_10.rst) | SIGNOFF PASS | the lead limit of the lanes and the completion data kept through a configuration reset, laid out again |
| 1.1.1 | f6b6e7d | run13 (runs/full_08.rst) | SIGNOFF PASS | release 1.1 with the fill keep-out in the signed GDS and the margin under fill in the bundle |
| 1.1 | 0e8ffaa | run11 (runs/full_07.rst) | SIGNOFF PASS | the designed clock tree, antenna figures in the LEF, timing under the chip's fill measured |
| 1.0 | 36583b4 | run10 (runs/full_06.rst) | SIGNOFF PASS | the first signed layout |

Each release builds from its commit with `make signoff SIGNOFF_FLAGS=--record` (at a release commit
runs/signoff.csv still holds the figures of the release before, which the record check would compare
with). doc/release_notes.rst describes each. Releases
1.0 to 1.1.1 share the RTL frozen at 7f668c4. Release 1.2 has the RTL of 9fe700d, which adds the lead
limit of the lanes and keeps the register port's completion data through a configuration reset, and its
own layout. Release 1.3 has the RTL of eacb7c4, which mends the register handshake around `cfg_rst_n`, and
the ECO round of 7bf214b, and its own layout. The top-level bench and its cases are the locked ones in
every release. Commit b44a8b2 adds the register bench (`tests/register_reset`) to `make unit`; it changes
nothing that the layout is built from, and later commits of main change only documents and run records.
run16 (runs/full_11.rst) rebuilt release 1.2 on the replacement machine from a clean clone of efc7c2c,
which has 14d53d0's RTL, flow and configuration: every stage's figures equal run15's, and its sign-off
ends with SIGNOFF PASS. No metal-only ECO script or patch exists for any release: each mend went into a
new layout.

## Targets and results

Release 1.3 is signed off. run17, one `make signoff SIGNOFF_FLAGS=--record THREADS=12` in a clean checkout
of commit c02e086, continued after the finish stage at 7bf214b (runs/full_12.rst), built the block from
synthesis through the ECO round and the fill keep-out to GDS, wrote the hand-off bundle and ran the whole
sign-off, which ends with SIGNOFF PASS. `signoff run --release` on the same build passes as well (30 checks, its record check holding the run's figures to runs/signoff.csv), and `make
handoff-compare` finds all 30 bundle files equal to the manifest (runs/handoff_compare_run17.txt). The
figures of release 1.2 (run15) stand beside them. Figures that rest on the kit's SRAM Liberty views are as
good as those views.

| Target | Required | run17 (1.3) | run15 (1.2) | Status |
|---|---|---|---|---|
| Setup, functional mode | 7.142 ns at the slow corner, 5% derates, 0.2 ns uncertainty | +0.238 ns slow, +2.454 ns typical, +2.911 ns fast | +0.114 ns slow | met |
| Hold | slow, typical and fast corners, 0.05 ns uncertainty | +0.114 ns fast, +0.190 ns typical, +0.330 ns slow | +0.102 ns fast | met |
| Shift mode | 50 ns | setup +0.439 ns slow, hold +0.114 ns fast | +0.468 ns, +0.102 ns | met |
| Decision-table loop | one cycle, no exception | +0.126 ns worst (same-slot bypass from an update select), compare +0.198 ns, region count +0.146 ns, close read +0.968 ns; no exception in either mode | +0.232 ns worst | met |
| Throughput | 4 hits per cycle in, 1 candidate per cycle into the decision table | 4.000 hits per cycle only within the rate condition of the specification's Throughput section (bench run `workload`, and the throughput test at the condition's bounds: 5 queued points per long slot of alternating 101- and 11-word slots, 2 per slot in runs of 11-word slots); beyond it the map lane and then the other lanes hold, 3.987 and 3.861 hits per cycle one queued point past those bounds (throughput test) | the same | met only within the rate condition, missed beyond it |
| Pass-through latency | exactly two stages | two `clk` edges, checked in every bench run | the same | met on RTL |
| Standard cells (estimate) | about 31,000; ceiling 130,000 | 68,783 logic cells by the project's count, 68,692 by sign-off's, at `WINDOW_DEPTH` 6 | 68,672 and 68,639 | under the ceiling, far above the estimate |
| Die area | at most 3,400,000 um2 | 3,395,724 um2, 2,103.84 x 1,614.06 um | 3,394,949 um2 | met |
| Utilization and outline | 52% entering placement, 1.3:1 | 52.0% entering placement (core 2,088.48 x 1,606.50 um), 57.8% routed | 52.0%, 57.9% | met |
| Static IR drop | 3% per rail | 0.12% (1.48 mV) | 0.14% (1.69 mV) | met |
| Electrical limits | slew, capacitance and fanout of the Liberty views and the SDC | no pin over (19 of 19 items) | the same | met |
| Clock tree | clock-pin slew at most 150 ps at typical | at most 76 ps | at most 74 ps | met |
| Clock insertion, slow corner | lower than run10's mean (2.217 ns) | mean 1.407 ns | 1.522 ns | met |
| Register spread, slow corner | at most half of run10's (0.55 ns) | 0.541 ns, earliest early arrival to latest late (bundle's clock report); 0.364 ns between the registers' mid arrivals (sign-off's `clock_skew_ns`) | 0.670 ns and 0.482 ns | met in run17, on its placement with the tree design of release 1.1 |
| Finished block before the ECO round | setup nearer to zero than run10's (-0.493 ns) | -0.403 ns, TNS -0.718 ns | -0.359 ns, TNS -0.460 ns | met |
| Hold buffers | no more than run10's (1,488) | 512 (440 at the tree, 43 at global route, 29 in the ECO round) | 574 | met |
| Power, typical corner, workload run | none | 105.9 mW, clock tree 23.9 mW | 105.9 mW, 24.0 mW | |
| Routing, antennas | clean | sign-off routing and antenna checks pass | the same | met |
| Antenna figures in the LEF | every signal pin | 534 pins, 3,899 figures, held to the layout by `check-abstract-antenna` | 534 pins, 3,875 figures | met |
| Timing under the chip's fill | measured, margin recovered at its cause | with the kit's fill at its closest spacing, taken as ground, and the keep-out: worst setup +0.114 to +0.067 ns, loop +0.126 to +0.068 ns, hold +0.100 to +0.098 ns (bundle's `fill/fill_timing.txt`); without the keep-out -0.104 ns | worst +0.062 to -0.186 ns, loop +0.232 to +0.160 ns | met |
| Equivalence, crossings, gate simulation, structure, coverage, mutants, constraints | pass | pass; coverage 100% lines and 99.5% branches; mutants 29 of 30 in the full draw and 17 of 20 in the control draw | pass; the same | met |
| LVS | clean | clean (11 of 11 items) | clean | met |
| DRC | clean, the kit's deck with its extra rules | clean, no violation (with the nofill markers) | clean | met |
| Density | no target; the kit's density rules | left to the chip's fill, which the kit's scripts cannot bring to the Metal2 and Metal3 minimums over this block (28.1% and 30.1% with the keep-out) | 27.9% and 30.0% | open, see Release 1.1.1 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | met |

Sign-off's setup figure (+0.238 ns) rests on its own extraction; the flow's extraction, which the ECO round,
the bundle and the fill comparison use, reads +0.114 ns on the same layout.

The two cell counts differ by the delay cells (`sg13g2_dlygate4sd1_1` and `sg13g2_dlygate4sd2_1`) that
synthesis places. flow/count_cells.py, which writes `build/synth/cell_count.txt`, leaves out only the
`sg13g2_buf_N` buffers, the ties and the memories, and counts the delay cells as logic. Sign-off's
`logic_cells` figure leaves out every cell whose Liberty function is a buffer, the delay cells among
them. Both count the same synthesised netlist.

The cell count is far above the 31,000-cell estimate even at `WINDOW_DEPTH` 6, the end of its allowed
range nearest the estimate. The kick unit alone holds about 12,000 cells (five 16-bit multipliers and a
radix-4 divider), the four lanes about 16,000, and synthesis for delay adds about 30% over the default
map. The planned size is corrected to 65,000 logic cells, the map point buffers of DR-16 add about
3,000 more, and the lead limit about 900.

Each map lane has a buffer of ten items ahead of its memory write (design-review finding DR-16), so slots
of unequal length keep four hits per cycle within a rate condition. The specification's Throughput section
states the exact condition and a simpler sufficient one, and the model's `rate_check` computes it. The
bench's `workload` run draws slot lengths at random between 11 and 101 words and reads 4.000 hits per
cycle, and its `backpressure` run sends the review's alternating 101- and 11-word slots at full rate on all
four lanes. Requirement 1 asks for four hits per cycle with no condition, and the block misses it beyond
the condition: with 6 queued points per long slot of alternating 101- and 11-word slots the map lane holds
for 21 cycles in 60 slots (3.987 hits per cycle), and with 3 queued points, each forming a downstream arm,
per slot of a run of 11-word slots the lanes read 3.861 (`make -f tests/throughput/throughput.mk`, which
asserts both the bounds and the holds one step beyond them). No word is lost.

## Release 1.3

Release 1.3 carries one RTL mend and a fill-aware ECO round, laid out again in run17 (runs/full_12.rst).

**Register port.** The port notes, in a flop without reset that samples `reg_ack` at the master's own
edges, that the master has taken the acknowledge of the request it still holds. The note survives
`cfg_rst_n` and clears at the first edge that samples `reg_req` low, and the port takes no request while it
is set, so a held request whose acknowledge was taken is not served again after the release and the
master's next request gets its own acknowledge. A completion raises `reg_ack` only while `reg_req` is high.
The cut registers, the drift table and CONTROL take the port's synchronised reset through one more two-flop
synchroniser (`u_cfg_regs_reset_sync`) into `clk`, so they enter and leave reset after the port, and the
acknowledge that a completion on its way raises at the first `cfg_clk` edge after `cfg_rst_n` falls never
answers an access whose registers are already in reset. A request held through the reset without an
acknowledge is performed after the release and acknowledged once. The interface (Handshake, Assertion,
Reset during a register access) and the specification (Resets, Clocks and crossings) state it, including
that the master holds `reg_req` low at one `cfg_clk` edge after power-up.

**ECO round under fill.** The round times the slow corner on the finished layout extracted under the kit's
fill at its closest spacing, taken as ground, around a keep-out drawn by the signed layout's own rule
(`build/eco_fill`), so that it sizes weak drivers of long wires for the capacitance that the chip's fill
adds; the fast corner, where hold is repaired, keeps the extraction without fill. A pass on the routed
round (flow/eco_late.tcl) repairs any slew or capacitance violation of a net that the router lengthened
around the changed ones; it found none in run17 (runs/full_12.rst gives the trial on release 1.2's layout,
where it found and repaired one).

**Tests.** `make -f tests/register_reset/register_reset.mk` is a further top-level bench beside the locked
one. It holds a request through `cfg_rst_n` after an acknowledge sampled before the fall, or raised at the
first `cfg_clk` edge after it (found by a 0.5 ns sweep of the fall, which fails if that form never occurs),
drops it at an edge during the reset or 0 to 7 edges after the release (a request not yet acknowledged
is also dropped during the reset), and raises a write of PAIR_SUM, its read-back and a read of ID as early
as the handshake allows, with monitors for an acknowledge without a held request, a second acknowledge,
write data on an acknowledge and the 16-cycle bound: 20,208 cases in four runs. All four runs pass on
eacb7c4 and fail on the port before it (eacb7c4^), in every acknowledged case that holds the request two or
more edges past the release; drops during the reset pass on both. It runs in `make unit`. The locked top-level bench passes all eleven runs, and the
restart bench all five.

**Layout.** The netlist has 68,783 logic cells (111 more than release 1.2, from synthesis) and the core is
sized at 52% as before, so the die is 3,395,724 um2 (2,103.84 x 1,614.06 um), within its bound. The
finished block reads -0.403 ns of setup (TNS -0.718 ns), and -0.453 ns under its own keep-out fill; the ECO
round resizes 10 cells on failing paths and 22
drivers for slew and capacitance, adds 3 pin buffers and 29 hold buffers, and ends at +0.114 ns of setup and
+0.100 ns of hold without fill. The signed layout keeps +0.067 ns under the kit's fill with its keep-out
(3,094 nets, 19.5% of the die), and -0.104 ns without the keep-out (release 1.2: -0.186 and -0.738 ns).

Open or missed in release 1.3:

- run17 was stopped after its finish stage and continued at 7bf214b in the same folder (runs/full_12.rst);
  no single `make signoff` from a clean checkout of 7bf214b has been run. The stages before the ECO round
  have the same inputs at both commits.
- Throughput beyond the rate condition is missed (above).
- The note of a taken acknowledge has no reset: a master that holds `reg_req` high from power-up, with no
  low edge, can find its first request not served until it drops `reg_req`. The interface asks for the low
  edge; no bench starts with `reg_req` high.
- The register bench drops a held request at each edge during the reset from the one at which the master
  samples its acknowledge, and 0 to 7 edges after the release; a master that drops its request between the
  acknowledge's rise at the first edge after the fall and its sample is not tested.
- At the second `cfg_clk` edge after `cfg_rst_n` falls, `register_port` can set `reg_ack` in the same edge at
  which its synchronised reset clears it. Simulation shows a zero-width pulse (1,004 times in each sweep of
  the register bench, and 1,104 on the port before the mend), which no edge samples.
  In gates this can be a runt pulse on `reg_ack` against the interface's rule that it is held low from that
  edge. It is not mended.
- The restart bench's map runs reach a lead of exactly eight first-trailer slots, at the edge of what
  reproduces the fault.
- The sufficient form's skew terms were kept from the earlier derivation and probed only with the queue
  chambers 1 to 2 words late, not at their bound.
- The ECO round numbers the pin buffers it inserts in the order of OpenDB's pin handles (see Release
  1.1.1), so a rebuilt netlist can differ from the released one in those names.
- Metal2 and Metal3 density under the keep-out (28.1% and 30.1%) is left to the chip (Release 1.1.1).
- DR-17 (two tracks in one slot can lose a true point), control mutants 91 and 106 (argued, not proved
  equivalent), mutant 28 (Release 1.2), and the compare points of sign-off's RTL comparison left to random
  runs.

## Release 1.2

Release 1.2 carries two RTL mends, laid out again in run15 (runs/full_10.rst).

**Lead limit.** The block's own back-pressure could move the links apart without bound: a map lane ran on
into its map buffer while its queue lane was held, and the downstream lanes ran on until the arm queue was
full. A data-path reset taken then found first trailers eight or more slots apart, which the start-up rule
cannot resolve, and every later primitive combined different events. Each lane now reports its stream
position, and `lane_lead` holds `hit_ready` of a lane whose next word could take it more than six slots
past the slowest lane (specification, Lead limit). Within the rate condition the limit never acts (0 cycles
on every lane in every case of the throughput test).

**Register port.** `complete_data` has no reset, so a read whose completion is already in the `cfg_clk`
synchroniser when `cfg_rst_n` clears the `clk` side is acknowledged with the register's value instead of 0.

**Floorplan.** The lead limit's 885 cells grew the core by 0.55%. The core is still sized at 52% of the
netlist entering placement, and the margin between core and die is one row north and south (sixteen sites
east and west), which keeps the die at 3,394,949 um2, within its bound. run14, with two rows of margin,
passed every sign-off check but the die area (3,410,851 um2, runs/full_09.rst).

**Tests.** `make -f tests/restart/restart.mk` is a further top-level bench beside the locked one. Its four
skew runs drive the block into a lead of nine slots (across the arms, and within the upstream arm) and take
a data-path reset by `rst_n` or by CONTROL.run, and every primitive after the restart must equal the
model's primitive of the aligned event. Its `read_reset` run sweeps the fall of `cfg_rst_n` across reads of
PAIR_SUM, ID and a road-table word in 0.5 ns steps. All five runs fail on the RTL of release 1.1.1 and pass
on 9fe700d. `make -f tests/throughput/throughput.mk` holds the corrected rate condition on the RTL and the
model. Both run in `make unit`. The locked top-level bench passes all eleven runs on 9fe700d.

**Mutants.** In run15's sign-off the draw catches 29 of 30 mutants over all modules and 17 of 20 in control
logic, within its bars. The survivors are control mutants 91 and 106, as in release 1.1, control mutant
108 and mutant 28. Control mutant 108 (`!lead[5]` stuck at 0 in `lane_lead`, which turns the limit
off) survives the locked bench, which never builds a lead of six slots. The restart bench catches it: with
the mutant applied by hand, its four skew runs fail. Mutant 28 (bit 1 of `slots_closed` of lane 1 stuck at
0 while the lane is in its hold phase) is argued equivalent, since `slots_closed` is cleared by the reset
and changes only in the run phase, which a lane leaves only through a reset. It is not proved.

**Layout.** The finished block reads -0.359 ns of setup (TNS -0.460 ns over 2 endpoints), on a
drift-table lookup path where an `sg13g2_o21ai_1` drives 100 fF, and the ECO round takes it to +0.014 ns
and hold to +0.100 ns with no routing or antenna violation. Sign-off reads +0.114 ns of setup at the slow
corner and +0.102 ns of hold at the fast corner. The keep-out marks 3,643 nets, 21.2% of the die.
Both mends went into this new layout, so no metal-only ECO script or patch was written for them.

Release 1.2 missed setup under the chip's fill: with the kit's fill at its closest spacing taken as ground
and the keep-out honoured, worst setup at the slow corner fell from +0.062 to -0.186 ns (-0.738 ns without
the keep-out), on `u_search_down.second_point[31]` to `u_search_down.hit`. Release 1.3 mends it. Its other
open items carry over to release 1.3 and are listed there.

## Release 1.1.1

Release 1.1.1 is release 1.1 with a fill keep-out in the signed GDS, which recovers the setup margin that
the chip's fill took in release 1.1. The placement, wiring, timing views and every sign-off figure of
release 1.1 stay as they were.

**Fill keep-out.** The ECO stage streams its database, fills a copy with the kit's fill scripts at their
closest spacing, extracts it with the fill as ground, and marks the nets whose drivers have less than 0.25
ns of setup slack under that fill, with every net of the decision-table loop's paths: their wires enlarged
by 2 um, on their own layer and the metal layers directly above and below, as nofill shapes (datatype 23)
on Metal2 to Metal5, which the kit's fill leaves empty. run13 marked 3,951 nets, 24.3% of the die on at
least one layer (doc/keepout.png). The signed GDS is the stream with those markers, and sign-off's DRC and
LVS judged it. Under the kit's fill taken as ground, worst setup at the slow corner is +0.014 ns with the
markers against -0.303 ns without them, and the loop keeps +0.341 ns (runs/fill_02.rst). The bundle
carries the keep-out report and that comparison (`fill/keepout.txt`, `fill/fill_timing.txt`), and the
integration notes give the rules that the chip's fill follows.

Open or missed in release 1.1.1: the register spread and finished-block targets of release 1.1 (below,
unchanged), Metal2 and Metal3 density over the block (28.0% and 30.0% with the keep-out), and the limits
listed under release 1.1. The fill is bounded as grounded metal; how much less floating fill adds was not
measured. The ECO round numbers the pin buffers it inserts in the order of OpenDB's pin handles, which can
change between runs of one commit: two of them traded names between run11 and run13, with the same cells,
places and wires (runs/full_08.rst), so a rebuilt netlist can differ from the released one in those names.

## Release 1.1

Release 1.1 changes the layout and the hand-off of the 1.0 block on the same RTL and bench.

**Clock tree.** flow/clock_tree.tcl builds the tree in place of the tree builder, by level from the
floorplan's register bands, so that every register sits seven stages below the clock pin. Clock gates get a
buffer beside them and count as two stages, leaf groups are at most 80 um wide, and the memories keep their
0.5 ns lead. runs/tree_01.rst reads run10's tree (gated branches 8 to 16 stages deep against 13 for the
rest, 2.2 ns of insertion) and follows the new one through its trials. Insertion fell from 2.217 to 1.435 ns
at the slow corner, clock power from 37.6 to 23.8 mW, hold buffers from 1,488 to 614, and the loop's worst
path gained 0.3 ns.

**Antenna figures.** Every signal pin of the hand-off LEF carries its gate, diffusion, metal and cut areas,
written from the routed wires by flow/abstract_antenna.py and read back and held to the layout before the
manifest is written. The integration notes say how the chip's router uses them.

**Fill.** The block carries no fill and leaves Activ to TopMetal2 to the chip, and the integration notes give
the reasons. `make fill` fills a copy of the signed layout with the kit's own scripts and times it with the
fill taken as ground, an upper bound on floating fill (runs/fill_01.rst).

Open or missed in release 1.1:

- Register spread. 0.599 ns on the bundle's measure against the target of 0.55 ns (half of run10's
  1.105 ns), and 0.419 ns between mid arrivals against run10's 0.826 ns. Three tree designs were taken to
  the finished block: trial 3 (0.595 ns between mid arrivals), trial 5, which is run11 (0.419 ns), and
  trial 6, which resizes branches toward the mean and was built whole as run12 (0.419 ns, 0.594 ns on the
  bundle's measure). The extraction widens the global route's estimate by 0.1 to 0.15 ns, and the 5%
  derates add about 0.15 ns to the bundle's measure.
- Finished block before the ECO round. -0.594 ns against run10's -0.493 ns, on one net of 667 um from a
  `sg13g2_a21oi_1` in the east map logic to `u_search_down.u_map.overwrite_seen`, whose extraction reads
  199 fF where the global route's estimate passed it, with 0.42 ns of clock skew against it. Every other
  endpoint is within -0.090 ns, the total is half of run10's, and the ECO round mends it (+0.088 ns after
  the round). Trial 3 reached -0.285 ns and run12 -0.210 ns. run12 also passed sign-off, but its
  decision-table loop kept only +0.119 ns, and -0.004 ns under the fill, so run11 is the release.
- Setup under fill. With the kit's fill at its closest spacing taken as ground, worst setup falls from
  +0.088 to -0.303 ns on a road-search path whose long Metal3 and Metal4 nets gain capacitance, while the
  loop keeps +0.229 ns. A fill keep-out around the slowest nets, on their layer and the layers above and
  below (24% of the die), took the worst path back to +0.014 ns in a trial on run11's layout
  (`make fill-with-keepout`), but it is not in release 1.1's GDS, so release 1.1 keeps no setup margin
  under that bound. Release 1.1.1 carries the keep-out.
- Density. The kit's fill scripts bring Metal1 and Metal4 to TopMetal2 within the kit's density rules but
  leave Metal2 at 29.5% and Metal3 at 31.7% against 35%, since the routing in the middle of the block
  leaves no room for fill squares there.
- DR-17 (two tracks in one slot can lose a true point) stays a known limit.
- Control mutants 91 and 106 survive every bench run. The analysis in the release notes argues that
  neither can reach an output; neither is proved.
- Sign-off's comparison of the final netlist with the RTL leaves 74 of 34,449 compare points (products of
  constant multiplications in the road searches and point builders) to 64 random runs of 20,000 cycles
  instead of a proof (72 in run10).

Release 1.0 is the layout of run10, built from commit 36583b4, and stays buildable from that commit.

## Loop evidence

| Evidence | Where | What it compares |
|---|---|---|
| directed decision-table test | `make unit`, case `decision_table_loop` | 16 back-to-back candidates for one slot, then alternating slots, against the model's table on every cycle |
| one-cycle slot update | the same case | each candidate's update is visible in the slot entry at the next edge |
| two-cycle pass-through | every top-level bench run | `readout_out` equals `readout_in` of exactly two `clk` edges earlier, every cycle |
| routed loop timing | `make handoff`, `timing/decision_loop_slow.rpt`; excerpt runs/decision_loop_run17.txt | slack of the best-candidate compare, region count, same-slot bypass and close read at the slow corner, extracted, with the slot entries, update selects and candidate registers as startpoints |
| no exception on the loop | `make handoff`, `timing/loop_exceptions_*.rpt`, and `check-loop-exceptions-fault` | every exception of both modes against the loop registers; a planted multicycle must fail |

## RTL freeze

The RTL is frozen at commit 7f668c4. It differs from the earlier freeze (be65e35, run4 and run5) by the
map point buffers of DR-16. From there on every RTL change names its reason in its commit message: a
sign-off report, a design-review finding or a failing test. Releases 1.0 to 1.1.1 use that RTL. Commit
9fe700d changes it for release 1.2: the lead limit of the lanes (rtl/lane.sv, rtl/lane_lead.sv, named in
design.json) and the completion data of rtl/config_regs.sv without reset, each with the restart bench's
runs that fail before it. Commit eacb7c4 changes it for release 1.3: the register port's note of a taken
acknowledge and the registers' reset behind the port (rtl/register_port.sv, rtl/straw_trigger.sv), with the
register bench's runs that fail before it.

## Building and testing

The test command, which CI runs through `.ci/run` (24 minutes from a clean clone of commit 2e50d99 with an
empty HOME on the replacement machine, 8 of them building the register bench; it installs pytest, and Icarus
Verilog where `iverilog` or `vvp` is missing, and checks the other tools):

    make ci

It runs the model's unit tests and the hand-off comparison's own test, the unit benches (the
decision-table loop case among them), the four-state simulation, the restart bench, the register bench, the
throughput test, `signoff run signoff/straw_trigger.toml --only
lock,design,bench,coverage,mutants`, the flow from synthesis through detailed placement, the floorplan
check with its planted faults, `signoff run --early` on the placed database, and the scan-shift
simulation of the stitched block.

`make signoff` rebuilds the block from a clean checkout through every stage (synthesis, floorplan, pins, scan
swap, grid, placement, setup repair, scan stitch, clock tree, global route, detailed route, filler cells and
extraction, the finished layout's timing under fill, the ECO round and its pass on the routed round, the fill
keep-out, GDS), writes the hand-off bundle and the clock tree table at
three corners, renews the supply feed points, and runs the scan-shift simulation, the four-state simulation
and the whole sign-off. run17 took 2 hours 54 minutes on 12 threads on the replacement machine, beside CI and the
bundle comparison: 1 hour 28 minutes to the signed GDS (23 minutes of detailed routing, 22 for the finished
layout's timing under fill, 3 of them repeated after the run was stopped and continued, and 12 for the fill
measurement and the keep-out), 33 minutes for the bundle (the signed layout's timing under fill among it)
and simulations, and 53 minutes of sign-off, most of it in the
kit's DRC deck with its extra rules (3,203 s).
`SIGNOFF_FLAGS=--record` renews runs/signoff.csv.

The clock tree stage (flow/cts.tcl with flow/clock_tree.tcl) builds the tree by script, and each stage from
there on writes `tree.txt`, the arrival by register group, by tree level and gated against free
(flow/clock_table.tcl). `make tree-table` writes the same table at the slow, typical and fast corners from
the ECO round's extraction.

The ECO round (flow/eco.tcl) works on the routed and extracted block. Its slow corner, where setup is
repaired, is the finished layout extracted under the kit's fill at its closest spacing, taken as ground,
around a keep-out drawn by the signed layout's rule (`build/eco_fill`, made by flow/eco.mk with the rules of
flow/fill.mk); its fast corner keeps the extraction without fill. It gives register clock pins over the slew
bound a buffer beside them, resizes the drivers of nets within 10% of a slew or capacitance limit (or
buffers a load pin whose driver has no stronger size), resizes cells on failing setup paths, buffers long
nets of failing paths, repairs hold, and reroutes only the nets it touched, then extracts again without
fill. A pass on the routed round (flow/eco_late.tcl) reads that extraction and gives any net over a slew or
capacitance limit the same electrical repair, legalisation and routing, then extracts once more; with no
such net it changes nothing. Both share flow/eco_route.tcl.

`make handoff` writes the bundle for the chip integrator into `build/handoff/` from the ECO round's
layout: GDS, LEF with the supply pins on TopMetal1 and the antenna figures of every signal pin, the final
netlist, the SDC of both modes with nothing sourced, Liberty and SPEF at the slow, typical and fast
corners (each Liberty view written in a session with its corner alone), extracted timing reports at each
corner, the decision-table loop report, the loop-exception check of both modes, the pin order of every
edge with `readout_out[i]` checked level with `readout_in[i]`, and a manifest with the size, SHA-256, run
and commit of every file. The LEF's antenna figures are read back and held to the layout, and the
antenna, loop-exception and pin-order checks are each run once on a planted fault, which they must fail,
before the manifest is written. `make handoff-compare` rebuilds the views in fresh sessions into a folder
of their own and compares every file with the manifest. doc/integration.rst describes the bundle and how
the chip uses it, and doc/release_notes.rst names the releases.

`make fill` fills a copy of the ECO round's layout without the keep-out (`straw_trigger_streamed.gds`)
with the kit's fill scripts, checks its density with the kit's deck, and times it with the fill taken as
ground beside the same extraction without fill. `make fill-signed` does the same on the signed GDS with its
keep-out, and the bundle takes its comparison. Both end with an error while the filled copy breaks a
density rule, which it does on Metal2 and Metal3 today. The keep-out's threshold, distance and layers are
the `FILL_KEEPOUT_*` settings of flow/fill.mk.

Tools used: the installed `signoff` command (the project's sign-off), OpenROAD, Yosys with `read_slang`,
Verilator 5, Icarus Verilog 13, KLayout, Python 3 with pytest, and the IHP SG13G2 PDK in `$PDK_ROOT`
with its KLayout fill scripts and density deck.

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | the self-checking top-level testbench |
| model/ | the bit-exact reference model |
| tests/ | model tests, unit benches, generated bench cases, floorplan check |
| flow/ | constraints by mode and the OpenROAD stages under make |
| signoff/ | sign-off configuration and its locked limits |
| doc/ | specification, interface, design review, integration and release notes |
| runs/ | run table and run records |
