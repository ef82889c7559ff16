straw_trigger release notes
===========================

Release 1.3
-----------

Release 1.3 mends the register port's handshake around ``cfg_rst_n`` and lays the block out again with an
ECO round that sizes drivers for the chip's fill. The top-level bench and its cases are the locked ones of
release 1.1, and all eleven runs pass.

The release is built by run17, one ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit
c02e086, continued after the finish stage at commit 7bf214b, whose changes to the ECO round are the only
ones between the two (runs/full_12.rst). It ran every stage from synthesis through the ECO round, the fill
keep-out, the hand-off views and the whole sign-off, and ends with SIGNOFF PASS. ``signoff run --release``
on the same build passes as well (30 checks, its record check holding the run's figures to runs/signoff.csv), and ``make handoff-compare`` rebuilt all 30 bundle files equal to the manifest.

Changes
~~~~~~~

* Register port. The port notes, in a flop without reset that samples at the master's edges, that the
  master has seen ``reg_ack`` high for the request that it still holds. A request whose acknowledge was
  taken before ``cfg_rst_n`` is therefore not served again after the release, and the master's next request
  gets its own acknowledge. A completion raises ``reg_ack`` only
  while ``reg_req`` is high. The master holds ``reg_req`` low at one ``cfg_clk`` edge at least after
  power-up, which sets the note.
* Reset of the registers behind the port. The cut registers, the drift table and CONTROL take the port's
  synchronised reset through one more two-flop synchroniser into ``clk``, so they enter and leave reset after
  the port, and an acknowledge that a completion on its way raises at the first ``cfg_clk`` edge after
  ``cfg_rst_n`` falls never answers an access whose registers are already in reset. They are cleared two or
  three ``clk`` edges after ``reg_ack`` is held low (interface, Assertion).
* ECO round under fill. The round times the slow corner on the finished layout extracted under the kit's
  fill at its closest spacing, taken as ground, around a keep-out drawn by the signed layout's own rule, so
  it sizes drivers for the wire that the chip will carry. A pass after its routing repairs a slew or
  capacitance violation of a net that the router lengthened (none in run17).
* The interface's Handshake, Assertion and Reset during a register access, and the specification's Resets
  and Clocks and crossings, state the outcome.

.. list-table:: Results of run17 against release 1.2
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.2 (run15)
     - 1.3 (run17)
   * - logic cells (project's count)
     - 68,672
     - 68,783
   * - die
     - 2,103.36 x 1,614.06 um, 3,394,949 um2
     - 2,103.84 x 1,614.06 um, 3,395,724 um2
   * - setup and hold at sign-off, slow and fast
     - +0.114 ns, +0.102 ns
     - +0.238 ns, +0.114 ns
   * - decision-table loop, slow (bundle)
     - +0.232 ns
     - +0.126 ns
   * - finished block before the ECO round
     - -0.359 ns
     - -0.403 ns
   * - power, typical corner, workload run
     - 105.9 mW
     - 105.9 mW
   * - worst setup under the kit's fill taken as ground, with the keep-out, slow
     - -0.186 ns
     - +0.067 ns
   * - the same without the keep-out
     - -0.738 ns
     - -0.104 ns
   * - DRC with the extra rules, LVS
     - clean, with the markers
     - clean, with the markers

Known limits
~~~~~~~~~~~~

* The limits of release 1.2 stand but the setup under fill and the register spread (0.541 ns on the
  bundle's measure in run17, within its 0.55 ns target, with the tree design unchanged): four hits per cycle
  only within the rate condition, Metal2 and Metal3 density under the keep-out (28.1% and 30.1%), DR-17, control
  mutants 91 and 106 argued but not proved equivalent, mutant 28, compare points left to random simulation,
  the zero-width ``reg_ack`` pulse at the edge where the port's reset takes effect, and the ECO pin buffers
  named in the order of OpenDB's handles.
* The note of a taken acknowledge has no reset. A master that holds ``reg_req`` high from power-up without
  a low edge can find its first request not served until it drops ``reg_req``. The four-state simulation
  starts with ``reg_req`` low, and no bench starts with it high.
* The register bench drops a held request during the reset from the edge at which the master samples its
  acknowledge, and 0 to 7 edges after the release; a master that drops its request between the rise of an
  acknowledge at the first edge after the fall and its sample is not tested.
* The loop's margin at the slow corner is lower than in release 1.2 (+0.126 ns against +0.232 ns without
  fill, +0.068 ns under the fill with the keep-out), on a placement of its own.

Release 1.2
-----------

Release 1.2 mends two faults of the frozen RTL and lays the block out again. The top-level bench and its
cases are the locked ones of release 1.1, and all eleven runs pass.

The release is built by run15, one ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
14d53d0, which ran every stage from synthesis through the ECO round, the fill keep-out, the hand-off views
and the whole sign-off, and ends with SIGNOFF PASS. ``signoff run --release`` on the same build passes
as well, and ``make handoff-compare`` rebuilt all 30 bundle files equal to the manifest
(runs/full_10.rst). run16 built the same release again on a replacement machine, from a clean checkout of
efc7c2c, whose RTL, flow and configuration are 14d53d0's: its figures equal run15's and its sign-off ends
with SIGNOFF PASS (runs/full_11.rst).

Changes
~~~~~~~

* Lead limit. ``lane_lead`` holds ``hit_ready`` of a lane whose next word could take it more than six slots
  past the slowest lane, so the block's own back-pressure no longer moves the links further apart than the
  start-up rule resolves. Before, a data-path reset taken while the lanes were eight or more slots apart
  left every later primitive combining different events.
* Register port. The completion data has no reset, so a read whose completion is already on its way when
  ``cfg_rst_n`` falls is acknowledged with the register's value instead of 0.
* Floorplan. The margin between core and die is one row north and south, so the die stays within
  3,400,000 um2 with the larger netlist at 52% utilization.
* The Throughput section of the specification is corrected to what the block does, and the start-up,
  handshake, latency and arm-match texts give the figures that were missing.
* The outline changed with the core and the margin, and with it the pin and strap positions, which the
  integration notes give.

.. list-table:: Results of run15 against release 1.1.1
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.1.1 (run13)
     - 1.2 (run15)
   * - logic cells (project's count)
     - 67,787
     - 68,672
   * - die
     - 2,096.64 x 1,617.84 um, 3,392,028 um2
     - 2,103.36 x 1,614.06 um, 3,394,949 um2
   * - setup and hold at sign-off, slow and fast
     - +0.173 ns, +0.112 ns
     - +0.114 ns, +0.102 ns
   * - decision-table loop, slow (bundle)
     - +0.366 ns
     - +0.232 ns
   * - finished block before the ECO round
     - -0.594 ns
     - -0.359 ns
   * - power, typical corner, workload run
     - 105.7 mW
     - 105.9 mW
   * - worst setup under the kit's fill taken as ground, with the keep-out, slow
     - +0.014 ns
     - -0.186 ns
   * - DRC with the extra rules, LVS
     - clean, with the markers
     - clean, with the markers

Known limits
~~~~~~~~~~~~

* Four hits per cycle hold only within the rate condition of the specification's Throughput section, which
  misses the requirement of four hits per cycle with no condition. For slots of 101 and 11 words in turn at
  zero skew the condition allows 5 queued points per long slot when the map chamber gives a point in every
  word from the fourth, and runs of 11-word slots allow 2 queued points per slot, or 4 with at most one
  downstream arm per slot. Beyond it the map lane holds through ``hit_ready``, and later the other lanes,
  so the block takes fewer than four hits per cycle (3.987 with 6 queued points per long slot over 60
  slots, 3.861 with 3 queued points and arms per 11-word slot over 400 slots, throughput test on the RTL).
  No word is lost.
* Under the kit's fill at its closest spacing, taken as ground, and with the keep-out honoured, the worst
  setup path at the slow corner reads -0.186 ns (a ``u_search_down`` hit path whose single-strength gates
  drive long nets), where release 1.1.1 kept +0.014 ns. The decision-table loop keeps +0.296 ns. The bound
  is grounded fill at the closest spacing; floating fill at the chip's own spacing costs less, by an
  amount not measured.
* The limits of release 1.1.1 (the register spread, Metal2 and Metal3 density under the keep-out, DR-17,
  control mutants 91 and 106 argued but not proved equivalent, compare points left to random simulation)
  stand. Control mutant 108 (the lead limit turned off) survives the locked bench and is caught by the
  restart bench.

Release 1.1.1
-------------

Release 1.1.1 is release 1.1 with a fill keep-out in its GDS. Release 1.1 measured the block's timing under
the chip's fill and found that the fill, at the kit's closest spacing and taken as ground, takes the worst
setup path at the slow corner to -0.303 ns. This release recovers that margin where it is lost: the signed
GDS carries nofill markers around the wires of the slowest nets and of the decision-table loop, which the
kit's fill scripts leave empty, and the bundle states the margin that the block keeps under that fill. The
RTL (frozen at commit 7f668c4), the top-level bench and its cases, the netlist, the routed database and
every timing view are those of release 1.1, and every bench figure repeats.

The release is built by run13, one ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
f6b6e7d, which ran every stage from synthesis through the ECO round, the keep-out, the hand-off views and
the whole sign-off, and ends with SIGNOFF PASS. Every sign-off figure equals run11's. Of the bundle files
that run11 also wrote, all but the GDS are the same in run13, apart from the title line of the timing
reports and the names of two ECO pin buffers in the netlist and parasitics, which trade names between the
runs (runs/full_08.rst).

Changes
~~~~~~~

* Fill keep-out. The ECO stage streams its database as before and then fills a copy with the kit's fill
  scripts at 0.42 um, extracts it with the fill as ground, and marks every net below 0.25 ns of setup slack
  under that fill and every net of the loop's worst paths: their wires enlarged by 2 um, on their own layer
  and the metal layers above and below, on Metal2 to Metal5 (nofill, datatype 23). 3,951 nets are marked,
  24.3% of the die on at least one layer. The signed GDS is that stream with the markers, and sign-off's
  DRC and LVS judged it.
* Bundle. ``fill/keepout.txt`` describes the keep-out, and ``fill/fill_timing.txt`` gives the signed
  layout's timing under the kit's fill with the markers honoured, beside the same extraction without fill.

.. list-table:: Results of run13 against release 1.1
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.1 (run11)
     - 1.1.1 (run13)
   * - setup and hold at sign-off, slow and fast
     - +0.173 ns, +0.112 ns
     - +0.173 ns, +0.112 ns
   * - worst setup under the kit's fill taken as ground, slow
     - -0.303 ns
     - +0.014 ns
   * - decision-table loop under that fill, slow
     - +0.229 ns
     - +0.341 ns
   * - density of Metal2 and Metal3 over the block with that fill
     - 29.5%, 31.7%
     - 28.0%, 30.0%
   * - DRC with the extra rules, LVS
     - clean
     - clean, with the markers

The figures under fill for release 1.1 come from ``make fill`` (commit fae4bbc) on run11's layout, those of
this release from the bundle of run13. Release 1.1's other figures hold for this release unchanged,
including the two targets of release 1.1 that were missed after three attempts each: the register spread at
the slow corner (0.599 ns on the bundle's measure against 0.55 ns) and the finished block before the ECO
round (-0.594 ns against run10's -0.493 ns).

Known limits
~~~~~~~~~~~~

* The chip's fill must keep to the markers. A chip that removes them, or fills with a tool that ignores
  them, loses the setup margin at the slow corner (-0.303 ns under the bound).
* With the keep-out, the kit's fill brings Metal2 to 28.0% and Metal3 to 30.0% over the block, under their
  35% minimum. The chip team must agree how that area is judged.
* The limits of release 1.1 (DR-17, the control mutants 91 and 106 argued but not proved equivalent, 74
  compare points left to random simulation) stand.

Release 1.1
-----------

Release 1.1 is the 1.0 block with a clock tree designed from the floorplan, antenna figures in the
abstract, and its timing measured under the fill that the chip puts over it. The RTL (frozen at commit
7f668c4), the top-level bench and its cases are those of release 1.0, and every bench figure repeats.

The release is built by run11, one ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
0e8ffaa, which ran every stage from synthesis through the ECO round, the hand-off views and the whole
sign-off, and ends with SIGNOFF PASS. Later commits add the fill measurement (``make fill`` and ``make
fill-keepout``), documents and run records, and leave the stages that build the layout as they are in
0e8ffaa.

Changes
~~~~~~~

* Clock tree. The clock tree stage builds the tree by script from the floorplan's three register bands
  instead of running the tree builder. Every ``clk`` register sits seven stages below the clock pin, a
  clock gate with the buffer beside it counts as two stages, leaf groups are at most 80 um wide, and the
  memories keep their 0.5 ns lead. Each stage writes a table of the arrivals by register group and tree level.
* Antenna figures. Every signal pin of the LEF carries ``ANTENNAGATEAREA``, ``ANTENNADIFFAREA``,
  ``ANTENNAPARTIALMETALAREA`` and ``ANTENNAPARTIALCUTAREA`` from the routed wires, checked against the
  layout before the manifest is written.
* Fill. The block leaves all fill to the chip. ``make fill`` measures the block's timing with the kit's
  fill over it.

.. list-table:: Results of run11 against release 1.0
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0 (run10)
     - 1.1 (run11)
   * - setup, functional mode, slow corner (sign-off)
     - +0.178 ns
     - +0.173 ns (+2.387 ns typical, +2.905 ns fast)
   * - hold, fast corner (sign-off)
     - +0.100 ns
     - +0.112 ns (+0.196 ns typical, +0.325 ns slow)
   * - setup, shift mode, slow corner
     - +0.316 ns
     - +0.498 ns
   * - decision-table loop, slow corner (bundle)
     - +0.064 ns
     - +0.366 ns (same-slot bypass), compare +0.436 ns, count +0.642 ns, close read +1.787 ns
   * - ``clk`` mean insertion, slow, typical, fast
     - 2.217, 1.398, 0.943 ns
     - 1.435, 0.936, 0.651 ns
   * - ``clk`` registers, earliest early to latest late, slow
     - 1.746 to 2.851 ns (1.105 ns)
     - 1.150 to 1.749 ns (0.599 ns)
   * - finished block before the ECO round, setup, slow
     - -0.493 ns
     - -0.594 ns on one endpoint, -0.090 ns on the rest
   * - hold buffers in the final netlist
     - 1,488
     - 614
   * - power, typical corner, workload run
     - 120.2 mW, clock tree 37.6 mW
     - 105.7 mW, clock tree 23.8 mW
   * - static IR drop
     - 0.13% VDD
     - 0.14% VDD
   * - clock-pin slew, typical corner
     - at most 110 ps
     - at most 80 ps
   * - worst setup under the kit's fill taken as ground, slow
     - -0.177 ns
     - -0.303 ns
   * - decision-table loop under that fill, slow
     - -0.079 ns
     - +0.229 ns
   * - antenna figures in the LEF
     - none
     - 534 signal pins, 3,935 figures
   * - DRC with the extra rules, LVS
     - clean
     - clean

The figures under fill come from ``make fill`` (commit fae4bbc) on run11's layout, the others from run11
itself. Targets of this release that were missed, each after the attempts in the run records:

* Register spread at the slow corner at most half of run10's (0.55 ns). run11 reads 0.599 ns from the
  earliest early to the latest late arrival, and 0.419 ns between the registers' mid arrivals (run10:
  0.826 ns). Trials 3, 5 (run11) and 6 (run12) read 0.595, 0.419 and 0.419 ns between mid arrivals on the
  finished block. The extraction widens the global route's estimate by 0.1 to 0.15 ns, and the 5% derates
  add about 0.15 ns to the first measure.
* Finished block before the ECO round nearer to zero than run10's -0.493 ns. run11 reads -0.594 ns on one
  667 um net whose extraction reads 199 fF, with 0.42 ns of clock skew against it. Trial 3 reached
  -0.285 ns and trial 6 (run12) -0.210 ns, but run12 left the decision-table loop at +0.119 ns and at
  -0.004 ns under the fill, so it was not released.
* Setup margin under the chip's fill. A fill keep-out on the slowest nets, drawn on their layer and the
  layers above and below, took run11's worst setup under the fill from -0.303 to +0.014 ns in a trial,
  but it is not in the signed GDS of this release.

Known limits
~~~~~~~~~~~~

* Two tracks in one slot can form points from views of different tracks and miss true points (DR-17).
* Slots beyond the rate condition of the specification's Throughput section throttle that arm's map
  lane, so the block then takes fewer than four hits per cycle. No word is lost.
* Cuts and drift segments are loaded while CONTROL.run is 0.
* Under the kit's fill at its closest spacing, taken as ground, the block keeps no setup margin
  (-0.303 ns at the slow corner, the decision-table loop +0.229 ns), and the kit's fill cannot bring
  Metal2 and Metal3 to their density minimum over the block.
* Control mutants 91 and 106 survive every bench run, and are argued, not proved, to reach no output.
* Sign-off's comparison of the final netlist with the RTL leaves 74 of 34,449 compare points, products of
  constant multiplications, to 64 random runs of 20,000 cycles.

Release 1.0
-----------

Release 1.0 delivers ``straw_trigger``, the Level-0 track trigger of the straw spectrometer, as one hard
macro for the IHP SG13G2 process. The block takes one hit word per cycle from each of the four straw
chambers on a 140 MHz clock, forms space points, pairs them into track arms upstream and downstream of the
magnet, computes momentum and missing mass squared against the nominal beam, and sends one 32-bit trigger
primitive per event slot. It is configured through a request and acknowledge register port on a 40 MHz
clock, and the 130-bit readout bus of the front-end receiver passes through it with exactly two register
stages.

The release is built by run10, one ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
36583b4, which ran every stage from synthesis through the ECO round, the hand-off views and the whole
sign-off. It stays buildable from that commit. The RTL has been frozen since commit 7f668c4.

Deliverables
~~~~~~~~~~~~

``make handoff`` writes the bundle into ``build/handoff/``, with a manifest that gives the size, SHA-256,
run and commit of every file. The integration notes describe each file and how the chip uses it.

.. list-table:: Bundle
   :header-rows: 1
   :widths: 40 60

   * - Files
     - Content
   * - ``straw_trigger.gds``, ``straw_trigger.lef``, ``straw_trigger.v``
     - layout, abstract with the supply pins on TopMetal1, final netlist
   * - ``straw_trigger_func.sdc``, ``straw_trigger_shift.sdc``
     - constraints of the functional and the scan shift mode, with nothing sourced
   * - ``straw_trigger_{slow,typ,fast}.lib``, ``.spef``
     - timing views, each written with its corner alone, and parasitics at the three corners
   * - ``readout_west_pins.csv``, ``readout_east_pins.csv``, ``north_pins.csv``, ``south_pins.csv``
     - pin order for both bus neighbours and along the other edges
   * - ``timing/``
     - extracted timing at each corner, the decision-table loop report and the exception check of both
       modes
   * - ``manifest.csv``
     - every file above with its hash

Results
~~~~~~~

Timing figures are sign-off's on the extracted layout of run10, with 5% derates and the slow and fast
corners' capacitance scaled by 12%, except the loop figures, which come from the bundle's loop report on
the same layout.

.. list-table:: Results of run10
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Target
     - Result
   * - setup, functional mode, slow corner
     - 7.142 ns, 0.2 ns uncertainty
     - +0.178 ns (+2.327 ns typical, +2.859 ns fast)
   * - hold, fast corner
     - 0.05 ns uncertainty
     - +0.100 ns (+0.176 ns typical, +0.282 ns slow)
   * - setup, shift mode, slow corner
     - 50 ns
     - +0.316 ns
   * - decision-table loop, slow corner
     - one cycle, no exception
     - +0.064 ns (same-slot bypass), compare +0.092 ns, count +0.314 ns, close read +1.418 ns, no
       exception in either mode (bundle's loop report)
   * - slew, capacitance and fanout
     - Liberty and SDC limits
     - no pin over
   * - clock-pin slew, typical corner
     - at most 150 ps
     - at most 110 ps
   * - throughput
     - 4 hits per cycle
     - 4.000 hits per cycle on slots of mixed length (top-level bench)
   * - pass-through latency
     - exactly two stages
     - two ``clk`` edges in every bench run
   * - logic cells after synthesis
     - about 31,000 (estimate)
     - 67,787 at ``WINDOW_DEPTH`` 6
   * - die
     - rectangle, 1.3:1, at most 3,400,000 um2
     - 2,096.64 x 1,617.84 um (3,392,028 um2), 59.0% core utilization after routing
   * - static IR drop, fed at the assumed TopMetal2 crossings
     - 3% per rail
     - 0.13% on VDD, 0.11% on VSS
   * - power, typical corner, workload run
     - none
     - 120.2 mW (clock tree 37.6 mW)
   * - LVS
     - clean
     - clean
   * - DRC, the kit's deck with its extra rules
     - clean
     - clean

Sign-off state
~~~~~~~~~~~~~~

The block is signed off: ``signoff run signoff/straw_trigger.toml --record`` ends with SIGNOFF PASS on run10,
and ``signoff run --release`` on the same build ends with SIGNOFF PASS as well (30 checks passed, the figures
of runs/signoff.csv among them, and its DRC without the kit's extra rules, which the record run ran clean).
Sign-off's DRC does not check density. The kit's density deck, run on its own on the bundle's GDS, finds every
layer from Activ to TopMetal2 under its minimum, since the block carries no metal or active fill of its own.

Known limits
~~~~~~~~~~~~

* Two tracks in one slot can form points from views of different tracks and miss true points, since the
  point builder keeps only the latest coordinate of each view.
* Slots beyond the rate condition of the specification's Throughput section (more queued points in a long
  slot than the map buffer of ten points covers) throttle that arm's map lane, so the block then takes
  fewer than four hits per cycle. No word is lost.
* Cuts and drift segments are loaded while CONTROL.run is 0, since a write while the data path runs can
  meet a candidate inside the kick pipeline.
* The block has no metal or active fill. Activ reads 34.05% and Metal1 to Metal5 11.27 to 27.34% over
  the block (run10), under the kit's minimums, so the chip's fill must cover the block's outline, and its
  coupling is not in the bundle's SPEF.
* The hand-off LEF carries no antenna figures, so the chip places antenna diodes at the block's pins.
* Two mutants of the sign-off's control draw survive every bench run: the map lane's start flag held at 1
  in its ready term, and the point builder's kept coordinates written on every cycle. Neither can reach
  an output as far as the analysis goes (no item reaches the map lane before its start, and a stale kept
  coordinate reaches only the pairing memory's write pins while the memory is not written), but neither
  is proved.

* Sign-off's comparison of the synthesised netlist with the RTL leaves 72 of 10,913 registers' next states,
  products of constant multiplications in the road searches and the point builders, to 64 random runs of
  20,000 cycles instead of a proof.

The integration notes give the effect of each limit on the trigger and the figures that the chip needs.
