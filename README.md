# straw_trigger

`straw_trigger` is the Level-0 track trigger of the straw spectrometer in a fixed-target kaon experiment.
It takes one hit word per cycle from each of the four straw chambers, forms space points, pairs them into
track arms upstream and downstream of the magnet, computes momentum and missing mass squared against the
nominal beam, and sends one 32-bit trigger primitive per event slot to the trigger merger. A 130-bit
readout bus of the neighbouring front-end receiver passes through it with exactly two register stages.
The block is one flat IHP SG13G2 macro on a 140 MHz compute clock and a 40 MHz configuration clock, with
six SRAM macros (four RM_IHPSG13_2P_256x32 pairing memories and two RM_IHPSG13_1P_256x48 road tables).

![Routed block](doc/layout_routed.png)

The routed block of run10 after its ECO round, the layout that sign-off judged (drawn by
flow/routed_picture.py, as `make doc-routed-picture` does, from the GDS of the ECO round): Metal2 blue,
Metal3 green, Metal4 orange, Metal5 purple, the TopMetal1 supply straps in pale yellow, the six memories
in grey. The pairing memories fill the upper two macro rows and the road tables the lowest, with the
lanes in the north band, the searches in the memory channel between the first two rows, and the arm
match, kick unit and decision table in the south band. Metal5 crosses the memory rows and carries the
memory channel, and the central corridor between the memory pairs carries most of the Metal4.

## Targets and results

The block is signed off. run10, one `make signoff SIGNOFF_FLAGS=--record THREADS=12` from a clean checkout
of commit 36583b4, built the block from synthesis through the ECO round to GDS, wrote the hand-off bundle
and ran the whole sign-off, which ends with SIGNOFF PASS. `signoff run --release` on the same build ends
with SIGNOFF PASS as well (30 checks passed, the figures of runs/signoff.csv among them). Its DRC leaves
out the kit's extra rules for a block of this size, which the whole run ran clean. The figures below come
from run10 (runs/full_06.rst). Its stage results, its layout and its bundle equal those of run8
(runs/full_05.rst), the layout signed before it. Figures that rest on the kit's SRAM Liberty views are as
good as those views.

| Target | Required | Measured | Status |
|---|---|---|---|
| Setup, functional mode | 7.142 ns at the slow corner, 5% derates, 0.2 ns uncertainty | sign-off: +0.178 ns slow, +2.327 ns typical, +2.859 ns fast; the ECO round's own extraction +0.038 ns (global route -0.190 ns, finished block -0.493 ns before the round) | met |
| Hold | slow, typical and fast corners, 0.05 ns uncertainty | sign-off: +0.100 ns fast, +0.176 ns typical, +0.282 ns slow | met |
| Shift mode | 50 ns | sign-off: setup +0.316 ns slow, hold +0.100 ns fast | met |
| Decision-table loop | one cycle, no exception | +0.064 ns worst (same-slot bypass from an update select), best-candidate compare +0.092 ns, region count +0.314 ns, close read +1.418 ns, slow corner extracted (bundle's loop report); no exception in either mode | met |
| Throughput | 4 hits per cycle in, 1 candidate per cycle into the decision table | 4.000 hits per cycle on mixed slot lengths (bench run `workload`); `hit_ready` high through the alternating 101- and 11-word case | met on RTL |
| Pass-through latency | exactly two stages | two `clk` edges, checked in every bench run | met on RTL |
| Standard cells (estimate) | about 31,000; ceiling 130,000 | 67,787 logic cells at `WINDOW_DEPTH` 6 | under the ceiling, far above the estimate |
| Die area | at most 3,400,000 um2 | 3,392,028 um2, 2,096.64 x 1,617.84 um | met |
| Utilization and outline | 52% entering placement, 1.3:1 | 51.9% entering placement, core 2,081.28 x 1,602.72 um, 59.0% routed | met |
| Static IR drop | 3% per rail | 0.13% (1.55 mV) on VDD and 0.11% (1.28 mV) on VSS, fed at the assumed TopMetal2 crossings | met |
| Electrical limits | slew, capacitance and fanout of the Liberty views and the SDC | no pin over (sign-off electrical, 19 of 19 items) | met |
| Clock tree | clock-pin slew at most 150 ps at typical | at most 110 ps at the register clock pins after the ECO round's three clock-pin buffers (sign-off clocks, 16 of 16 items) | met |
| Routing, antennas | clean | sign-off routing and antenna checks pass; the ECO round's router reports no violation and no antenna net | met |
| Equivalence, crossings, gate simulation, structure, coverage, mutants, constraints | pass | pass; coverage 100% lines and 99.5% branches; mutants 30 of 30 in the full draw and 18 of 20 in the control draw | met |
| LVS | clean | clean (sign-off lvs, 11 of 11 items) | met |
| DRC | clean, the kit's deck with its extra rules | clean: the kit's main deck and the six decks of its extra rules, no marker; sign-off notes that density was not checked | met |
| Density | no target; the kit's density rules | the kit's density deck on its own: every layer under its minimum (Activ 34.05%, Metal1 27.34%, Metal2 to Metal5 11.27 to 16.67%), since the block has no fill | open, left to the chip's fill |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (run10, commit 36583b4, one whole `make signoff`) | met |

The cell count is far above the 31,000-cell estimate even at `WINDOW_DEPTH` 6, the end of its allowed
range nearest the estimate. The kick unit alone holds about 12,000 cells (five 16-bit multipliers and a
radix-4 divider), the four lanes about 16,000, and synthesis for delay adds about 30% over the default
map. The planned size is corrected to 65,000 logic cells, and the map point buffers of DR-16 add about
3,000 more.

Throughput holds on slots of unequal length since each map lane has a buffer of ten points ahead of its
memory write (design-review finding DR-16). The specification's Throughput section states the exact
condition and a simpler sufficient one (for alternating 101- and 11-word slots, any traffic with at most
10 queued points in each long slot, and up to 24 for typical tracks), and the model's `rate_check`
computes it. The bench's `workload` run draws slot lengths at random between 11 and 101 words, with short
slots after long ones, and reads 4.000 hits per cycle. Its `backpressure` run sends the review's
alternating 101- and 11-word slots at full rate on all four lanes and checks that every `hit_ready` stays
high, then a case beyond the condition that must stall through `hit_ready` and lose no word. On the RTL
before the buffer the workload read 3.978 and the alternating case held the map lanes' `hit_ready` low in
200 of 1,334 cycles.

## Closed and open

Release 1.0 is the layout of run10, built from commit 36583b4. Later commits change only documents and run
records. doc/release_notes.rst names the release, its bundle and its known limits.

Closed: SIGNOFF PASS on run10, one whole `make signoff` from a clean checkout of commit 36583b4, with the
throughput of DR-16 on slots of unequal length (4.000 hits per cycle on the mixed workload), setup and hold
at every corner in both modes, the electrical limits, the clock tree, IR drop, DRC, LVS, the loop evidence,
and the hand-off bundle. `make handoff-compare` rebuilt run10's views in fresh sessions and found all 28
files equal to the manifest (runs/handoff_compare_run10.txt, runs/handoff_manifest_run10.csv).

Open or weak:

- The block has filler cells but no metal or active fill. Sign-off's DRC does not check density, and the
  kit's density deck, run on its own on run10's GDS, finds every layer from Activ to TopMetal2 under its
  minimum (runs/full_06.rst). The chip's fill must cover the block, and the coupling it adds is not in
  the bundle's SPEF.
- Two mutants of the control draw survive every bench run: `started` held at 1 in the map lane's ready
  term, and the point builder's kept coordinates written on every cycle. No item reaches the map lane
  before its start flag rises, and a kept coordinate written out of turn reaches only the pairing
  memory's write pins while the memory is not written, so neither can change an output as far as that
  analysis goes; neither is proved.
- Sign-off's comparison of the synthesised netlist with the RTL proves 10,841 of 10,913 registers' next
  states. The other 72, products of constant multiplications in the road searches (68) and the point
  builders (4), rest on 64 random runs of 20,000 cycles, not on a proof. The final netlist is proved equal
  to the synthesised one.
- The cell count (67,787) is more than twice the 31,000-cell estimate at `WINDOW_DEPTH` 6, the end of its
  range nearest the estimate.
- DR-17 (two tracks in one slot can lose a true point) remains a known limit of release 1.0.
- The hand-off LEF carries no antenna figures.

## Loop evidence

| Evidence | Where | What it compares |
|---|---|---|
| directed decision-table test | `make unit`, case `decision_table_loop` | 16 back-to-back candidates for one slot, then alternating slots, against the model's table on every cycle |
| one-cycle slot update | the same case | each candidate's update is visible in the slot entry at the next edge |
| two-cycle pass-through | every top-level bench run | `readout_out` equals `readout_in` of exactly two `clk` edges earlier, every cycle |
| routed loop timing | `make handoff`, `timing/decision_loop_slow.rpt`; excerpt runs/decision_loop_run10.txt | slack of the best-candidate compare, region count, same-slot bypass and close read at the slow corner, extracted, with the slot entries, update selects and candidate registers as startpoints |
| no exception on the loop | `make handoff`, `timing/loop_exceptions_*.rpt`, and `check-loop-exceptions-fault` | every exception of both modes against the loop registers; a planted multicycle must fail |

## RTL freeze

The RTL is frozen at commit 7f668c4. It differs from the earlier freeze (be65e35, run4 and run5) by the
map point buffers of DR-16. From there on every RTL change names its reason in its commit message: a
sign-off report, a design-review finding or a failing test. No RTL has changed since.

## Building and testing

The test command, which CI runs through `.ci/run` (12 minutes from a clean clone of commit 36583b4 with
an empty HOME, at low priority beside a sign-off run):

    make ci

It runs the model's unit tests and the hand-off comparison's own test, the unit benches (the
decision-table loop case among them), the four-state simulation, `signoff run signoff/straw_trigger.toml --only
lock,design,bench,coverage,mutants`, the flow from synthesis through detailed placement, the floorplan
check with its planted faults, `signoff run --early` on the placed database, and the scan-shift
simulation of the stitched block.

`make signoff` rebuilds the block from a clean checkout through every stage (synthesis, floorplan, pins, scan
swap, grid, placement, setup repair, scan stitch, clock tree, global route, detailed route, filler cells and
extraction, the ECO round, GDS), writes the hand-off bundle, renews the supply feed points, and runs the
scan-shift simulation, the four-state simulation and the whole sign-off. In run10, on 12 threads, the stages
up to the finished and extracted block took 63 minutes, 41 of them in the detailed route (63 in run7), the ECO
round with its GDS 24 minutes, the hand-off bundle and the simulations 10 minutes, and the sign-off 43
minutes, most of it in the kit's DRC deck with its extra rules (2 hours 19 minutes in all).
`SIGNOFF_FLAGS=--record` renews runs/signoff.csv.

The ECO round (flow/eco.tcl) works on the routed and extracted block. It gives register clock pins over
the slew bound a buffer beside them, resizes the drivers of nets within 10% of a slew or capacitance
limit (or buffers a load pin whose driver has no stronger size), resizes cells on failing setup paths,
buffers long nets of failing paths, repairs hold, and reroutes only the nets it touched, then extracts
again. Every electrical repair keeps the routed wire where the timer sees it, so the round's own
extraction and the sign-off agree.

`make handoff` writes the bundle for the chip integrator into `build/handoff/` from the ECO round's
layout: GDS, LEF with the supply pins on TopMetal1, the final netlist, the SDC of both modes with nothing
sourced, Liberty and SPEF at the slow, typical and fast corners (each Liberty view written in a session
with its corner alone), extracted timing reports at each corner, the decision-table loop report, the
loop-exception check of both modes, the pin order of every edge with `readout_out[i]` checked level with
`readout_in[i]`, and a manifest with the size, SHA-256, run and commit of every file. The loop-exception
and pin-order checks are each run once on a planted fault, which they must fail, before the manifest is
written. `make handoff-compare` rebuilds the views in fresh sessions into a folder of their own and
compares every file with the manifest. doc/integration.rst describes the bundle and how the chip uses it,
and doc/release_notes.rst names the release.

Tools used: the installed `signoff` command (the project's sign-off), OpenROAD, Yosys with `read_slang`,
Verilator 5, Icarus Verilog 13, KLayout, Python 3 with pytest, and the IHP SG13G2 PDK in `$PDK_ROOT`.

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
