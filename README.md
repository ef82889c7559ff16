# straw_trigger

`straw_trigger` is the Level-0 track trigger of the straw spectrometer in a fixed-target kaon experiment.
It takes one hit word per cycle from each of the four straw chambers, forms space points, pairs them into
track arms upstream and downstream of the magnet, computes momentum and missing mass squared against the
nominal beam, and sends one 32-bit trigger primitive per event slot to the trigger merger. A 130-bit
readout bus of the neighbouring front-end receiver passes through it with exactly two register stages.
The block is one flat IHP SG13G2 macro on a 140 MHz compute clock and a 40 MHz configuration clock, with
six SRAM macros (four RM_IHPSG13_2P_256x32 pairing memories and two RM_IHPSG13_1P_256x48 road tables).

![Placed block](doc/layout.png)

The picture shows the placed block (written by `make doc-picture`): the pairing memories in the upper two
macro rows, the road tables in the lowest row, the lanes in the north band, the searches and the memory
channel between the first two rows, and the arm match, kick unit and decision table in the south band.

![Routed block](doc/layout_routed.png)

The routed block of run6 after its ECO round (drawn by flow/routed_picture.py, as `make doc-routed-picture`
does, from the round's GDS): Metal2 blue, Metal3 green, Metal4 orange, Metal5 purple, the TopMetal1 supply
straps in pale yellow, the six memories in grey. Metal5 crosses the memory rows and carries the memory
channel, and the central corridor between the memory pairs carries most of the Metal4.

## Targets and results

The design is not signed off. The current RTL and flow were built whole as `run6` (commit 6ee80e5, moved to
599f963 before its ECO round, runs/full_04.rst), whose sign-off had not ended when this table was written.
Rows marked run6 come from its ECO round's own extraction; the sign-off rows are still those of
`run5` (commit d30d5fa, the previous RTL without the map buffers, runs/full_03.rst), and DRC is run4's.
Figures that rest on the kit's SRAM Liberty views are as good as those views.

| Target | Required | Measured | Status |
|---|---|---|---|
| Setup, functional mode | 7.142 ns at the slow corner, 5% derates, 0.2 ns uncertainty | run6 after its ECO round: -0.003 ns on 2 endpoints (-0.493 ns before it, global route -0.190 ns); run5 sign-off: +0.110 ns slow, +2.079 ns typical, +2.706 ns fast | open until run6's sign-off |
| Hold | slow, typical and fast corners, 0.05 ns uncertainty | run6 after its ECO round: +0.083 ns fast, +0.248 ns slow; run5 sign-off: fast +0.099 ns, typical +0.199 ns, slow +0.310 ns | met in run5 |
| Shift mode | 50 ns | setup +0.507 ns at the slow corner (run5) | met in run5 |
| Decision-table loop | one cycle, no exception | inside the functional setup figure; the loop-exception check passes (run5 bundle) | met in run5 |
| Throughput | 4 hits per cycle in, 1 candidate per cycle into the decision table | 4.000 hits per cycle on mixed slot lengths (bench run `workload`); `hit_ready` high through the alternating 101- and 11-word case | met on RTL |
| Pass-through latency | exactly two stages | two `clk` edges, checked in every bench run | met on RTL |
| Standard cells (estimate) | about 31,000; ceiling 130,000 | 67,787 logic cells at `WINDOW_DEPTH` 6 (run6) | under the ceiling, far above the estimate |
| Die area | at most 3,400,000 um2 | 3,392,036 um2, 2,096.64 x 1,617.84 um (run6) | met |
| Utilization and outline | 52% entering placement, 1.3:1 | 51.9% entering placement, core 2,081.28 x 1,602.72 um, 59.0% routed (run6) | met |
| Static IR drop | 3% per rail | 0.12% (1.49 mV) fed at the assumed TopMetal2 crossings (run5) | met in run5 |
| Electrical limits | slew and capacitance of the Liberty views | run6 after its ECO round: 1 slew pin (0.62 ns against 0.60 ns on a queue memory's data input), no capacitance pin; run5 sign-off: 13 slew and 13 capacitance pins | open, see signoff/pending |
| Routing, antennas | clean | 0 violations and 0 antenna nets (run6 after its ECO round) | met |
| Equivalence, crossings, gate simulation, structure, coverage, mutants, constraints | pass | pass (run5); coverage 100% lines and 99.5% branches, mutants 30 of 30 on the current RTL | met in run5 |
| LVS | clean | clean (run5) | met in run5 |
| DRC | clean | clean, the kit's main and extra rules (run4) | met in run4 |
| Sign-off | SIGNOFF PASS | run5: every check but drc passed except electrical; run6: not yet judged | open |

The cell count is far above the 31,000-cell estimate even at `WINDOW_DEPTH` 6, the end of its allowed
range nearest the estimate. The kick unit alone holds about 12,000 cells (five 16-bit multipliers and a
radix-4 divider), the four lanes about 16,000, and synthesis for delay adds about 30% over the default
map. The planned size is corrected to 65,000 logic cells, and the map point buffers of DR-16 add about
3,000 more.

Throughput holds on slots of unequal length since each map lane has a buffer of ten points ahead of
its memory write (design-review finding DR-16). The specification's Throughput section states the exact
condition and a simpler sufficient one (for alternating 101- and 11-word slots, any traffic with at most
10 queued points in each long slot, and up to 24 for typical tracks), and the model's `rate_check`
computes it. The bench's `workload` run draws slot lengths at random between 11 and 101 words, with short
slots after long ones, and reads 4.000 hits per cycle. Its `backpressure` run sends the review's
alternating 101- and 11-word slots at full rate on all four lanes and checks that every `hit_ready` stays
high, then a case beyond the condition that must stall through `hit_ready` and lose no word. On the RTL
before the buffer the workload read 3.978 and the alternating case held the map lanes' `hit_ready` low
in 200 of 1,334 cycles. DR-17 (two tracks in one slot can lose a true point) remains a known limit of
release 1.0.

## Loop evidence

| Evidence | Where | What it compares |
|---|---|---|
| directed decision-table test | `make unit`, case `decision_table_loop` | 16 back-to-back candidates for one slot, then alternating slots, against the model's table on every cycle |
| one-cycle slot update | the same case | each candidate's update is visible in the slot entry at the next edge |
| two-cycle pass-through | every top-level bench run | `readout_out` equals `readout_in` of exactly two `clk` edges earlier, every cycle |
| routed loop timing | `make handoff`, `timing/decision_loop_slow.rpt`; excerpt runs/decision_loop_run6.txt | slack of the best-candidate compare, region count, same-slot bypass and close read at the slow corner, extracted |
| no exception on the loop | `make handoff`, `timing/loop_exceptions_*.rpt`, and `check-loop-exceptions-fault` | every exception of both modes against the loop registers; a planted multicycle must fail |

## RTL freeze

The RTL is frozen at commit 7f668c4, the source of run6. It differs from the earlier freeze (be65e35, run4
and run5) by the map point buffers of DR-16. From there on every RTL change names its reason in its
commit message: a sign-off report, a design-review finding or a failing test.

## Building and testing

The test command, which CI runs through `.ci/run` (about 24 minutes from a clean clone, 29 minutes at a
lower priority beside a layout run, commit 599f963):

    make ci

It runs the model's unit tests, the unit benches (the decision-table loop case among them), the
four-state simulation, `signoff run signoff/straw_trigger.toml --only lock,design,bench,coverage,mutants`,
the flow from synthesis through detailed placement, the floorplan check with its planted faults, `signoff
run --early` on the placed database, and the scan-shift simulation of the stitched block.

`make signoff` rebuilds the block from a clean checkout through every stage (synthesis, floorplan, pins,
scan swap, grid, placement, setup repair, scan stitch, clock tree, global route, detailed route, fill and
extraction, the ECO round, GDS), writes the hand-off bundle, renews the supply feed points, and runs the
scan-shift simulation, the four-state simulation and the whole sign-off. In run6, on 10 threads, the
stages up to the finished and extracted block took 2 hours 51 minutes, 2 hours 6 minutes of them in the
detailed route, and the ECO round about one more hour. The sign-off takes about two more hours, most of
them in the kit's DRC deck with its extra rules. `SIGNOFF_FLAGS=--record` renews runs/signoff.csv.

`make handoff` writes the bundle for the chip integrator into `build/handoff/` from the ECO round's
layout: GDS, LEF with the supply pins on TopMetal1, the final netlist, the SDC of both modes with nothing
sourced, Liberty and SPEF at the slow, typical and fast corners (each Liberty view written in a session
with its corner alone), extracted timing reports at each corner, the decision-table loop report, the
loop-exception check of both modes, the pin order of every edge with `readout_out[i]` checked level with
`readout_in[i]`, and a manifest with the size, SHA-256, run and commit of every file. The loop-exception
and pin-order checks are each run once on a planted fault, which they must fail, before the manifest is
written. doc/integration.rst describes the bundle and how the chip uses it, and doc/release_notes.rst
names the release.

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
