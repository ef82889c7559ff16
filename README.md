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

Placement figures come from run ``resize_02`` at commit dd4f969, the bench figure from the top-level bench
at the current commit, and the routed figures from runs ``run2`` (commit 41aa9e2) and ``run3`` (commit
1a230de) in runs/full_01.rst. The design is not signed off.

| Target | Required | Measured | Status |
|---|---|---|---|
| Compute clock, setup | 7.142 ns at the slow corner, 5% derates, 0.2 ns uncertainty | placed and repaired: WNS +0.034 ns; after the tree -0.118 ns and at global route -0.218 ns (run3) | open: routed, extracted timing not yet judged by sign-off |
| Hold | slow and fast corners, 0.05 ns uncertainty | after the tree and at global route: +0.048 ns at the fast corner (run3) | open: not yet judged after extraction |
| Throughput | 4 hits per cycle in, 1 candidate per cycle into the decision table | 4.000 hits per cycle (bench run `workload`) | met on RTL |
| Pass-through latency | exactly two stages | two `clk` edges, checked in every bench run | met on RTL |
| Standard cells (estimate) | about 31,000 | 63,643 without buffers and ties at `WINDOW_DEPTH` 6 | far above the estimate, see below |
| Utilization entering placement | 52%, scan flops counted | 52.0% (58.4% after the tree and repair) | met |
| Outline | rectangle, 1.3:1 | 2,036.16 x 1,564.92 um core | met |
| Static IR drop | 3% per rail | not yet run | open |
| Sign-off | SIGNOFF PASS | lock, design, bench, coverage, mutants, size, gatesim on the synthesized netlist, crossings and structure on the tree database, and the early constraint check pass | open |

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
