Whole run of release 1.3
========================

run17 is one ``make signoff SIGNOFF_FLAGS=--record THREADS=12`` in a clean clone of commit c02e086, with the
locked copy beside it and nothing copied in, on the replacement machine (Debian 13.6, OpenROAD 26Q2, Yosys
0.69, 15 cores). It lays out the register port of eacb7c4 (a held request whose acknowledge was taken is
not served again after ``cfg_rst_n``, and the registers behind the port take its reset through a ``clk``
synchroniser) with the ECO round that repairs the slow corner under the chip's fill. After the finish
stage the run was stopped during the extraction under fill of the finished layout and continued in the
same folder at 7bf214b, which adds the pass after the round's routing (flow/eco_late.tcl); 7bf214b changes
only flow/eco.mk, flow/eco.tcl and the two new ECO scripts, so every stage before the ECO round has the same
inputs at both commits, and make's input hashes kept them. Release 1.3 is 7bf214b.

Trial on run16's layout
-----------------------

Before the run, the fill-aware round was tried on run16's finished layout (release 1.2, run16's folder,
``make eco`` with the new flow/eco.tcl and flow/eco.mk). The finished layout under its own keep-out fill
read -0.451 ns (TNS -0.831 ns) at the slow corner against -0.359 ns without fill; the round's setup repair
resized 14 cells to +0.070 ns on that extraction, and after routing the round read +0.126 ns of setup and
+0.097 ns of hold without fill. The signed layout's timing under the kit's fill with the keep-out, the
bundle's measure, went from -0.186 ns (run16) to +0.072 ns, and without the keep-out from -0.738 to
-0.178 ns; ``u_search_down.second_point[31]`` to ``hit`` was no longer the worst path. The same trial
left one capacitance violation after the round: ``road_write_data[19]``, a 1 mm net from a scan flop that
no repair touched, was rerouted around the changed nets and went from 0.246 to 0.292 pF of wire, 0.31 pF
at the pin against the flop's 0.30 pF. flow/eco_late.tcl, run on a copy of that round's database, resized
the flop to ``sg13g2_sdfrbpq_2``, rerouted its six nets and left no slew or capacitance violation, setup
+0.126 ns. Both changes went into run17 as the commits above.

Stages
------

The run started at 01:32 and ended at 04:27 (2 hours 54 minutes). A clean clone of b44a8b2 (7bf214b with the
register bench added to ``make unit``) ran ``.ci/run`` with an empty HOME beside it from 03:28 to 03:49
(passed, 21 minutes), and ``make handoff-compare`` on six threads ran beside the sign-off.

=====================================  ==========  ==================================================
Stage                                  ended at    figures
=====================================  ==========  ==================================================
synthesis                              01:33       68,783 logic cells
floorplan, placement, setup repair     01:38       -0.172 ns, TNS -0.605 ns
clock tree                             01:40       setup -0.320 ns, hold +0.095 ns (estimate),
                                                   440 hold buffers
global route                           01:47       setup -0.255 ns, TNS -0.570 ns, hold +0.100 ns,
                                                   no overflow, 43 hold buffers
detailed route, 2 antenna rounds       02:10       no violation
finish, extraction                     02:12       setup -0.403 ns, TNS -0.718 ns, hold +0.059 ns
finished layout under fill             02:34       keep-out of 3,267 nets, setup -0.453 ns, TNS -1.337 ns
                                                   (slow corner under that fill)
ECO round                              02:47       setup +0.114 ns, hold +0.100 ns, 32 cells added,
                                                   32 resized, 875 nets rerouted, one antenna round
pass after the round's routing         02:49       no slew or capacitance violation, nothing changed
fill keep-out, signed GDS              03:00       3,094 nets marked, 19.51% of the die
hand-off, fill of the signed layout    03:29       30 files, worst setup under fill +0.067 ns
sign-off                               04:27       SIGNOFF PASS, 29 checks passed
=====================================  ==========  ==================================================

The finished block's worst path runs from ``u_search_down.u_map.ram_write_address[1]`` to
``u_search_down.u_map.overwrite_seen`` (-0.403 ns). Under the finished layout's own keep-out fill the
round's setup repair resized 10 cells to +0.068 ns on that extraction, with 22 drivers resized and 3 pin
buffers for slew and capacitance; 29 hold buffers followed.

Sign-off
--------

The run's last line is ``SIGNOFF PASS straw_trigger: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record`` (record: the figures were written to runs/signoff.csv, not compared). The sign-off ran
from 03:33 to 04:27. The lock check passed (3 of 3 items), and the goals check passed both items with the
die at 3,395,724 um2. Setup +0.238 ns slow, +2.454 ns typical, +2.911 ns fast; hold +0.114 ns fast,
+0.190 ns typical, +0.330 ns slow; shift mode setup +0.439 ns and hold +0.114 ns; power 105.9 mW with
23.9 mW in the clock tree; IR drop 0.12% (1.48 mV); clock-pin slew at most 76 ps; mean clock insertion
1.407 ns and 0.364 ns between the registers' mid arrivals at the slow corner; 68,692 logic cells by
sign-off's count. DRC with the extra rules passed 3 of 3 items in 3,203 s, density not checked; LVS 11 of
11 items. The crossings check passed 8 of 8 items with the register port's reset synchroniser
(``u_cfg_port_reset_sync.stage2`` to ``u_cfg_regs_reset_sync.stage1``) declared. The mutant draws caught 29
of 30 over all modules (survivor 28) and 17 of 20 in control logic (survivors 91, 106 and 108), as in run15.
The comparison of the final netlist with the RTL leaves 70 of 34,638 compare points to 20,000 random
cycles.

Sign-off's setup figure rests on its own extraction; the flow's extraction reads +0.114 ns on the same
layout (run15: +0.114 ns at sign-off and +0.014 ns in the flow). The bundle's clock report gives the
registers' clock arrival from 1.159 to 1.700 ns at the slow corner, a spread of 0.541 ns, within the
target of 0.55 ns, which release 1.2 missed at 0.670 ns with the same tree design.

Timing under fill
-----------------

The bundle's ``fill/fill_timing.txt`` (runs/fill_timing_run17.txt) times the signed layout with the kit's
fill at its closest spacing, taken as ground, with the keep-out's markers honoured. Worst setup at the slow
corner goes from +0.114 ns to +0.067 ns, on ``u_drift_table.register_index[0]`` to
``drift_read_entry[18]``; the decision-table loop keeps +0.070 ns (same-slot bypass +0.068 ns), and hold
at the fast corner +0.098 ns. Without the keep-out the worst path reads -0.104 ns (a loop path), so the
markers are still needed. Density with the fill: Metal2 28.05% and Metal3 30.10% against 35%, the other
filled layers within their rules.

Bundle
------

``make handoff-compare`` rebuilt the views in fresh sessions, on six threads beside the sign-off (03:52 to
04:01), and found 30 of 30 files equal. Pictures for the README had been drawn in the run's folder just
before, which marked the checkout as changed in the manifest that the comparison rewrites first; they were
put back and the comparison ran once more (04:10, 1.5 minutes, the rebuilt views kept), again 30 of 30
equal (runs/handoff_compare_run17.txt) against a manifest that names 7bf214b alone
(runs/handoff_manifest_run17.csv). runs/decision_loop_run17.txt is the loop excerpt.
``signoff run --release`` on the same build, from 04:29 to 04:44, ended with ``SIGNOFF PASS straw_trigger:
30 passed; not applicable: frozen, rebuilt, levels, faults``; its record check held the run's figures to
runs/signoff.csv (30 of 30 items), and its DRC ran the kit's deck without the extra rules (860 s), as
sign-off does at a release of over 10,000 cells, after the whole run had passed them.
