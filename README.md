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

## Targets and results

The design is not signed off. The routed figures come from run ``run2`` at commit 41aa9e2 (runs/full_01.rst),
judged by `signoff run` in six groups on its final database and GDS. Placement figures come from run
``resize_02`` (commit dd4f969), the throughput figure from the top-level bench at the current commit.
Figures that rest on the kit's SRAM Liberty views are as good as those views; placement-stage timing is an
estimate.

| Target | Required | Measured | Status |
|---|---|---|---|
| Setup, functional mode | 7.142 ns at the slow corner, 5% derates, 0.2 ns uncertainty | -2.610 ns on 48 endpoints, extracted (run2); +0.034 ns at placement (resize_02) | open, see signoff/pending |
| Hold | slow, typical and fast corners, 0.05 ns uncertainty | fast +0.025 ns, typical -0.003 ns, slow -0.047 ns (run2) | open |
| Shift mode | 50 ns | setup +0.019 ns at the slow corner, hold as in the functional mode (run2) | open (hold) |
| Decision-table loop | one cycle, no exception | +0.574 ns at the slow corner, extracted (run2, runs/decision_loop_run2.txt) | met |
| Throughput | 4 hits per cycle in, 1 candidate per cycle into the decision table | 4.000 hits per cycle (bench run `workload`) | met on RTL and on the final netlist |
| Pass-through latency | exactly two stages | two `clk` edges, checked in every bench run | met |
| Standard cells (estimate) | about 31,000 | 63,284 logic cells at `WINDOW_DEPTH` 6 (run2) | far above the estimate, see below |
| Utilization | 52% entering placement, scan flops counted | 52.0% entering placement, 58.6% routed | met |
| Outline | rectangle, 1.3:1 | 2,034.24 x 1,564.92 um core, 2,049.60 x 1,580.04 um die | met |
| Static IR drop | 3% per rail | 0.12% (1.45 mV) at 110 mW, fed only at the assumed TopMetal2 crossings (run2) | met |
| Routing, antennas, grid, macros, placement | clean | clean (run2) | met |
| Equivalence, structure, crossings, gate simulation, coverage, mutants | pass | pass (run2; coverage and mutants also in CI) | met |
| RTL against final netlist | pass | 44 registers reported (register naming, see signoff/pending) | open |
| LVS | clean | clean (run2) | met |
| DRC | clean | not finished: the kit's deck with its extra rules was still running after 40 minutes (run2) | open |
| Sign-off | SIGNOFF PASS | open items in signoff/pending | open |

The cell count is far above the 31,000-cell estimate even at `WINDOW_DEPTH` 6, the end of its allowed
range nearest the estimate. The kick unit alone holds about 12,000 cells (five 16-bit multipliers and a
radix-4 divider), the four lanes about 16,000, and synthesis for delay adds about 30% over the default
map (50,239 cells at depth 8 with the default map). The outline follows from the synthesized area.

Open design-review findings DR-16 (unequal slot lengths throttle a map lane) and DR-17 (two tracks in one
slot lose a true point) are listed in doc/design_review.rst and the specification's known limits.

## Building and testing

The test command, which CI runs through `.ci/run` (24 minutes from a clean clone on 8 threads):

    make ci

It runs the model's unit tests, the unit benches, the four-state simulation, `signoff run
signoff/straw_trigger.toml --only lock,design,bench,coverage,mutants`, the flow from synthesis through
detailed placement, the floorplan check with its planted faults, `signoff run --early` on the placed
database, and the scan-shift simulation of the stitched block.

`make signoff` rebuilds the block from a clean checkout through every stage (synthesis, floorplan, pins,
scan swap, grid, placement, setup repair, scan stitch, clock tree, global route, detailed route, fill and
extraction, GDS), writes the hand-off views (`make handoff`: GDS, LEF, Liberty and SPEF at three corners,
netlist, SDC of both modes, pin lists of every edge), and runs the sign-off and the project's own checks.
It takes about four hours on 6 threads, most of it in detailed routing.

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
| doc/ | specification, interface, design review |
| runs/ | run table and run records |
