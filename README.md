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

The routed block of run5 (drawn by flow/routed_picture.py, as `make doc-routed-picture` does, from the ECO round's GDS): Metal2 blue, Metal3 green,
Metal4 orange, Metal5 purple, the TopMetal1 supply straps in pale yellow, the six memories in grey. The
memory channel and the central corridor between the memory pairs carry most of the Metal4 and Metal5.

## Targets and results

The design is not signed off: the electrical limits are still missed on 13 pins. The routed figures come
from two whole `make signoff` runs from clean checkouts. ``run5`` (commit d30d5fa, runs/full_03.rst) has
the flow as it stands, with the ECO round after the finish; its sign-off was still in the DRC deck when
this table was written, so its DRC line and the recorded figures are run4's. ``run4`` (commit
be65e35, runs/full_02.rst) ended before the ECO round joined the chain and ran the whole sign-off,
DRC included. Both runs have the same RTL. The throughput figure comes from the top-level bench at the
current commit. Figures that rest on the kit's SRAM Liberty views are as good as those views.

| Target | Required | Measured | Status |
|---|---|---|---|
| Setup, functional mode | 7.142 ns at the slow corner, 5% derates, 0.2 ns uncertainty | +0.110 ns at the slow corner, extracted, typical +2.079 ns, fast +2.706 ns (run5); -1.034 ns without the ECO round (run4) | met |
| Hold | slow, typical and fast corners, 0.05 ns uncertainty | fast +0.099 ns, typical +0.199 ns, slow +0.310 ns (run5) | met |
| Shift mode | 50 ns | setup +0.507 ns at the slow corner, hold as in the functional mode (run5) | met |
| Decision-table loop | one cycle, no exception | inside the functional setup figure (run5), no multicycle or false path on it | met |
| Throughput | 4 hits per cycle in, 1 candidate per cycle into the decision table | 4.000 hits per cycle (bench run `workload`) | met on RTL and on the final netlist |
| Pass-through latency | exactly two stages | two `clk` edges, checked in every bench run | met |
| Standard cells (estimate) | about 31,000 | 64,749 logic cells at `WINDOW_DEPTH` 6 | far above the estimate, see below |
| Utilization | 52% entering placement, scan flops counted | 52.0% entering placement, 59.2% routed | met |
| Outline | rectangle, 1.3:1 | 2,045.76 x 1,572.48 um core, 2,061.12 x 1,587.60 um die | met |
| Static IR drop | 3% per rail | 0.12% (1.49 mV) fed only at the assumed TopMetal2 crossings (run5); 113.6 mW (run4) | met |
| Routing, antennas, grid, macros, placement | clean | clean (run5) | met |
| Electrical limits | slew and capacitance of the Liberty views | slew up to 2.598 ns against 2.507 ns on 13 pins, capacitance up to 408.1 fF against 300 fF on 13 pins (run5) | open, see signoff/pending |
| Netlist structure | no undriven pin, no fighting drivers | clean (run5) | met |
| Equivalence, crossings, gate simulation, coverage, mutants, RTL against final netlist, constraints | pass | pass (run5) | met |
| LVS | clean | clean (run5, and run4) | met |
| DRC | clean | clean, the kit's main and extra rules (109 minutes, run4); the memories are the kit's black boxes | met on run4 |
| Sign-off | SIGNOFF PASS | run5: every check but drc has ended, and all pass except electrical, which is on the pending list; run4: SIGNOFF FAIL | open |

The cell count is far above the 31,000-cell estimate even at `WINDOW_DEPTH` 6, the end of its allowed
range nearest the estimate. The kick unit alone holds about 12,000 cells (five 16-bit multipliers and a
radix-4 divider), the four lanes about 16,000, and synthesis for delay adds about 30% over the default
map (50,239 cells at depth 8 with the default map). The outline follows from the synthesized area.

The ECO round closed setup. In run4, without it, the worst path ran inside the upstream search, whose
logic the placer splits across the pairing-memory row, so that two of its nets ran about 900 um around
the memories (-1.034 ns). In run5 the round resized 29 cells and put a strong buffer beside the driver of
nine such nets; the worst path is now the downstream map's valid-bit read (+0.110 ns). The electrical
misses are long nets driven by flops and small gates, which routing made longer than global routing
had them.

Open design-review findings DR-16 (unequal slot lengths throttle a map lane) and DR-17 (two tracks in one
slot lose a true point) are listed in doc/design_review.rst and the specification's known limits.

## RTL freeze

The RTL is frozen at commit be65e35, the source of run4 and run5. From there on every RTL change names its reason
in its commit message: a sign-off report, a design-review finding or a failing test.

## Building and testing

The test command, which CI runs through `.ci/run` (17 minutes from a clean clone of commit be65e35):

    make ci

It runs the model's unit tests, the unit benches, the four-state simulation, `signoff run
signoff/straw_trigger.toml --only lock,design,bench,coverage,mutants`, the flow from synthesis through
detailed placement, the floorplan check with its planted faults, `signoff run --early` on the placed
database, and the scan-shift simulation of the stitched block.

`make signoff` rebuilds the block from a clean checkout through every stage (synthesis, floorplan, pins,
scan swap, grid, placement, setup repair, scan stitch, clock tree, global route, detailed route, fill and
extraction, the ECO round, GDS), writes the hand-off views (`make handoff`: GDS, LEF, Liberty and SPEF at
three corners, netlist, SDC of both modes, pin lists of every edge), renews the supply feed points, and
runs the scan-shift simulation, the four-state simulation and the whole sign-off. Without the ECO round
it took 1 hour 45 minutes to the GDS on 10 threads (run4). With it, on the default 8 threads at a lower
priority beside other runs, it took 3 hours 42 minutes (run5), 55 minutes of them in the ECO round. The
sign-off takes about two more hours, most of them in the kit's DRC deck with its extra rules.
`SIGNOFF_FLAGS=--record` renews runs/signoff.csv.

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
