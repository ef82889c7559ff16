straw_trigger integration notes
===============================

``straw_trigger`` is delivered as one hard macro for the IHP SG13G2 process. It holds 86,547 instances
besides filler cells, six of them SRAMs, runs on a 140 MHz compute clock and a 40 MHz configuration clock,
and uses Metal1 to TopMetal1. TopMetal2 is left to the chip, which must bring the supplies to the block on
TopMetal2 and may cross the block with signals on TopMetal2 only. A 130-bit readout bus of the front-end
receiver, the west neighbour, passes through the block to the east neighbour with two register stages.

The figures in these notes come from run4, unless stated otherwise. run4 is one ``make signoff`` from a
clean checkout of commit be65e35, which took the block from synthesis to GDS, wrote the hand-off views and
ran the whole sign-off. The flow after run4 adds an ECO round on the routed database, and that round's
layout has not yet been judged. The outline, the pins and the supply straps are set by the floorplan and
power-grid stages and do not change in the ECO round or in any other later stage. Timing figures are
sign-off results on run4's extracted layout.

run4 is DRC and LVS clean and meets hold at every corner, with its worst hold slack of +0.082 ns at the
fast corner. It meets setup at the typical and fast corners but not yet at the slow corner, where the
worst setup slack is -1.034 ns. Sign-off also finds 13 pins over the slew limit at the slow corner and up
to 9 pins over the capacitance limit. run4's views therefore serve chip planning and are not yet for
delivery.

run5 (commit d30d5fa) adds the ECO round after the finish, with the same RTL, outline, pins and straps.
Its sign-off meets setup at every corner (+0.110 ns at the slow corner) and hold at every corner (+0.099 ns
at the fast corner), and still finds 13 pins over the slew limit and 13 over the capacitance limit at the
slow corner. Its LVS is clean. Its views replace run4's once its DRC has ended.

Outline
-------

The block is a rectangle with its origin at the lower left corner. The core, where cells and SRAMs are
placed, leaves 16 sites and two rows on every side for the edge pins.

.. list-table:: Outline
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - macro size (LEF ``SIZE``)
     - 2,061.12 x 1,587.60 um
   * - core
     - 2,045.76 x 1,572.48 um, from 7.68 um to 2,053.44 um in x and from 7.56 um to 1,580.04 um in y
   * - core utilization after routing
     - 59.2%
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
centres.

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
     - 1.92 um pitch, lane n west of lane n + 1. Lane 0 spans x = 231.84 to 295.20 um, lane 1 743.04 to
       806.40 um, lane 2 1,254.72 to 1,318.08 um and lane 3 1,765.92 to 1,829.28 um. Each lane's
       ``hit_valid`` and ``hit_ready`` follow its 32 data bits.
   * - west
     - ``readout_in``
     - 130
     - 0.84 um pitch, bit 0 at the bottom (y = 834.54 um), bit 129 at y = 942.90 um
   * - east
     - ``readout_out``
     - 130
     - bit i at the height of ``readout_in[i]``
   * - south
     - scan ports, ``trig_*``, ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``, register port
     - 138
     - 1.92 um pitch. ``clk`` at the centre (x = 1,030.56 um), the trigger primitive just west of it and
       ``rst_n`` just east. The scan ports lie at x = 502.08 to 534.72 um and the register port with
       ``cfg_clk`` and ``cfg_rst_n`` at x = 1,460.64 to 1,621.92 um.

The exact position of every pin is in the generated pin lists (see Hand-off views).

Power
-----

The block has one supply, VDD and VSS at 1.2 V nominal. Its supply pins are vertical TopMetal1 straps,
4.0 um wide, 27 for each net. Each net repeats at a 75.6 um pitch. The first VSS strap runs from x = 23.68
to 27.68 um, each VDD strap lies 37.8 um east of a VSS strap, and the last VDD strap runs from
x = 2,027.08 to 2,031.08 um. The straps run from y = 6.93 um to 1,580.67 um (VSS) and from 7.34 um to
1,580.26 um (VDD). Inside the block the Metal1 followpins reach the
straps through via stacks, and each SRAM is fed by Metal5 stripes joined to the straps.

The block's static IR drop is limited to 3% of the supply on each rail, with current fed only where the
chip's TopMetal2 straps are assumed to cross the block's straps. The assumption is horizontal TopMetal2
straps for VDD and for VSS, each net at a 75.6 um pitch over the whole block. Sign-off analysed run4 this
way, with 567 such crossings on VDD and 540 on VSS, at the sign-off power of 113.58 mW (typical corner,
switching activity from simulation). The worst static drop is 1.40 mV (0.12%) on VDD and 1.02 mV (0.08%) on
VSS. The chip's own static drop down to those crossings, about 0.7% (est.), adds to the block's, so a cell
of the block sees up to about 0.8% drop.

A trial top that read the trial LEF of an earlier placed database (commit 7ab2452, see Hand-off views),
placed the block and ran ``pdngen`` with TopMetal2 straps at this pitch joined every TopMetal1 strap of
both nets through a macro grid with only ``add_pdn_connect -layers {TopMetal1 TopMetal2}``, with 567 vias
on each net. That LEF had the same strap count, width and x positions as run4's, on a smaller outline, and
the trial has not been repeated with run4's LEF.

Clocks
------

``clk`` (7.142 ns, 140 MHz) runs the data path, the SRAMs, the pass-through and the configuration storage.
It enters at the centre of the south edge, and the block's clock tree is built from there northward through
the gap between the SRAMs. The Liberty views of the routed block include that tree's insertion delay in
every arc, so the chip's tree reaches the block's ``clk`` pin ahead of the chip's own registers by about
that delay. In run4 the earliest ``clk`` sink is an SRAM clock pin, reached 1.33 ns after the ``clk`` pin at
the slow corner and 0.60 ns at the fast corner, and the latest register is reached at 2.66 ns and 1.26 ns.
These figures come from the final stage's timing on the nominal extraction. At sign-off the reference
registers of the port budgets receive ``clk`` 2.27 ns after the pin at the slow corner, 1.42 ns at the
typical corner and 0.96 ns at the fast corner.

``cfg_clk`` (25 ns, 40 MHz) runs only the ``cfg_clk`` side of the register port. It is asynchronous to
``clk``. The block crosses between the two clocks internally through two-flop synchronisers, and no path
from a port of one clock ends at a port of the other, so the chip declares the two clocks asynchronous.

Both clocks must run whenever either reset is asserted, because every reset is synchronised on assertion
as well as on release. In the shift mode both clocks run at 50 ns.

Resets
------

``rst_n`` and ``cfg_rst_n`` are asynchronous and active low. The chip may assert and release them at any
time. The block synchronises each in every clock domain that uses it, so no reset distribution or
synchronisation is needed on the chip side. The timing of the ports around a reset is given in the interface
document, section Resets at the ports.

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

The pass-through runs on through either reset. ``cfg_rst_n`` clears CONTROL.run, which then holds the data
path in reset until software has loaded the tables and set CONTROL.run again, so ``hit_ready`` and
``trig_valid`` stay low until then. After ``rst_n`` alone CONTROL.run keeps its value, and the data path
starts again as soon as its reset ends. In functional operation ``scan_en`` and ``test_mode`` must be held
low, since ``test_mode`` bypasses the reset synchronisers.

Port timing
-----------

Every output is driven from a flop, and no path runs from an input port to an output port without a flop
between them. Every port is timed against the clock of its group, with a minimum external delay of 0 ns. The
external delays are counted from the clock edge as it arrives at the block's own registers, at a register
that the hand-off constraints name with ``-reference_pin``, and not from the clock pin. The internal share
is what remains of the period after the external delay and the 0.2 ns setup uncertainty.

.. list-table:: Port budgets at the slow corner
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Clock
     - External
     - Internal
   * - ``hit_data``, ``hit_valid`` in, ``hit_ready`` out
     - ``clk``
     - 2.9 ns
     - 4.04 ns
   * - ``readout_in`` in, ``readout_out`` out
     - ``clk``
     - 3.2 ns
     - 3.74 ns
   * - ``trig_valid``, ``trig_data`` out
     - ``clk``
     - 3.6 ns
     - 3.34 ns
   * - ``reg_*`` in and out
     - ``cfg_clk``
     - 10 ns
     - 14.8 ns
   * - ``scan_in`` and ``scan_out`` bits 0 to 6
     - ``clk``
     - 2.9 ns
     - 4.04 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``cfg_clk``
     - 2.9 ns
     - 21.9 ns

The constraints assume that every input is driven by an ``sg13g2_buf_4`` and that every output drives
10 fF. The resets carry no budget of their own. Their spread across the block is bounded to 7.0 ns. The
scan data ports are timed in both modes against the clock of their chain, chains 0 to 6 on ``clk`` and
chain 7 on ``cfg_clk``. In the functional mode they carry the 2.9 ns budget of the hit streams, and in
the shift mode 10 ns each way at 50 ns. Every scan port has a buffer at its pin.

Readout pass-through
--------------------

``readout_out`` equals ``readout_in`` delayed by exactly two rising ``clk`` edges. The bus has no
handshake, no reset and no enable. Both register stages sit where the bus crosses the gap between the
SRAMs, at the height of the memory channel, so the wire from the west edge to stage 1 and the wire from
stage 2 to the east edge each span about half the block.

The west neighbour connects ``readout_in`` and the east neighbour ``readout_out`` in the order of the
generated pin lists ``readout_west_pins.csv`` and ``readout_east_pins.csv``. Bit 0 is at the bottom and the
bits rise by one Metal3 pin pitch each. Bit i of ``readout_out`` lies exactly at the height of bit i of
``readout_in``, on the same layer, so a neighbour at either side sees the same order. The generator checks
this alignment and the order on the database, and writes no list if either fails.

Hand-off views
--------------

``make handoff`` builds the views from the routed and extracted database into ``build/handoff/``. In run4,
``make signoff`` ran it on the final stage's database (``build/final/straw_trigger.odb``). The flow after
run4 builds the views from the database of the ECO round (``build/eco/``). Each timing view is written in an
OpenROAD session of its own with only its corner loaded, from the functional constraints without
``set_driving_cell``, so that neither another corner's clock-to-output nor the assumed input driver enters
its arcs.

.. list-table:: Views
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - ``straw_trigger.gds``
     - layout with the kit's cell and SRAM layouts, as streamed by the final stage
   * - ``straw_trigger.lef``
     - abstract from ``write_abstract_lef -bloat_occupied_layers``, supply pins on TopMetal1. It carries no
       antenna figures.
   * - ``straw_trigger.v``
     - final netlist, without filler cells
   * - ``straw_trigger_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models at 1.08 V and 125 C, 1.20 V and 25 C, and 1.32 V and -40 C (SRAMs at -55 C, as the
       kit characterises them), functional mode with ``scan_en`` and ``test_mode`` low
   * - ``straw_trigger_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics of the routed wires, extracted once at nominal with the kit's rules, which hold one
       model. The same extraction is written unchanged to all three files.
   * - ``straw_trigger_func.sdc``, ``straw_trigger_shift.sdc``
     - the block's constraints of each mode as timed on this layout, written by ``write_sdc``, with the
       reference registers of the port budgets named
   * - ``readout_west_pins.csv``, ``readout_east_pins.csv``, ``north_pins.csv``, ``south_pins.csv``
     - every signal pin of the edge in order along it (south to north, or west to east): order, pin, edge,
       layer and centre in um

Sign-off extracts the same nominal parasitics and then scales every capacitance by +12% for the slow corner
and by -12% for the fast corner. run4's hand-off files equal sign-off's typical extraction, so the slow
file holds less capacitance and the fast file more than sign-off timed with.

run4's netlist is wrong at the eight ``scan_in`` pins. Each pin's net is written under an internal name,
so the netlist shows the pin on its port buffer's output and leaves the net that feeds the buffer, directly
or through a hold buffer, without a driver. Sign-off reports these nets as undriven and as having drivers
that fight. The layout connects each pin to the input side as intended. Since commit 8dbee0a the port
keeps the net of its own name and the buffer drives a new net towards the chain, which a netlist written
from the stitched block shows; no whole run has yet judged it.

``HANDOFF_FROM`` names the database folder, and ``HANDOFF_ESTIMATE=1`` allows views with estimated
parasitics from a placed database for trials. An earlier trial built the views that way from the placed
database of commit 7ab2452. The Liberty views run side by side under ``make -j``. Views from an unrouted
database are never delivered, and without ``HANDOFF_ESTIMATE=1`` the parasitics target stops on one.

Estimates
---------

* The SRAM figures rest on the kit's Liberty models and LEF abstracts of the six macros.
* The chip's share of static drop is an estimate for the assumed TopMetal2 grid, and the block's drop
  was analysed with current fed only at that grid's assumed crossings.
* The hand-off Liberty views are timed on the nominal extraction at every corner. At the slow corner they
  are therefore more optimistic than sign-off. In run4 the slow view's own session found a worst setup
  slack of -0.539 ns against -1.034 ns at sign-off.

What the chip supplies
----------------------

* TopMetal2 straps for VDD and VSS over the whole block, horizontal, each net at a 75.6 um pitch or
  denser, with vias to every TopMetal1 strap that they cross. A sparser grid must be agreed, because the
  block's drop limit assumes this one.
* No chip wiring on Metal1 to TopMetal1 over the outline. Signals that cross the block use TopMetal2
  between the supply straps.
* An antenna diode (``sg13g2_antennanp``) beside each of the block's input pins and beside each chip gate
  that a block output drives, placed before global routing, since the LEF gives the router no antenna
  figures.
* ``clk`` at 140 MHz and ``cfg_clk`` at 40 MHz, asynchronous to each other, both running whenever a reset
  is asserted, with the chip's ``clk`` tree balanced to the insertion delay in the Liberty views.
* ``rst_n`` and ``cfg_rst_n`` from the chip's reset control, asynchronous, active low.
* ``scan_en`` and ``test_mode`` held low in functional operation, and the eight scan chains connected to
  the chip's test access.
* Drivers and loads on every port within the budgets above, and the readout bus joined bit for bit in the
  order of the pin lists.
