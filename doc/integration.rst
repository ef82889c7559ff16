straw_trigger integration notes
===============================

``straw_trigger`` is delivered as one hard macro for the IHP SG13G2 process. It holds about 70,000 placed
instances, six of them SRAMs, runs on a 140 MHz compute clock and a 40 MHz configuration clock, and uses
Metal1 to TopMetal1. TopMetal2 is left to the chip, which must bring the supplies to the block on TopMetal2
and may cross the block with signals on TopMetal2 only. A 130-bit readout bus of the front-end receiver, the
west neighbour, passes through the block to the east neighbour with two register stages.

The figures in these notes come from the placed database after setup repair (``make resize``) of commit
7ab2452, unless stated otherwise. The outline, the pins and the supply straps are set by the floorplan and
power-grid stages, which the later stages do not change. Timing figures of that database are
placement-stage estimates.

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
     - 2,049.60 x 1,580.04 um
   * - core
     - 7.68 um to 2,041.92 um in x, 7.56 um to 1,572.48 um in y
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
     - 1.92 um pitch, lane n west of lane n + 1. Lane 0 spans x = 230.40 to 293.76 um, lane 1 738.72 to
       802.08 um, lane 2 1,247.52 to 1,310.88 um and lane 3 1,755.84 to 1,819.20 um. Each lane's
       ``hit_valid`` and ``hit_ready`` follow its 32 data bits.
   * - west
     - ``readout_in``
     - 130
     - 0.84 um pitch, bit 0 at the bottom (y = 840.42 um), bit 129 at y = 948.78 um
   * - east
     - ``readout_out``
     - 130
     - bit i at the height of ``readout_in[i]``
   * - south
     - scan ports, ``trig_*``, ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``, register port
     - 138
     - 1.92 um pitch. ``clk`` at the centre (x = 1,024.80 um), the trigger primitive just west of it and
       ``rst_n`` just east. The scan ports lie at x = 499.20 to 531.84 um and the register port with
       ``cfg_clk`` and ``cfg_rst_n`` at x = 1,452.00 to 1,613.28 um.

The exact position of every pin is in the generated pin lists (see Hand-off views).

Power
-----

The block has one supply, VDD and VSS at 1.2 V nominal. Its supply pins are vertical TopMetal1 straps,
4.0 um wide, 27 for each net. Each net repeats at a 75.6 um pitch. The first VSS strap runs from x = 23.68
to 27.68 um and each VDD strap lies 37.8 um east of a VSS strap. The straps run from y = 6.93 um to
1,573.11 um (VSS) and from 7.34 um to 1,572.70 um (VDD). Inside the block the Metal1 followpins reach the
straps through via stacks, and each SRAM is fed by Metal5 stripes joined to the straps.

The block's static IR drop is limited to 3% of the supply on each rail, with current fed only where the
chip's TopMetal2 straps are assumed to cross the block's straps. The assumption is horizontal TopMetal2
straps for VDD and for VSS, each net at a 75.6 um pitch over the whole block. The chip's own static drop
down to those crossings, about 0.7% (est.), adds to the block's, so a cell of the block sees up to about
3.7% drop. The block's drop has not been analysed yet.

A trial top that read the trial LEF (see Hand-off views), placed the block and ran ``pdngen`` with TopMetal2
straps at this pitch joined every TopMetal1 strap of both nets through a macro grid with only
``add_pdn_connect -layers {TopMetal1 TopMetal2}``, with 567 vias on each net.

Clocks
------

``clk`` (7.142 ns, 140 MHz) runs the data path, the SRAMs, the pass-through and the configuration storage.
It enters at the centre of the south edge, and the block's clock tree is built from there northward
through the gap between the SRAMs. The Liberty views of the routed block include that tree's insertion
delay in every arc, so the chip's tree reaches the block's ``clk`` pin ahead of the chip's own registers by
about that delay.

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

The constraints assume that every input is driven by an ``sg13g2_buf_4`` and that every output drives
10 fF. The resets carry no budget of their own. Their spread across the block is bounded to 7.0 ns. The
scan ports are timed only in the shift mode, against the clock of their chain (chains 0 to 6 on ``clk``,
chain 7 on ``cfg_clk``), with 10 ns each way at 50 ns.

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

``make handoff`` builds the views from the final database (``build/final/straw_trigger.odb``) into
``build/handoff/``. Each timing view is written in an OpenROAD session of its own with only its corner
loaded, from the functional constraints without ``set_driving_cell``, so that neither another corner's
clock-to-output nor the assumed input driver enters its arcs.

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
     - parasitics extracted with the kit's rules. The rules hold one model, so the three files hold the
       same extraction.
   * - ``straw_trigger_func.sdc``, ``straw_trigger_shift.sdc``
     - the block's constraints of each mode as timed on this layout, written by ``write_sdc``, with the
       reference registers of the port budgets named
   * - ``readout_west_pins.csv``, ``readout_east_pins.csv``, ``north_pins.csv``, ``south_pins.csv``
     - every signal pin of the edge in order along it (south to north, or west to east): order, pin, edge,
       layer and centre in um

The views have so far been built only as a trial, from the placed database named at the top of these notes
(``HANDOFF_FROM`` names its folder and ``HANDOFF_ESTIMATE=1`` allows estimated parasitics). The targets took
3.5 minutes in sequence with four threads, and the Liberty views run side by side under ``make -j``. Views
from an unrouted database are never delivered, and without ``HANDOFF_ESTIMATE=1`` the parasitics target
stops on one.

Estimates
---------

* The SRAM figures rest on the kit's Liberty models and LEF abstracts of the six macros. The SRAM read path
  and the clock lead at the SRAM clock pins are estimates until the routed block is extracted.
* Timing of the placed database uses estimated parasitics and ideal clocks, and the trial views written
  from it have no insertion delay in their arcs.
* The chip's share of static drop is an estimate for the assumed TopMetal2 grid.
* The extracted parasitics come from a single nominal model at every corner.
* The block's static drop has not been analysed, so its 3% is a limit and not yet a result.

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
