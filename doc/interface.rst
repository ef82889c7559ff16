straw_trigger interface
=======================

This document gives what is seen at the ports and registers of ``straw_trigger``: every port, the
handshakes, every register, the behaviour around each reset, and the outcome wherever two requests can meet
on one address or resource. The function behind the ports is given in the specification, and the reference
model ``model/straw_model.py`` computes every primitive and counter from the accepted words and the
configuration.

Ports
-----

All inputs of a clock domain are sampled at the rising edge of its clock, and all outputs are driven from
flops of that clock. Minimum port delays are 0 ns. The budgets are external delays within the clock period.

.. list-table:: Ports
   :header-rows: 1
   :widths: 20 7 7 17 27 22

   * - Port
     - Dir
     - Width
     - Clock
     - Edge of the die
     - Budget
   * - ``clk``
     - in
     - 1
     - 7.142 ns
     - south, centre
     -
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - south
     -
   * - ``cfg_clk``
     - in
     - 1
     - 25.0 ns
     - south
     -
   * - ``cfg_rst_n``
     - in
     - 1
     - asynchronous
     - south
     -
   * - ``hit_data``
     - in
     - 128
     - ``clk``
     - north, lane n west of lane n + 1
     - 2.9 ns input
   * - ``hit_valid``
     - in
     - 4
     - ``clk``
     - north, beside its lane
     - 2.9 ns input
   * - ``hit_ready``
     - out
     - 4
     - ``clk``
     - north, beside its lane
     - 2.9 ns output
   * - ``readout_in``
     - in
     - 130
     - ``clk``
     - west
     - 3.2 ns input
   * - ``readout_out``
     - out
     - 130
     - ``clk``
     - east, bit i at the height of ``readout_in[i]``
     - 3.2 ns output
   * - ``trig_valid``
     - out
     - 1
     - ``clk``
     - south
     - 3.6 ns output
   * - ``trig_data``
     - out
     - 32
     - ``clk``
     - south
     - 3.6 ns output
   * - ``reg_req``
     - in
     - 1
     - ``cfg_clk``
     - south
     - 10 ns input
   * - ``reg_write``
     - in
     - 1
     - ``cfg_clk``
     - south
     - 10 ns input
   * - ``reg_addr``
     - in
     - 16
     - ``cfg_clk``
     - south
     - 10 ns input
   * - ``reg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - south
     - 10 ns input
   * - ``reg_ack``
     - out
     - 1
     - ``cfg_clk``
     - south
     - 10 ns output
   * - ``reg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - south
     - 10 ns output
   * - ``scan_en``
     - in
     - 1
     - static in ``func``
     - south
     - ``shift`` only
   * - ``test_mode``
     - in
     - 1
     - static in ``func``
     - south
     - ``shift`` only
   * - ``scan_in``
     - in
     - 8
     - ``clk`` (chains 0 to 6), ``cfg_clk`` (chain 7)
     - south
     - ``shift`` only
   * - ``scan_out``
     - out
     - 8
     - ``clk`` (chains 0 to 6), ``cfg_clk`` (chain 7)
     - south
     - ``shift`` only

There are 534 signal pins: 136 on the north edge, 130 on the west, 130 on the east and 138 on the south.
In the functional mode ``scan_en`` and ``test_mode`` are held low. Until scan insertion ``scan_out`` is
driven low.

Hit streams
-----------

Lane n takes its words on ``hit_data[32n+31:32n]`` with ``hit_valid[n]`` and ``hit_ready[n]``. The hit
word format is given in the specification. A word transfers at a rising ``clk`` edge at which both
``hit_valid[n]`` and ``hit_ready[n]`` are high. Only transfers count: the block places no rule on
``hit_data`` or ``hit_valid`` in cycles without a transfer.

``hit_ready`` comes from a flop. A skid buffer behind it takes every word that is offered while
``hit_ready`` is high, so a lane can accept a word in every cycle and never loses one that it accepted
while its pipeline stalls. ``hit_ready`` is low while the data-path reset is active, while a lane holds
after its first trailer during start-up, while a lane is stalled by its road search, and while a lane is
six slots ahead of the slowest lane (the lead limit of the specification).

Each lane sends the trailer of every slot and its slots in increasing order modulo 16. A lane that starts
sending in mid-stream is served: after every data-path reset each lane discards its words up to and
including its first trailer, and the lanes start together at the common start slot. The first trailers of
the four lanes after a data-path reset must lie within seven slots of each other. The lead limit keeps the
block's own holds from moving the links further apart than six slots.

Trigger primitive
-----------------

``trig_valid`` is high for one ``clk`` cycle per primitive, and ``trig_data`` carries the primitive in that
cycle. Primitives can follow in consecutive cycles. There is no back-pressure, so the receiver takes every
primitive. ``trig_data`` is meaningful only while ``trig_valid`` is high. The primitive format is given in
the specification. Primitives leave in slot order, one for every slot from the common start slot on, with
or without candidates.

Readout pass-through
--------------------

``readout_out`` equals ``readout_in`` delayed by exactly two rising ``clk`` edges. The bus has no handshake,
no reset and no enable. It runs through every reset and whatever CONTROL.run holds.

Register port
-------------

Handshake
~~~~~~~~~

The register port is a four-phase request and acknowledge handshake on ``cfg_clk``. One request is served
at a time.

1. The master drives ``reg_write``, ``reg_addr`` and, for a write, ``reg_wdata``, and raises ``reg_req``.
   These may change in the same cycle as ``reg_req`` rises, and they must stay stable from the first edge at
   which ``reg_req`` is sampled high until ``reg_ack`` is sampled high.
2. The block performs the access in the ``clk`` domain and raises ``reg_ack``. For a read, ``reg_rdata``
   holds the read data from the cycle in which ``reg_ack`` rises until ``reg_ack`` falls. For a write,
   ``reg_rdata`` is 0 while ``reg_ack`` is high.
3. The master drops ``reg_req``, at the earliest in the cycle after it samples ``reg_ack`` high.
4. The block drops ``reg_ack`` at the first edge at which it samples ``reg_req`` low. The master raises the
   next request at the earliest in the cycle after it samples ``reg_ack`` low.

After power-up the master holds ``reg_req`` low at one ``cfg_clk`` edge at least before its first request,
as a master in reset does: the port's note that an acknowledge was taken (under Reset during a register
access) has no reset, and that edge clears it.

The request crosses into ``clk`` through a two-flop synchroniser and the completion returns through a
two-flop synchroniser into ``cfg_clk``. ``reg_ack`` rises 4 to 7 ``cfg_clk`` cycles after ``reg_req`` is
first sampled high (est.). A road-table access can wait a few ``clk`` cycles more for its SRAM cycle. The
block acknowledges every request within 16 ``cfg_clk`` cycles of the first edge that samples ``reg_req``
high with both sides of the port out of reset. Every address is acknowledged, including unlisted ones. A
read returns its register as it stands at one ``clk`` edge between the first ``cfg_clk`` edge that samples
``reg_req`` high and the rise of ``reg_ack``.

Register map
~~~~~~~~~~~~

Addresses are word addresses. Fields not listed read 0 and ignore writes. Unlisted addresses read 0 and
ignore writes. The cut registers, the drift table and CONTROL are reset by ``cfg_rst_n`` alone. The
counters are cleared by every data-path reset. The road tables are never reset.

.. list-table:: Registers
   :header-rows: 1
   :widths: 17 20 27 18 8

   * - Address
     - Name
     - Fields
     - Reset value
     - Access
   * - 0x0000
     - ID
     - [31:0]
     - 0x5354_0001
     - RO
   * - 0x0001
     - CONTROL
     - [0] run
     - 0
     - RW
   * - 0x0002
     - STATUS
     - [0] datapath_in_reset
     - 1 after a reset
     - RO
   * - 0x0010
     - PAIR_SUM
     - [10:0]
     - 1750
     - RW
   * - 0x0011
     - PAIR_TOL
     - [9:0]
     - 100
     - RW
   * - 0x0012
     - SCALE
     - [7:0] SCALE_UP, [15:8] SCALE_DOWN
     - 13, 13
     - RW
   * - 0x0013
     - CUT_TY
     - [15:0]
     - 200
     - RW
   * - 0x0014
     - BEAM
     - [15:0] BEAM_TX, [31:16] BEAM_TY, signed
     - 600, 0
     - RW
   * - 0x0015
     - K_P
     - [23:0]
     - 13,500,000
     - RW
   * - 0x0016
     - C0
     - [15:0] signed
     - 26322
     - RW
   * - 0x0017
     - C1
     - [15:0]
     - 832
     - RW
   * - 0x0018
     - C2
     - [15:0]
     - 277
     - RW
   * - 0x0019
     - C3
     - [15:0]
     - 5153
     - RW
   * - 0x001A
     - R1
     - [15:0] signed
     - 0
     - RW
   * - 0x001B
     - R2
     - [15:0] signed
     - 1000
     - RW
   * - 0x001C
     - R3
     - [15:0] signed
     - 2600
     - RW
   * - 0x001D
     - M2_CENTER
     - [15:0] signed
     - 500
     - RW
   * - 0x0020 + n
     - LANE_ERRORS, lane n = 0 to 3
     - [7:0], saturating
     - 0
     - RO
   * - 0x0024 + a
     - LOST_POINTS, arm a = 0, 1
     - [15:0], saturating
     - 0
     - RO
   * - 0x0026 + a
     - MAP_OVERWRITES, arm a = 0, 1
     - [15:0], saturating
     - 0
     - RO
   * - 0x0028
     - LOST_ARMS
     - [15:0], saturating
     - 0
     - RO
   * - 0x0100 + i
     - DRIFT, segment i = 0 to 31
     - [25:16] offset, [9:0] slope
     - 0
     - RW
   * - 0x1000 + 2e
     - ROAD0 entry e low, e = 0 to 255
     - [31:0] = entry[31:0]
     - none
     - RW
   * - 0x1001 + 2e
     - ROAD0 entry e high
     - [15:0] = entry[47:32]
     - none
     - RW
   * - 0x1200 + 2e
     - ROAD1 entry e low
     - [31:0] = entry[31:0]
     - none
     - RW
   * - 0x1201 + 2e
     - ROAD1 entry e high
     - [15:0] = entry[47:32]
     - none
     - RW

Signed fields read back as their 16-bit two's-complement pattern. STATUS.datapath_in_reset is 1 while the
core reset of the data path is active, that is from a reset or CONTROL.run = 0 until the core leaves reset.

Road tables
~~~~~~~~~~~

A road-table entry has 48 bits and is reached through two addresses. A write of a low word stores the data
in a write holding register, and a write of a high word writes {high word[15:0], write holding register}
into the entry that the high word's address names. A read of a low word reads the entry, returns bits 31:0
and copies bits 47:32 into a read holding register, and a read of a high word returns the read holding
register. Both holding registers are shared by the two tables and reset to 0 by ``cfg_rst_n``. An entry is
therefore written low word first and read low word first.

Loading a configuration
~~~~~~~~~~~~~~~~~~~~~~~

After ``cfg_rst_n``, and at power-up, CONTROL.run is 0 and the data path is held in reset. Software writes
the cut registers, the 32 drift segments and both road tables, and then writes CONTROL.run = 1. A
``rst_n`` alone leaves CONTROL.run and the configuration as they were, so the data path restarts as soon as
``rst_n`` is released. ``Config.register_writes()``
of the reference model gives this sequence for a configuration.

Resets at the ports
-------------------

Both reset inputs are asynchronous and active low. Each is synchronised by two flops in every clock domain
that uses it, on assertion and on release, unless ``test_mode`` is high. Since assertion is synchronous as
well, a reset must stay low for at least three ``cfg_clk`` cycles (75 ns) with both clocks running, so
that every domain sees it. A shorter pulse can be missed by one domain and not by another.

.. list-table:: Effect of each reset
   :header-rows: 1
   :widths: 22 26 26 26

   * - Condition
     - Hit ports and ``trig_*``
     - Register port
     - Kept
   * - ``rst_n`` low
     - ``hit_ready`` and ``trig_valid`` low
     - serves requests, counters read 0, STATUS reads 1
     - cut registers, drift table, CONTROL, road tables
   * - ``cfg_rst_n`` low
     - ``hit_ready`` and ``trig_valid`` low
     - ``reg_ack`` low, no request served
     - road tables
   * - CONTROL.run = 0
     - ``hit_ready`` and ``trig_valid`` low
     - serves requests, counters read 0, STATUS reads 1
     - everything but the data path

Assertion
~~~~~~~~~

``hit_ready`` and ``trig_valid`` fall at the third rising ``clk`` edge after ``rst_n`` or ``cfg_rst_n``
falls (two synchroniser flops and the port-reset flop), or at the fourth when the synchroniser resolves
late, and the rest of the data path is cleared one edge later. Words transferred before ``hit_ready`` falls are regular transfers and are lost with the reset. A
primitive that was due when ``trig_valid`` is cleared is lost. The write of CONTROL.run = 0 acts in the same
way from the edge at which it lands in the ``clk`` domain, so ``hit_ready`` is low before ``reg_ack`` of that
write rises. ``reg_ack`` is held low from the second rising ``cfg_clk`` edge after ``cfg_rst_n`` falls, or the third
when the synchroniser resolves late. The cut registers, the drift table and CONTROL are cleared at the
second or third rising ``clk`` edge after that ``cfg_clk`` edge, and leave reset the same number of ``clk`` edges
after the register port does.

Release and the first access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The data path leaves reset when the last of its three conditions ends: ``rst_n`` and ``cfg_rst_n`` high,
and CONTROL.run = 1. ``hit_ready`` then rises within six rising ``clk`` edges, and a word offered in the
first cycle with ``hit_ready`` high is accepted as the lane's first word after the reset. It is discarded
unless it is the lane's first trailer, by the start-up rule. After a write of CONTROL.run = 1 that ends the
data-path reset, ``hit_ready`` rises on every lane before ``reg_ack`` of that write rises.

A request raised in the first ``cfg_clk`` cycle after ``cfg_rst_n`` rises, or held through the reset, is
performed once both sides of the register port have left reset, and is acknowledged as usual.

The pass-through is not reset and shows no effect of any reset.

Requests that meet
------------------

Register access and road search on a road table
  The search inserts a bubble at its issue stage while a register request for its road table is pending,
  and the access takes the SRAM port in that cycle. The access always completes and the search loses one
  cycle. A read returns the entry as last written. A write while CONTROL.run is 1 is seen by the points
  that read the table after it. Which point is the first cannot be told from the ports, so road tables are
  written while CONTROL.run is 0.

Back-to-back candidates of one slot
  Each candidate reads the entry that the previous cycle's candidate wrote. The result equals applying the
  candidates one after the other: a lower key replaces the best, an equal key keeps the older best, and the
  count of the candidate's region saturates at 7.

Close and candidate of one slot in the same cycle
  The candidate is included in the slot's primitive through the bypass, and the entry is then cleared. A
  candidate of another slot in the same cycle as a close updates its own entry. A close never comes before
  a candidate of its own slot.

Two points in one map cell
  The later point replaces the earlier one, and MAP_OVERWRITES of the arm is incremented once per
  replacement. The slot is not flagged as lost.

Write and read of the same register
  The port serves one request at a time in the order given, so a read after a write returns the written
  value, limited to the register's fields. A read of a road table's high word returns the read holding
  register and not a word just written, so an entry is read back low word first. A counter read while it
  is incremented returns its value before or after the increment, never a mixture.

Drift-table write while hits are converted
  The new segment replaces the old one at one ``clk`` edge. Every hit is converted with either the old or
  the new segment as a whole, never with a mixture of old offset and new slope. Which hit is the first to use
  the new segment cannot be told from the ports. A cut register written while a candidate is in the kick
  unit can be applied to that candidate in some stages only. Both are therefore written while CONTROL.run
  is 0, and the reference model assumes so.

Road-table holding registers
  A low word written to one table followed by a high word written to the other table writes the held low
  word into the other table's entry. A high-word read after a low-word read of the other table returns the
  other table's high word.

Reset during a register access
  ``rst_n`` and CONTROL.run do not affect the register port, and an access during them completes as usual.
  ``cfg_rst_n`` during an access holds ``reg_ack`` low from the edge given under Assertion. A completion
  that is already on its way can raise ``reg_ack`` before that edge, at the first ``cfg_clk`` edge after
  ``cfg_rst_n`` falls at the latest, and the read data is then the register as the access found it, so the
  master can take it. The registers behind the port are still out of reset then, since they enter reset
  after the port. An access whose acknowledge the master has sampled is complete: if the master keeps
  ``reg_req`` high through the reset, the port does not serve it again, and it takes the next request only
  after it has sampled ``reg_req`` low, which the master may drop at any edge before or after the release.
  If the master keeps ``reg_req`` high through the reset without having sampled an acknowledge, the access
  is performed after the release and acknowledged once. ``reg_ack`` rises only while ``reg_req`` is high, so
  it never answers a request other than its own. A write to a cut register, the
  drift table or CONTROL then takes effect after the reset has cleared them. The reset also clears the
  road-table holding registers, so a high-word write performed after the release stores 0 in bits 31:0 of
  the entry, and a road-table write may also have been performed before the reset. Software therefore
  reloads the configuration after ``cfg_rst_n``, as it must anyway for the cleared registers. If the master
  drops ``reg_req`` during the reset without an acknowledge, the access may or may not have been performed,
  and no acknowledge rises for it after the edge at which ``reg_req`` was last sampled high. One that rose
  at that edge (at the latest the first ``cfg_clk`` edge after ``cfg_rst_n`` falls) is seen high at the next
  edge, after the drop.

Reset during traffic
  Every word, point, arm and candidate in flight and every open slot is lost. No primitive leaves for a slot
  that was open at the reset. After the release, the first primitive is that of the common start slot.
