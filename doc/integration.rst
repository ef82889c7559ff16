straw_trigger integration notes
===============================

``straw_trigger`` is delivered as one hard macro for the IHP SG13G2 process. It finds pion candidates in
the four straw chambers and sends one 32-bit trigger primitive per event slot to the trigger merger. It
runs on a 140 MHz compute clock and a 40 MHz configuration clock and uses Metal1 to TopMetal1. TopMetal2
is left to the chip, which brings the supplies to the block on TopMetal2 and may cross it with signals on
TopMetal2 only. A 130-bit readout bus of the front-end receiver, the west neighbour, passes through the
block to the east neighbour with exactly two register stages.

Every figure in these notes names the run that produced it. run17 is the layout of release 1.3: one
``make signoff`` that built the block at commit c02e086 from synthesis to the finish stage and went on at
commit 7bf214b, whose stages up to the finish stage have the same inputs, through the ECO round to GDS. It
drew the fill keep-out into the GDS (see Fill), wrote the hand-off bundle described under Hand-off views
and ran the whole sign-off. Its RTL is that of commit eacb7c4. The outline, the pins and the supply straps
are set by the floorplan and power-grid stages, and no later stage moves them. The floorplan sizes the
outline from the synthesised netlist, and release 1.3's outline is one site (0.48 um) wider than that of
release 1.2 (2,103.36 x 1,614.06 um in run15). Against release 1.2 the readout bus pins lie one row
(3.78 um) lower, and ``readout_out``, the north pins of lanes 1 and 3 and the south pins from
``trig_data[0]`` to ``rst_n`` lie 0.48 um further east. The other pins and the supply straps are where they
were.

run17 meets setup (+0.238 ns at the slow corner) and hold (+0.114 ns at the fast corner) at sign-off, with
no slew, capacitance or clock-pin slew miss, and is LVS clean. Its die of 3,395,724 um2 lies within the
limit of 3,400,000 um2. Sign-off ends with SIGNOFF PASS, DRC clean with the kit's deck and its extra rules
on the GDS with the keep-out. Density is not part of that DRC; the block carries no fill, and its keep-out
tells the chip's fill where to stay away (see Fill).

Outline
-------

The block is a rectangle with its origin at the lower left corner. The core, where cells and SRAMs are
placed, leaves 16 sites on the west and east sides and one row on the north and south sides for the edge
pins. It holds 90,768 instances besides filler cells, six of them SRAMs (run17).

.. list-table:: Outline
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - macro size (LEF ``SIZE``)
     - 2,103.84 x 1,614.06 um (3,395,724 um2)
   * - core
     - 2,088.48 x 1,606.50 um, from 7.68 um to 2,096.16 um in x and from 3.78 um to 1,610.28 um in y
   * - core utilization after routing
     - 57.8% (run17)
   * - class and orientation
     - ``BLOCK``, placed unrotated (R0), since each pin side faces the unit it connects to
   * - layers used
     - Metal1 to TopMetal1, each blocked over the whole outline in the LEF
   * - layers left to the chip
     - TopMetal2

Pins
----

Every signal pin is a rectangle 0.3 um wide along the edge and 1.0 um deep, touching the die edge. Pins on
the north and south edges are on Metal4, pins on the west and east edges on Metal3. Positions are pin
centres from the pin lists of run17.

.. list-table:: Signal pins by edge
   :header-rows: 1
   :widths: 10 34 8 48

   * - Edge
     - Ports
     - Pins
     - Placement
   * - north
     - ``hit_data``, ``hit_valid``, ``hit_ready``
     - 136
     - 1.92 um pitch, lane n west of lane n + 1. Lane 0 spans x = 237.12 to 300.48 um, lane 1 759.36 to
       822.72 um, lane 2 1,281.12 to 1,344.48 um and lane 3 1,803.36 to 1,866.72 um. Each lane's
       ``hit_valid`` and ``hit_ready`` follow its 32 data bits.
   * - west
     - ``readout_in``
     - 130
     - 0.84 um pitch, bit 0 at the bottom (y = 838.32 um), bit 129 at y = 946.68 um
   * - east
     - ``readout_out``
     - 130
     - bit i at the height of ``readout_in[i]``
   * - south
     - scan ports, ``trig_*``, ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``, register port
     - 138
     - 1.92 um pitch. ``clk`` at the centre (x = 1,052.16 um), the trigger primitive just west of it and
       ``rst_n`` just east. The scan ports lie at x = 512.64 to 545.28 um and the register port with
       ``cfg_clk`` and ``cfg_rst_n`` at x = 1,492.32 to 1,653.60 um.

The exact position of every pin is in the pin lists of the bundle (see Hand-off views).

Power
-----

The block has one supply, VDD and VSS at 1.2 V nominal. Its supply pins are vertical TopMetal1 straps,
4.0 um wide, 27 for VDD and 28 for VSS. Each net repeats at a 75.6 um pitch. The first VSS strap runs from
x = 23.68 to 27.68 um, each VDD strap lies 37.8 um east of a VSS strap, and the last strap, a VSS strap,
runs from x = 2,064.88 to 2,068.88 um. The straps run from y = 3.15 um to 1,610.50 um (VSS) and from
3.56 um to 1,610.91 um (VDD) in run17. Inside the block the Metal1 followpins reach the straps through via
stacks, and each SRAM is fed by Metal5 stripes joined to the straps.

The chip is assumed to feed the block from horizontal TopMetal2 straps, one set for VDD and one for VSS,
each at a 75.6 um pitch over the whole block. The block's static IR drop is limited to 3% of the supply
on each rail, and sign-off analyses it with current fed only where those TopMetal2 straps cross the
block's straps: 567 crossings on VDD and 588 on VSS (run17).

.. list-table:: Static drop with the assumed TopMetal2 straps
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - VDD
     - VSS
   * - worst drop inside the block (run17)
     - 1.48 mV (0.12%)
     - 0.74 mV (0.06%)
   * - chip's own drop down to the crossings (est.)
     - about 0.7%
     - about 0.7%
   * - total at a cell of the block (est.)
     - about 0.8%
     - about 0.8%

Sign-off analysed the drop at the power of its workload run (typical corner, switching activity from
simulation), which was 105.9 mW in run17, 23.9 mW of it in the clock tree (run15: 105.9 and 24.0 mW).
A sparser TopMetal2 grid than the assumed one raises the block's share and must be agreed.

Clocks
------

``clk`` (7.142 ns, 140 MHz) runs the data path, the SRAMs, the pass-through and the configuration storage.
It enters at the centre of the south edge. A ``sg13g2_buf_16`` beside the pin drives one buffer in each of
the three register bands (north lanes, memory channel, south band), and below them every register sits
seven stages from the pin, with each clock gate and the buffer beside it counting as two. ``cfg_clk``
(25 ns, 40 MHz) runs only the ``cfg_clk`` side of the register port. The two clocks are asynchronous. The block crosses between them internally by a four-phase handshake
through two-flop synchronisers, and no path runs from a port of one clock to a port of the other, so the
chip declares them asynchronous.

The insertion delay below is the rising clock's arrival at the block's clock pins after its edge at the
block's pin, on the extracted layout of run17 at each corner, from the bundle's clock reports. The mean is
taken over every register of the clock, as sign-off places its port budgets, and agrees with sign-off's
own measure within 1 ps. The spread from the earliest to the latest register bounds the skew between
any two registers. The tree reaches the SRAM clock pins ahead of the flops on purpose, which helps their
read and hold paths, so they are listed apart.

.. list-table:: Clock insertion delay and skew (run17)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - slow
     - typical
     - fast
   * - ``clk``, mean over the registers
     - 1.407 ns
     - 0.911 ns
     - 0.627 ns
   * - ``clk``, earliest to latest register
     - 1.159 to 1.700 ns
     - 0.728 to 1.124 ns
     - 0.485 to 0.795 ns
   * - ``clk``, spread over the registers
     - 0.541 ns
     - 0.397 ns
     - 0.311 ns
   * - ``clk``, SRAM clock pins
     - 0.713 to 0.995 ns
     - 0.453 to 0.680 ns
     - 0.306 to 0.494 ns
   * - ``cfg_clk``, mean over the registers
     - 0.612 ns
     - 0.382 ns
     - 0.257 ns
   * - ``cfg_clk``, earliest to latest register
     - 0.541 to 0.670 ns
     - 0.337 to 0.420 ns
     - 0.225 to 0.283 ns

Release 1.2's ``clk`` mean was 1.521, 0.994 and 0.690 ns at the three corners, with the registers spread
over 0.670, 0.481 and 0.370 ns (run15), so a chip tree balanced to release 1.2 must reach the block's
``clk`` pin about 0.11 ns later at the slow corner for release 1.3 (0.08 ns typical, 0.06 ns fast).

The timing views include this insertion delay in every arc, so the chip's tree reaches the block's
``clk`` pin ahead of the chip's own registers by about the mean insertion at each corner. Both clocks must
run whenever either reset is asserted, because every reset is synchronised on assertion as well as on
release. In the shift mode both clocks run at 50 ns.

Port timing
-----------

Every output is driven from a flop, and no path runs from an input port to an output port without a flop
between them. Every port is timed against the clock of its group, with a minimum external delay of 0 ns.
The external delays are not counted from the block's clock pin but from the clock edge as it arrives at
the block's registers. The internal share is what remains of the period after the external delay and the
0.2 ns setup uncertainty.

.. list-table:: Port budgets and the bundle's slack on them (run17)
   :header-rows: 1
   :widths: 28 12 10 10 20 20

   * - Ports
     - Clock
     - External
     - Internal
     - Worst setup slack, slow
     - Worst hold slack, fast
   * - ``hit_data``, ``hit_valid`` in
     - ``clk``
     - 2.9 ns
     - 4.04 ns
     - +2.594 ns
     - +0.189 ns
   * - ``hit_ready`` out
     - ``clk``
     - 2.9 ns
     - 4.04 ns
     - +2.636 ns
     - +0.285 ns
   * - ``readout_in`` in
     - ``clk``
     - 3.2 ns
     - 3.74 ns
     - +1.506 ns
     - +0.129 ns
   * - ``readout_out`` out
     - ``clk``
     - 3.2 ns
     - 3.74 ns
     - +1.724 ns
     - +0.281 ns
   * - ``trig_valid``, ``trig_data`` out
     - ``clk``
     - 3.6 ns
     - 3.34 ns
     - +2.166 ns
     - +0.114 ns
   * - ``reg_*`` in
     - ``cfg_clk``
     - 10 ns
     - 14.8 ns
     - +13.433 ns
     - +0.103 ns
   * - ``reg_ack``, ``reg_rdata`` out
     - ``cfg_clk``
     - 10 ns
     - 14.8 ns
     - +13.802 ns
     - +0.182 ns
   * - ``scan_in`` and ``scan_out`` bits 0 to 6
     - ``clk``
     - 2.9 ns
     - 4.04 ns
     - +2.292 ns in, +2.280 ns out
     - +0.156 ns in, +0.211 ns out
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``cfg_clk``
     - 2.9 ns
     - 21.9 ns
     - with bits 0 to 6
     - with bits 0 to 6

The slack figures come from the bundle's own timing reports, which time the routed database with the
bundle's parasitics and constraints, one corner at a time. Sign-off extracts afresh and reads the flow's
constraints, so its figures differ a little: the worst functional setup slack at the slow corner is
+0.114 ns in the bundle's report and +0.238 ns at sign-off (run17).

The constraints assume that every input is driven by an ``sg13g2_buf_4`` and that every output drives
10 fF. The resets carry no budget of their own, and their spread across the block is bounded to 7.0 ns.
The scan data ports are timed in both modes against the clock of their chain, chains 0 to 6 on ``clk``
and chain 7 on ``cfg_clk``. In the functional mode they carry the 2.9 ns budget of the hit streams, and
in the shift mode 10 ns each way at 50 ns. Every scan port has a buffer at its pin.

Applying the budgets
~~~~~~~~~~~~~~~~~~~~

At the chip level the block is timed through its Liberty views, whose arcs already contain the block's
insertion delay, so the chip needs no budget to time its own paths to and from the block. The budgets are
the block's side of the contract, and the hand-off constraints state them against the layout as built.

The hand-off constraints (``straw_trigger_func.sdc``) refer every budget of a clock to one register of
that clock, named with ``-reference_pin``: the register whose clock arrival lies nearest the mean at the
slow and the fast corner together. An input delay of 2.9 ns therefore means that the data reaches the pin
at most 2.9 ns after the clock edge reaches that register, and an output delay of 3.6 ns leaves the chip
3.6 ns from that edge to the next capture. Sign-off instead chooses, at each corner, the register nearest
that corner's own mean, which can be a different register at each corner. The hand-off reference lies
within 2 ps of the mean at every corner, so the two conventions place the budgets alike on this layout.

.. list-table:: Reference registers of the budgets (run17)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - slow
     - typical
     - fast
   * - ``clk`` reference, ``u_drift_table.g_entry[19].stored_entry[5]``
     - 1.408 ns
     - 0.912 ns
     - 0.629 ns
   * - ``clk`` reference less the mean
     - +0.001 ns
     - +0.001 ns
     - +0.002 ns
   * - ``cfg_clk`` reference, register ``reg_rdata[20]``
     - 0.610 ns
     - 0.383 ns
     - 0.258 ns
   * - ``cfg_clk`` reference less the mean
     - -0.002 ns
     - +0.001 ns
     - +0.001 ns

An integrator who checks the chip's paths against the budgets adds the reference register's arrival at
the corner to the external delay: the chip must deliver an input by the reference arrival plus the input
delay after the clock edge at the block's ``clk`` pin, and it receives an output no later than the
reference arrival plus the period less the output delay.

Resets and start-up
-------------------

``rst_n`` and ``cfg_rst_n`` are asynchronous and active low. The chip may assert and release them at any
time, as long as each stays low for at least three ``cfg_clk`` cycles (75 ns) with both clocks running.
The block synchronises each in every clock domain that uses it, so no reset synchronisation is needed on
the chip side. The interface document gives the timing of the ports around each reset, in its section
Resets at the ports.

.. list-table:: Each reset alone
   :header-rows: 1
   :widths: 16 44 40

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n``
     - the data path (lanes, pairing-memory valid bits and pointers, searches, arm match, kick unit,
       decision table) and every status counter. ``hit_ready`` and ``trig_valid`` drop.
     - cut registers, drift table, CONTROL, SRAM contents. The register port goes on acknowledging.
   * - ``cfg_rst_n``
     - the register port, the cut registers, the drift table and CONTROL, and with them the data path.
       ``reg_ack`` is held low.
     - road-table contents

The cut registers, the drift table and CONTROL take the register port's synchronised reset through one more
two-flop synchroniser into ``clk``, so they enter and leave reset after the port, as the interface document
gives under Assertion. The port notes, in a flop without reset, that the master has sampled ``reg_ack`` high
for the request that it still holds. A request held through ``cfg_rst_n`` after its acknowledge was taken is
therefore not served again, and ``reg_ack`` rises only while ``reg_req`` is high (interface document, Reset
during a register access). Because the note has no reset, the master holds ``reg_req`` low at one
``cfg_clk`` edge at least after power-up, before its first request.

The pass-through runs on through either reset. In functional operation ``scan_en`` and ``test_mode`` must
be held low, since ``test_mode`` bypasses the reset synchronisers.

After power-up or ``cfg_rst_n``, CONTROL.run is 0 and holds the data path in reset, so ``hit_ready`` and
``trig_valid`` stay low. The start-up sequence is:

1. Release ``cfg_rst_n`` and ``rst_n`` with both clocks running.
2. Load the configuration through the register port in the order below.
3. Write CONTROL.run = 1. ``hit_ready`` rises within six ``clk`` edges.
4. Each lane discards words up to and including its first slot trailer, and the first primitive is the
   one of the common start slot of the four lanes.

After ``rst_n`` alone, CONTROL.run and the configuration keep their values, and the data path restarts as
soon as ``rst_n`` is released.

Register map load order
~~~~~~~~~~~~~~~~~~~~~~~

The configuration is loaded while CONTROL.run is 0, since a cut or drift segment written while the data
path runs can meet a candidate already inside the kick pipeline. The interface document gives every
address and field.

.. list-table:: Load order
   :header-rows: 1
   :widths: 8 40 52

   * - Step
     - Registers
     - Note
   * - 1
     - pairing, scale, cut and beam registers, 0x0010 to 0x001D
     - reset by ``cfg_rst_n`` to the values of the interface document
   * - 2
     - drift segments, 0x0100 to 0x011F
     - reset to 0 by ``cfg_rst_n``
   * - 3
     - road tables, 0x1000 to 0x11FF (ROAD0) and 0x1200 to 0x13FF (ROAD1)
     - each entry low word first, then high word, which writes the entry. Not reset, so they are written
       after power-up
   * - 4
     - CONTROL (0x0001), run = 1
     - starts the data path

Known limits
------------

.. list-table:: Known limits of release 1.0 and their effect on the trigger
   :header-rows: 1
   :widths: 34 66

   * - Limit
     - Effect on the trigger
   * - Two tracks in one slot. The point builder keeps only the latest coordinate of each view.
     - Points can combine views of different tracks, and some true points are missed, so a primitive can
       count a false candidate or miss a true one when two tracks share a slot.
   * - Four hits per cycle hold only within the rate condition of the specification's Throughput section,
       which bounds the queued points of a slot by the length of the map chamber's next slot. This misses
       the requirement of four hits per cycle with no condition. Slots of 101 and 11 words in turn at zero
       skew meet it up to 5 queued points per long slot on any traffic, runs of 11-word slots up to 2
       queued points per slot.
     - Within the condition every lane runs at full rate. Beyond it ``hit_ready`` of the map lane falls,
       and later that of the other lanes, so the link receivers hold words and the block takes fewer than
       four hits per cycle (3.987 and 3.861 in the throughput test one queued point beyond these two
       bounds). No word is lost, and the primitive of a slot leaves later.
   * - A cut or drift segment written while CONTROL.run is 1.
     - A candidate inside the kick pipeline can combine old and new cut values. Load the configuration
       while CONTROL.run is 0.
   * - Capacity per slot: 256 first-chamber points in a queue, eight upstream arms.
     - Further points or arms of the slot are dropped and counted, and the primitive's lost flag is set.
   * - Region counts of a slot saturate at 7.
     - A slot with more than seven candidates in one region reports 7.

Hand-off views
--------------

``make handoff`` builds the bundle from the routed and extracted database of the ECO round
(``build/eco/``) into ``build/handoff/``, and ``make signoff`` runs it after the ECO round. ``HANDOFF_FROM``
names another database folder, and ``RUN`` names the run (by default the checkout's folder).
``HANDOFF_ESTIMATE=1`` lets the parasitics and views be built from a placed database for trials, and the
timing reports and the loop report stop on such a database, so it never yields a bundle. Each timing
view is written in an OpenROAD session of its own with only its corner loaded, from the functional
constraints without ``set_driving_cell``, so that neither another corner's clock-to-output nor the assumed
input driver enters its arcs.

.. list-table:: Bundle
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - ``straw_trigger.gds``
     - layout with the kit's cell and SRAM layouts, as streamed by the ECO stage, with the fill keep-out's
       nofill markers on Metal2 to Metal5 in the top cell (see Fill)
   * - ``straw_trigger.lef``
     - abstract from ``write_abstract_lef -bloat_occupied_layers``, supply pins on TopMetal1 (checked),
       nothing on TopMetal2, and the antenna figures of every signal pin (see Antenna figures)
   * - ``straw_trigger.v``
     - final netlist, without filler cells
   * - ``straw_trigger_func.sdc``, ``straw_trigger_shift.sdc``
     - the constraints of each mode as written by ``write_sdc`` on this layout, with the reference
       registers of the port budgets named. They source no other file.
   * - ``straw_trigger_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models at 1.08 V and 125 C, 1.20 V and 25 C, and 1.32 V and -40 C (SRAMs at -55 C, as the
       kit characterises them), functional mode with ``scan_en`` and ``test_mode`` low
   * - ``straw_trigger_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics of the routed wires, extracted once at nominal with the kit's rules, which hold one
       model. The typical file is nominal, and the slow and fast files carry every capacitance scaled by
       +12% and -12%, as sign-off scales them.
   * - ``readout_west_pins.csv``, ``readout_east_pins.csv``
     - the bus pins for each neighbour in order from bit 0 at the bottom: order, pin, edge, layer and
       centre in um. The west receiver drives ``readout_in`` and the east neighbour takes ``readout_out``.
   * - ``north_pins.csv``, ``south_pins.csv``
     - the other edges in order from west to east, with the same columns
   * - ``timing/straw_trigger_CORNER_setup.rpt``, ``_hold.rpt``, ``_clocks.rpt``
     - extracted timing at the slow, typical and fast corner under the bundle's own constraints, one
       corner a session: worst slack of each clock and port group, worst paths of each path group and of
       each port group, clock insertion, reference registers and skew
   * - ``timing/decision_loop_slow.rpt``, ``timing/decision_loop_RUN.txt``
     - the decision table's read-modify-write at the slow corner by path class, in full and as an excerpt
       for the run records
   * - ``timing/loop_exceptions_func.rpt``, ``_shift.rpt``
     - every timing exception of each mode, and the finding that none reaches the loop
   * - ``fill/keepout.txt``
     - the fill keep-out: how its nets were chosen, and its area on each layer
   * - ``fill/fill_timing.txt``
     - the signed GDS filled by the kit's scripts at 0.42 um and extracted with the fill as ground: the
       extraction without fill held to the ECO stage's own figures, the worst path of each class with and
       without the fill, the capacitance the fill adds, and the density of each layer
   * - ``manifest.csv``
     - every file above with its size, SHA-256, run and commit

Before the manifest is written, three checks of the bundle are each seen to fail on a planted fault: the
pin order check on a copy of the database with ``readout_out[7]`` moved 50 um up, the loop exception check
with a multicycle path planted on the loop, and the antenna check on a copy of the LEF with one metal area
of ``trig_valid`` raised. The pin lists are written only when ``readout_out[i]`` lies at
exactly the height of ``readout_in[i]`` on the same layer for every bit, and the manifest only when the
three timing views order their clock-to-output by corner.

Antenna figures
---------------

Every signal pin of the abstract carries the antenna figures of its net inside the block, written by
``flow/abstract_antenna.py`` from the routed wires of the ECO round's database.

.. list-table:: Antenna figures of a pin
   :header-rows: 1
   :widths: 34 66

   * - Statement
     - Meaning
   * - ``ANTENNAGATEAREA``
     - gate area of the cell inputs on the net, on the pin's layer (input pins)
   * - ``ANTENNADIFFAREA``
     - diffusion area of the net's driver and of any antenna diode on it, on the pin's layer
   * - ``ANTENNAPARTIALMETALAREA``
     - area of the net's wires, via pads, router patches and pin shape on each metal layer
   * - ``ANTENNAPARTIALCUTAREA``
     - area of the net's via cuts on each cut layer

The kit's metal rules are cumulative, so each metal figure covers the whole net on its layer, whether or
not that part joins the pin below the layer. Overlapping shapes are counted twice, which errs on the safe
side by a few hundredths of a square micron per via. The chip's router adds the block's area on every layer
up to the one it checks to its own wire's, divides by the gate area of the block and of the chip's own
gates on the net, and holds the ratio to the kit's limit (200 on metal and 20 on a cut, higher where the
diffusion area is large enough). A violation at the boundary is repaired on the chip's side. The supply
pins carry no figures. ``make handoff`` reads the written LEF back with OpenDB and holds every figure to the
layout before the manifest is written, and a copy with one area raised by 0.01 um2 must fail that check.

Fill
----

The block carries filler cells but no metal or active fill, and the chip fills Activ to TopMetal2 over the
block's outline together with its own area. The kit's density rules are judged over the whole die and in
800 um windows that straddle the block's edges, TopMetal2 is the chip's layer, and the kit's fill scripts
fill only inside the chip's seal ring, so only the chip's fill run can meet the rules, and fill drawn by
the block would be judged and partly redrawn there again.

The block draws a fill keep-out instead: nofill markers on Metal2 to Metal5 (datatype 23 of each metal
layer), which the kit's metal fill leaves empty. They lie in the block's top cell of the signed GDS and
were part of the layout that sign-off's DRC and LVS judged. The ECO stage writes them
(``flow/fill_keepout.py``, called from ``flow/fill.mk``): it fills a copy of its own layout with the kit's
fill scripts at their closest spacing between squares (0.42 um), extracts it with the fill taken as
grounded metal, and selects every net whose driver has less than 0.25 ns of setup slack at the slow corner
under that fill, and every net on the worst path to each endpoint of the decision-table loop whatever its
slack. The routed wires of those nets, enlarged by 2 um on every side, are marked on their own layer and
on the metal layers directly above and below it. At 2 um the first column of fill squares beside a wire
is gone, and the next adds about 5% of what the first did. Metal1, TopMetal1 and TopMetal2 carry no
markers: the kit's fill brings Metal1 only 0.6% above its density minimum and it adds little capacitance
there, and the top metals hold the supply straps. ``fill/keepout.txt`` in the bundle gives the figures.

.. list-table:: Fill keep-out (run17)
   :header-rows: 1
   :widths: 20 16 22 22 20

   * - Layer
     - Marker
     - Routed length marked
     - Keep-out
     - Share of the die
   * - Metal2
     - 10/23
     - 49.2 mm
     - 410,206 um2
     - 12.08%
   * - Metal3
     - 30/23
     - 103.2 mm
     - 557,756 um2
     - 16.43%
   * - Metal4
     - 50/23
     - 86.2 mm
     - 620,868 um2
     - 18.28%
   * - Metal5
     - 67/23
     - 75.1 mm
     - 443,715 um2
     - 13.07%
   * - any of them
     -
     -
     - 662,658 um2
     - 19.51%

The markers cover 3,094 nets: 1,810 below the threshold and 1,284 more of the loop's paths, 179 of them
clock nets. The chip's fill follows these rules:

* Fill over the block only with the block's GDS in place, and without removing or flattening its markers.
  The kit's fill scripts leave every area on 10/23, 30/23, 50/23 and 67/23 empty on Metal2 to Metal5.
  Another fill tool must take those shapes as fill blockages on the same layers.
* Elsewhere over the block, fill no closer than 0.42 um to the block's wires (the kit's closest spacing,
  rule MnFil.b). The timing below bounds that fill.
* Fill Metal1, TopMetal1 and TopMetal2 over the block as the chip's own rules ask.

The ECO round repairs the slow corner under that fill. It streams the finished layout, fills it with the
kit's fill at 0.42 um, draws a keep-out on it by the rule above, fills it again, extracts it with the fill
as ground and sizes drivers against that extraction at the slow corner. A pass after the round repairs any
slew or capacitance violation of a net that the routing lengthened (none in run17).

The block's timing under that fill was measured on the signed GDS with the kit's own fill scripts at 0.42
um, and with the fill taken as grounded metal in the extraction, which bounds from above what floating
fill adds (``fill/fill_timing.txt`` in the bundle, run17, written by ``make signoff`` through the
stage's ``fill-signed`` measurement). The ECO stage's own measurement of its layout without the markers,
from which it chooses the keep-out's nets, shows what the markers recover. The figures are the flow's
extraction at the slow corner unless named, scaled as sign-off scales it.

.. list-table:: Slack under the chip's fill (run17)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path class
     - without fill
     - fill, no keep-out
     - fill with the keep-out
   * - all paths, setup
     - +0.114 ns
     - -0.104 ns
     - +0.067 ns
   * - all paths, hold at the fast corner
     - +0.100 ns
     - +0.097 ns
     - +0.098 ns
   * - decision-table loop, same-slot bypass
     - +0.126 ns
     - -0.073 ns
     - +0.068 ns
   * - decision-table loop, best-candidate compare
     - +0.198 ns
     - +0.080 ns
     - +0.154 ns
   * - decision-table loop, region count
     - +0.146 ns
     - -0.104 ns
     - +0.070 ns
   * - memory read from ``DOUT``
     - +0.487 ns
     - +0.513 ns
     - +0.482 ns
   * - register to output
     - +1.724 ns
     - +1.717 ns
     - +1.712 ns
   * - input to register, scan held low
     - +1.506 ns
     - +1.440 ns
     - +1.455 ns

Under the bound the block meets setup at the slow corner with the keep-out honoured. The worst path reads
+0.067 ns, 0.047 ns below its slack without fill, on a drift-table read (``u_drift_table.register_index[0]``
to ``drift_read_entry[18]``). The decision-table loop keeps +0.068 ns, and the worst hold slack changes
by 2 ps. Sign-off, with its own extraction, reads +0.238 ns without fill where the flow reads +0.114 ns.
A chip that ignores the markers takes the worst setup slack to -0.104 ns on the loop's region count
(``u_decision_table.update_select[2]`` to ``u_decision_table.entry[358]``) and the same-slot bypass to
-0.073 ns, so release 1.3 meets setup under the kit's fill at 0.42 um only with the markers in place.

The keep-out costs density. With it, the kit's fill at 0.42 um brings Metal1 (35.63%), Metal4 (41.18%),
Metal5 (42.07%) and both top metals within their rules over the block (run17), while Metal2 (28.05%) and
Metal3 (30.10%) stay under their 35% minimum (29.5% and 31.7% without the keep-out on run11's layout),
since the routing in the middle of the block leaves no room for fill squares there. The chip team must
agree how that area is judged. A chip that fills at the kit's batch spacing (1.5 um on Metal1 and Metal2,
2.0 um above) adds less capacitance, but leaves every metal layer over the block under its density minimum.

Estimates
---------

* The SRAM figures rest on the kit's Liberty models and LEF abstracts of the six macros.
* The chip's share of static drop is an estimate for the assumed TopMetal2 grid, and the block's drop was
  analysed with current fed only at that grid's assumed crossings.
* The slow and fast parasitics are the nominal extraction scaled by 12%, not extractions of their own,
  since the kit's rules hold one model.

What the chip supplies
----------------------

* TopMetal2 straps for VDD and VSS over the whole block, horizontal, each net at a 75.6 um pitch or
  denser, with vias to every TopMetal1 strap that they cross.
* No chip wiring on Metal1 to TopMetal1 over the outline. Signals that cross the block use TopMetal2
  between the supply straps.
* Metal and active fill over the block's outline with the kit's fill scripts, outside the block's nofill
  markers (see Fill). Under the bound that section gives for such fill the block keeps +0.067 ns of setup
  slack at the slow corner (run17), and it misses setup where the markers are ignored.
* Antenna repair on the chip's side of each block pin where the chip's router finds the ratio of the
  block's and the chip's metal over the gate area above the kit's limit (see Antenna figures), by a diode
  or a layer change next to the pin.
* ``clk`` at 140 MHz and ``cfg_clk`` at 40 MHz, asynchronous to each other, both running whenever a reset
  is asserted, with the chip's ``clk`` tree balanced to the insertion delay of the timing views.
  ``cfg_clk`` may stop while no register access is pending and neither reset is asserted.
* ``rst_n`` and ``cfg_rst_n`` from the chip's reset control, asynchronous, active low.
* A register port master that holds ``reg_req`` low at one ``cfg_clk`` edge at least after power-up and
  follows the handshake of the interface document.
* ``scan_en`` and ``test_mode`` held low in functional operation, and the eight scan chains connected to
  the chip's test access.
* Drivers and loads on every port within the budgets above, and the readout bus joined bit for bit in the
  order of the pin lists.
