straw_trigger specification
===========================

``straw_trigger`` is the Level-0 track trigger of the straw spectrometer. It takes the hit streams of the
four straw chambers, forms space points in each chamber, pairs the points of chambers 1 and 2 (upstream of
the magnet) and of chambers 3 and 4 (downstream) into track arms, matches each downstream arm with the best
upstream arm of its event slot, and computes the momentum and the missing mass squared of the candidate
against the nominal beam. For every event slot it emits one 32-bit trigger primitive that holds the best
candidate and a count of candidates in each of four missing-mass regions.

The block is one flat IHP SG13G2 block on a 140 MHz compute clock (``clk``, 7.142 ns) with about 31,000
standard cells (est.) and six SRAM macros. A 40 MHz configuration clock (``cfg_clk``, 25 ns) runs the
register port. A 130-bit readout bus of the neighbouring front-end receiver passes through the block from
west to east. The ports and registers, their timing and the outcome of colliding requests are given in the
interface document. This document gives the function and the implementation plan.

Arithmetic is two's complement throughout. A right shift of a signed value is arithmetic, so it rounds
towards minus infinity. A product is truncated by dropping low bits, and every narrowing saturates. The
notation sat14, sat16 and usat16 means clamping to [-8192, 8191], [-32768, 32767] and [0, 65535].

Data flow
---------

Each chamber has its own lane (lanes 0 to 3 serve chambers 1 to 4). A lane converts each hit's drift time
to a radius, finds a staggered partner hit in a window of recent hits, turns the pair into a coordinate of
the hit's view, and combines the views into space points. Lanes 0 and 2 are the queue lanes: their points
are kept in arrival order in a point queue. Lanes 1 and 3 are the map lanes: their points are written into a
cell map addressed by position. Arm 0 (upstream) is formed from lanes 0 and 1, arm 1 (downstream) from
lanes 2 and 3.

Once both chambers of an arm have ended a slot, that arm's road search reads each queued point of the
slot, looks up the road table at the point's position, reads the map cell that the table names, and forms
an arm when the map point lies in the allowed window. The arm match compares every downstream arm with the
upstream arms of its slot and passes the best one, as a candidate, into the kick unit. The kick unit
computes the missing mass squared and gives the decision table a compare key and a region index. The
decision table keeps one entry per slot and emits the primitive when the slot closes.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 8 74

   * - Unit
     - Copies
     - Function
   * - ``lane``
     - 4
     - skid buffer behind the registered ``hit_ready``, slot tracking, ``drift_convert``, ``hit_window``,
       ``point_builder`` and the output register towards the road search
   * - ``drift_table``
     - 1
     - 32 drift segments in flops with four read ports, written through the register port
   * - ``slot_align``
     - 1
     - common start slot of the four lanes after a data-path reset
   * - ``lane_lead``
     - 1
     - lead limit, which holds a lane that runs six slots ahead of the slowest lane
   * - ``road_search``
     - 2
     - point queue or cell map control of both pairing memories of one arm, road table reads, arm formation
   * - ``pairing_ram``
     - 4
     - wrapper of ``RM_IHPSG13_2P_256x32_c2_bm_bist`` with the read register beside the macro
   * - ``road_ram``
     - 2
     - wrapper of ``RM_IHPSG13_1P_256x48_c2_bm_bist`` with the read register beside the macro
   * - ``arm_match``
     - 1
     - upstream arm table, downstream arm queue, best-match search, slot close
   * - ``kick_unit``
     - 1
     - momentum by a pipelined divider, missing mass squared, region and key
   * - ``decision_table``
     - 1
     - 16 slot entries in flops, primitive output
   * - ``passthrough``
     - 1
     - two register stages from ``readout_in`` to ``readout_out``
   * - ``register_port``, ``config_regs``
     - 1, 1
     - ``cfg_clk`` side of the handshake, ``clk`` side decoding, cut registers and road-table arbitration
   * - ``sync_bit``, ``reset_sync``, ``clock_gate``
     -
     - wrappers of the bit synchroniser, the reset synchroniser and ``sg13g2_slgcp_1``

Hit stream
----------

Hit word
~~~~~~~~

Lane n receives its words on ``hit_data[32n+31:32n]``. Every chamber sends its hits grouped by event slot
and closes each slot with a trailer word. Slots follow each other in increasing order modulo 16.

.. list-table:: Hit word
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Meaning
   * - 31
     - trailer
     - 1 for a slot trailer, 0 for a hit
   * - 30:27
     - slot
     - event slot
   * - 26:25
     - view
     - 0 x, 1 y, 2 u, 3 v
   * - 24:23
     - layer
     - layer 0 to 3 of the view, with bit 24 the plane and bit 23 set in the odd (staggered) layer
   * - 22:16
     - straw
     - straw 0 to 127
   * - 15:12
     - reserved
     - must be 0 in a hit
   * - 11:0
     - time
     - leading time in 0.2 ns units

A trailer uses only bits 31 and 30:27, and its other bits are ignored. A hit whose reserved field is not zero
is malformed. It is dropped and counted as a lane error. This check comes before the slot check below, so a
malformed hit never closes a slot.

Slot tracking
~~~~~~~~~~~~~

Each lane keeps an open slot. A word of slot s is classified by d = (s - open slot) mod 16.

* d = 0: a hit is processed, and a trailer ends the open slot (an end event) and advances the open slot by
  one.
* d = 1 to 7 (a later slot): the lane assumes that the trailers of the open slot up to s - 1 were lost. It
  emits one end event for each of these slots, one per cycle, holding its input meanwhile, and counts one
  lane error for the word. The word is then processed as with d = 0.
* d = 8 to 15 (an earlier slot): the word is stale. It is dropped and counted as a lane error.

Every slot therefore ends exactly once in every lane, and in order. The lane error counter is 8 bits wide,
saturates at 255 and is cleared by the data-path reset.

Start-up after a data-path reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a data-path reset the lanes do not know where their streams stand. Each lane discards every word, hits
and trailers alike, malformed hits included, without counting, up to and including its first trailer. Call
the slot of lane n's first trailer f(n). The lane then holds its input (``hit_ready`` low) until all four
lanes have seen their first trailer. ``hit_ready`` falls at the third ``clk`` edge after the first trailer
is accepted, so a lane accepts at most three more words. They are kept and processed from the common start
slot on.

``slot_align`` then chooses the latest first slot. Lane i is latest when (f(i) - f(j)) mod 16 < 8 for every
lane j, and the lowest such lane index wins. If no lane satisfies this, which needs first slots spread over
more than half of the slot range, lane 0 is taken. The common start slot is C = f(latest) + 1 mod 16. C is
given to all four lanes, both road searches and the arm match, and every lane opens slot C and releases its
input in the same cycle.

A lane that started behind then sees words of slots before C. From its release until its first word with
d = 0 to 7, such stale words are dropped without counting an error. Malformed hits are counted in this phase
as at any other time and do not end it. For example, first trailers of slots 3, 5, 4 and 5 give C = 6.
Lane 0 then drops its words of slots 4 and 5 silently, and lane 2 those of slot 5.

Lead limit
~~~~~~~~~~

Once the lanes have started, ``lane_lead`` keeps every lane within ``LEAD_LIMIT`` (6) slots of the slowest
lane. Each lane reports its stream position, the slot of the next word at its port counted from the common
start slot. The position follows the slots that the lane has ended, places a stale or skipped slot where
the link put it, and adds every trailer that has been accepted but has not yet left the skid buffer. A lane
holds ``hit_ready`` while its next word could take it more than six slots past the lowest position, a word
that its raised ``hit_ready`` may already be taking included. The slowest lane is never held by this rule.

Without the limit the block's own back-pressure could move the links apart without bound. Within an arm the
map lane runs on into its map buffer while its queue lane is held, and across the arms the downstream lanes
run on until the arm queue holds 16 entries. A data-path reset would then find first trailers more than
seven slots apart, which the start-up rule cannot resolve, and every later primitive would combine
different events. With the limit, the positions of the lanes stay within six slots of each other from the
first cycle in which they are, so a later reset finds the first trailers within six slots. Links that
start further apart are brought within the limit by holding the leading lanes. The hold costs no sustained
rate, because the arm match takes the slots in order at the pace of the slower arm.

Lane processing
---------------

Drift conversion
~~~~~~~~~~~~~~~~

The segment is time[11:7] and the fraction time[6:0]. The drift table entry of the segment holds a 10-bit
offset and a 10-bit slope. The 17-bit product slope x fraction is shifted right by 7 bits and added to the
offset, and the sum is saturated to 1023. The radius is 10 bits in 5 um units. For example, an entry of
offset 100 and slope 300 converts time 740 (segment 5, fraction 100) to 100 + floor(30000 / 128) = 334.

All four lanes read the shared ``drift_table`` in the same stage, through four read ports. The conversion
takes three stages (est.).

Hit window
~~~~~~~~~~

The window holds the last ``WINDOW_DEPTH`` hits of the lane (6 in ``straw_pkg``), each as slot, view, layer,
straw and radius with a valid bit. Entry 0 is the newest. Every hit is compared with all entries in one
cycle and is then shifted in, so the next hit sees it. The slot, view, layer and straw comparisons are
made as the hit enters the probe register, against the window as it will stand one cycle later, so the
probe cycle holds only the radius test and the choice of the newest match. The window moves only when a hit or a slot end
passes (its clock is gated). Every slot end, real or implied, clears all valid bits, because an entry
left from 16 slots earlier would otherwise carry the same 4-bit slot. The data-path reset also clears
every valid bit.

A hit h matches entry e when all of these hold:

* e is valid, and e has the slot, the view and the plane of h.
* e is in the other layer of the plane (layer bit 0 differs).
* the straws are adjacent. With se the straw of the even-layer hit and so that of the odd-layer hit, this
  means se = so or se = so + 1.
* the radius sum is consistent with the stagger, abs(r(h) + r(e) - PAIR_SUM) <= PAIR_TOL.

The lowest-index (newest) matching entry is taken. A match passes the pair (slot, view, plane, w(h), w(e),
r(h)) to the point builder, and a hit without a match gives nothing. Either way the hit enters the window.

The wire position in 0.25 mm units is w = 70 straw + 35 layer[0] + 17 layer[1] - 4480 (signed 14 bits,
from -4480 to 4462). The hit window takes two stages.

Point builder
~~~~~~~~~~~~~

A pair gives the coordinate of its view. The radius is converted to 0.25 mm units as rq = (r(h) x 41) >> 11,
and the track lies between the two wires, so c = sat14(w(h) + rq) if w(e) > w(h) and sat14(w(h) - rq)
otherwise.

The builder keeps the latest coordinate of each view (x, y, u and v), each with a valid bit. A new
coordinate of view V is stored, and if the partner view (x with y, u with v) is valid a point is emitted:

* x and y: the point is (x, y) from the new coordinate and the kept partner.
* u and v: the stereo views are rotated by 45 degrees, X = sat14(((U - W) x 181) >> 8) and
  Y = sat14(((U + W) x 181) >> 8), with U the u coordinate and W the v coordinate.

The kept coordinates are cleared at every end event of the lane, real or implied, and by the data-path
reset. A second coordinate of a view in the same slot replaces the first and forms another point with the
kept partner. Each pair gives at most one point. The point builder takes three stages (est.).

.. list-table:: Point word (``point_t``)
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 31:18
     - x
     - signed, 0.25 mm units
   * - 17:4
     - y
     - signed, 0.25 mm units
   * - 3:0
     - slot
     - event slot

Lane output stream
~~~~~~~~~~~~~~~~~~

A lane sends at most one item per cycle to its road search: a point, or the end event of a slot. An item
moves when the lane's output is valid and the road search is ready. While an item waits in the output
register the whole lane pipeline holds, and ``hit_ready`` falls one cycle later. The skid buffer behind the
registered ``hit_ready`` takes the words that were already offered, so no word is lost.

Pairing memories and road search
--------------------------------

Each road search owns the control of both pairing memories of its arm: port A is written by the lane and
port B is read by the search. The read data of every SRAM is registered beside the macro, so a read issued
at edge N is available in a flop after edge N + 1.

Point queue
~~~~~~~~~~~

The queue lane's memory is a circular buffer of 256 points with a 9-bit write pointer and a 9-bit read
pointer (8 address bits and a wrap bit). Beside it a slot-end FIFO of four entries holds, for each slot that
the lane has ended, the write pointer at its end, its slot and its lost flag. An end event writes a FIFO
entry and clears the lost flag of the next slot.

A point is written at the write pointer when the queue has room. When the queue is full and the slot-end
FIFO is empty, every queued point belongs to the open slot, which then already holds 256 points. The point
is dropped, the arm's lost-point counter is incremented and the open slot's lost flag is set. When the queue
is full and the FIFO is not empty, or the FIFO is full when an end event arrives, the lane is stalled until
the search frees room. The 257th and every later point of one slot is therefore always dropped, whatever the
search is doing, and a slot with more than 256 points cannot hold its lane for good.

Cell map
~~~~~~~~

The map lane's memory is addressed by {slot[0], cell}, with the 7-bit cell {x[13:10] xor 1000b,
y[13:11] xor 100b}, so it holds two slots at once in two halves. Beside it 2 x 128 valid flops record the
written cells. A point write sets the cell's valid bit. If the bit was already set, the arm's map-overwrite
counter is incremented and the new point replaces the old one. The latest point of a cell wins.

The map lane's items (points and end events) pass through a map buffer of ``MAP_BUFFER_DEPTH`` (10)
entries in flops before the memory write. No item of slot s + 2 leaves the buffer until slot s has been
searched and its half released, so the lane runs on while both halves are held and holds only when the
buffer is full. Releasing a half clears its 128 valid bits in one cycle. The two slots before the common
start slot count as released.

Road table
~~~~~~~~~~

Each arm has a road table of 256 entries of 48 bits, addressed by the first-chamber point as
{x[13:10] xor 1000b, y[13:10] xor 1000b}.

.. list-table:: Road table entry
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 47
     - en
     - the road is enabled
   * - 46:40
     - map_cell
     - cell of the second chamber's map to read
   * - 39:30
     - dx_min
     - signed, lowest allowed x2 - x1
   * - 29:20
     - dx_max
     - signed, highest allowed x2 - x1
   * - 19:10
     - dy_min
     - signed, lowest allowed y2 - y1
   * - 9:0
     - dy_max
     - signed, highest allowed y2 - y1

The bounds are inclusive. The table is written and read back through the register port, which takes the
SRAM port for one cycle per access. The search inserts a one-cycle bubble at its issue stage while a
register request is pending, so an access waits no more than two ``clk`` cycles for the port.

Search and arm formation
~~~~~~~~~~~~~~~~~~~~~~~~

Each search handles slots one at a time, in increasing order from the common start slot C. Slot k is
searched when the queue's FIFO head holds slot k and the map lane has ended slot k. The upstream search
must also wait until the arm match has closed slot k - 2 (a slot before C counts as closed), because slot k
reuses that slot's half of the upstream arm table. The downstream search issues no point while its arm
queue in the arm match could be full, counting the arms still in its own pipeline.

One queued point enters the search per cycle, in queue order. For first-chamber point (x1, y1) the search
reads the road table. If en is set it reads the map at {k[0], map_cell} together with the cell's valid bit.
An arm is formed when the bit is set, the map point's slot is k, and dx = x2 - x1 and dy = y2 - y1 (15 bits,
signed) lie within the entry's bounds. The search takes five stages (est.).

.. list-table:: Arm word (``arm_t``)
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Value
   * - 63:60
     - slot
     - k
   * - 59:46
     - x
     - x1
   * - 45:32
     - y
     - y1
   * - 31:16
     - tx
     - sat16(dx x SCALE), 2 urad units
   * - 15:0
     - ty
     - sat16(dy x SCALE), 2 urad units

SCALE is SCALE_UP for arm 0 and SCALE_DOWN for arm 1 (8 bits, unsigned). When the last point of slot k has
left the search pipeline, the search emits a done event with slot k and the FIFO entry's lost flag and pops
the FIFO entry. Map half k[0] is released a few cycles before the done event, as soon as the slot's last
map read and its valid bit have been sampled, which lets the map buffer pass slot k + 2. A done event may use a cycle of its own.

Arm match
---------

Upstream arms of slot k fill half k[0] of an arm table of 2 x 8 entries in arrival order. Arms beyond the
eighth are dropped, counted in LOST_ARMS and flag the slot as lost. The first eight arms of the slot are
kept. The upstream done event of slot k marks the half complete and records its lost flag.

Downstream arms wait in a queue of 16 entries, each holding an arm and a close flag. The downstream done
event of slot k sets the close flag of the tail entry if that entry is an arm of slot k that has not left
the queue, and otherwise pushes an entry that carries the close alone.

The head entry of slot k is processed once half k[0] is complete. Its arm d is compared with every kept
upstream arm u(i) of slot k in one cycle. The score of u(i) is usat16(abs(ty(d) - ty(u(i)))). The best arm
has the lowest score, and the lowest index wins a tie. If the best score is at most CUT_TY, a candidate
(slot, tx of the upstream arm, ty of the upstream arm, tx of the downstream arm) is sent. A downstream arm
of a slot without kept upstream arms gives no candidate. An entry with the close flag then closes slot k
with the lost flag set if either done event was lost or an upstream arm of slot k was dropped. The close
frees half k[0] and is reported to the upstream search. The arm match takes two stages.

Candidate and close travel side by side through the kick unit, one word per cycle, each with its own valid
bit. The close of a slot is therefore never behind a later candidate nor ahead of its own candidates, and it
never takes a candidate's cycle. At most one candidate leaves the arm match per cycle.

Kick unit
---------

The kick unit is fully pipelined, takes one word per cycle and never stalls. Its 16 stages
hold a pipelined divider and the multipliers, each stage within 5 ns of logic. All constants come from the
cut registers.

.. list-table:: Kick arithmetic
   :header-rows: 1
   :widths: 12 58 30

   * - Value
     - Definition
     - Width
   * - dth
     - sat16(tx_down - tx_up)
     - signed 16
   * - ad
     - min(abs(dth), 32767)
     - unsigned 15
   * - p
     - 65535 if ad = 0, else min(floor(K_P / ad), 65535)
     - unsigned 16
   * - txb, tyb
     - sat16(tx_up - BEAM_TX), sat16(ty_up - BEAM_TY)
     - signed 16 each
   * - t2
     - txb x txb + tyb x tyb
     - unsigned 32
   * - q
     - min(t2 >> 10, 65535)
     - unsigned 16
   * - r
     - (p x q) >> 16
     - unsigned 16
   * - m2
     - sat16(C0 - ((C1 x p) >> 8) - ((C2 x ad) >> 8) - ((C3 x r) >> 8))
     - signed 16, 1e-5 GeV2
   * - region
     - 0 if m2 < R1, else 1 if m2 < R2, else 2 if m2 < R3, else 3
     - unsigned 2
   * - key
     - min(abs(m2 - M2_CENTER), 4095)
     - unsigned 12

With the reset values, the candidate tx_up = 1112, ty_up = 0, tx_down = 3112 gives ad = 2000, p = 6750,
q = 256, r = 26, m2 = 26322 - 21937 - 2164 - 523 = 1698, region 2 and key 1198. The unit passes slot, key
and region with the close side band to the decision table.

Decision table
--------------

The table has 16 entries in flops, one per slot. An entry holds a best-valid bit, the best key (12 bits),
the best region (2 bits) and four 3-bit counts, one per region. Each entry has its own clock gate.

The update loop closes in one cycle: the candidate's entry is selected by a 16-to-1 multiplexer, its key
is compared with the best key, and the entry is written back with the candidate as best if the entry had no
best or the key is lower. Equal keys keep the older best. The count of the candidate's region is
incremented and saturates at 7. Key and region come from the kick unit, so the loop holds only the
multiplexer, a 12-bit compare, a 3-bit increment and the write-back. Back-to-back candidates of one slot see
each other's results, since each reads the entry written at the previous edge.

A close of slot k builds the primitive from entry k through a second 16-to-1 multiplexer outside the loop,
and clears the entry. A candidate of slot k in the same cycle is included through a bypass of the loop's
result. A candidate of another slot in the same cycle updates its own entry. The primitive is registered
and appears on ``trig_valid`` and ``trig_data`` one cycle after the close. The table takes two stages.

.. list-table:: Trigger primitive (``trig_data``)
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - 31:28
     - slot
     - the closed slot
   * - 27:25
     - cnt0
     - candidates in region 0, saturating at 7
   * - 24:22
     - cnt1
     - candidates in region 1
   * - 21:19
     - cnt2
     - candidates in region 2
   * - 18:16
     - cnt3
     - candidates in region 3
   * - 15
     - lost
     - points or upstream arms of the slot were dropped
   * - 14
     - best_valid
     - the slot had at least one candidate
   * - 13:12
     - best_region
     - region of the best candidate, 0 without one
   * - 11:0
     - best_key
     - key of the best candidate, 0 without one

A slot without candidates still gives a primitive, with all counts zero. Primitives leave in slot order,
one per slot from the common start slot on.

Pipeline and latency
--------------------

.. list-table:: Stages at 140 MHz
   :header-rows: 1
   :widths: 40 20 40

   * - Section
     - Stages
     - Note
   * - port register and skid buffer
     - 1
     - ``hit_ready`` from a flop
   * - slot tracking
     - 1 (est.)
     - one extra cycle per implied end event
   * - drift conversion
     - 3 (est.)
     -
   * - hit window
     - 2
     -
   * - point builder
     - 3 (est.)
     -
   * - lane output register
     - 1
     -
   * - road search
     - 5 (est.)
     - two SRAM reads in series, each 2 edges
   * - arm match
     - 2
     -
   * - kick unit
     - 16
     -
   * - decision table
     - 2
     - loop and output register

Within the rate condition the primitive of slot s leaves no later than cycle
:math:`\max(T_s + 48, P_{s-1} + 19) + Q_s`. :math:`T_s` is the cycle at which the last of the four trailers
of slot s is accepted, :math:`P_{s-1}` the cycle at which the primitive of slot s - 1 leaves, and
:math:`Q_s` the number of queued points of slot s in both arms together. A cycle is counted at the ``clk``
edge that transfers the word or samples ``trig_valid`` high. With idle searches a search opens 13 cycles
after the trailer and ends one cycle after its last queued point, the arm match closes the slot 16 cycles
later, and the kick unit and the decision table add 18, which gives the first term. The term
:math:`P_{s-1} + 19` covers a search of an earlier slot that is still running, an upstream search that
waits for the close of slot s - 2 and a map end event that waits behind items in the map buffer.
:math:`Q_s` counts the points of both arms, since downstream arms that wait for the upstream half delay
the close and can pause the downstream search. The common start slot has no earlier primitive, and the
first term alone bounds it. A road-table register access during the searches of the slot adds one cycle.
The bound holds on every primitive of the top-level bench's runs that stay within the rate condition. The
results do not depend on the latency. The reference model computes them without any timing.

Memories
--------

.. list-table:: Storage
   :header-rows: 1
   :widths: 26 32 42

   * - Storage
     - Size
     - Cleared by the data-path reset
   * - hit window, per lane
     - ``WINDOW_DEPTH`` x 26 bits in flops
     - valid bits
   * - drift table
     - 32 x 20 bits in flops
     - no (configuration reset)
   * - point queue, lanes 0 and 2
     - 256 x 32 bits, two-port SRAM
     - pointers only
   * - slot-end FIFO, per queue
     - 4 x 14 bits in flops
     - yes
   * - map buffer, lanes 1 and 3
     - ``MAP_BUFFER_DEPTH`` (10) x 29 bits in flops, the slot counted at its head
     - pointers
   * - cell map, lanes 1 and 3
     - 256 x 32 bits, two-port SRAM
     - no, its 2 x 128 valid bits are
   * - road table, per arm
     - 256 x 48 bits, single-port SRAM
     - no, and not by any reset
   * - upstream arm table
     - 2 x 8 x 64 bits in flops
     - valid state
   * - downstream arm queue
     - 16 entries of an arm and two flags
     - pointers
   * - decision table
     - 16 x 27 bits in flops
     - yes

SRAM contents are never used without a valid bit or a pointer that the data-path reset has cleared, except
the road tables, which software loads before it sets CONTROL.run.

Flow control
------------

Stalls
~~~~~~

These are all the conditions that hold a unit. They reach the hit ports only as ``hit_ready`` low.

* A lane holds while its output register holds an item that the road search does not take.
* A lane holds its input while it emits implied end events, one per cycle.
* After a data-path reset a lane holds from its first trailer until all four lanes have one.
* A queue lane stalls when its queue is full and its slot-end FIFO is not empty, or when the FIFO is full at
  an end event.
* A map lane stalls when its map buffer is full. The buffer passes no item of slot s + 2 until slot s has
  been searched and released.
* The upstream search waits before slot k until the arm match has closed slot k - 2.
* The downstream search issues no point while its arm queue could be full.
* A search waits for its queue's FIFO head and its map lane's end of the same slot. This is waiting for
  data rather than a stall, since no producer is held by it.
* A register access to a road table takes one cycle of that table's SRAM from the search.
* The data-path reset, including CONTROL.run = 0, holds ``hit_ready`` low.

The arm match, the kick unit and the decision table never stall.

Drops and counters
~~~~~~~~~~~~~~~~~~

.. list-table:: Drops
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Counted in
     - Flagged in the primitive
   * - malformed hit (reserved field not zero)
     - LANE_ERRORS of the lane
     - no
   * - stale word, after the start-up phase
     - LANE_ERRORS of the lane
     - no
   * - word of a later slot (implied end events)
     - LANE_ERRORS of the lane, once per word
     - no, the word is kept
   * - 257th and later point of a slot in a queue
     - LOST_POINTS of the arm
     - yes
   * - map point in an already written cell
     - MAP_OVERWRITES of the arm
     - no, the latest point is kept
   * - ninth and later upstream arm of a slot
     - LOST_ARMS
     - yes

LANE_ERRORS counters are 8 bits wide, the others 16 bits. All saturate and all are cleared by the
data-path reset.

Throughput
~~~~~~~~~~

Every lane accepts one word per cycle while it does not hold, so the block takes four hits per cycle. Each
hit gives at most one pair and each pair at most one point. A search takes one queued point per cycle and
a done event in at most one extra cycle, and the arm match passes at most one candidate per cycle to the
kick unit and the decision table, which take one per cycle without stalling. The queue lanes hold only on
the conditions listed under stalls. A map lane can also be held by slots of unequal length, and the rate
condition below states when it is not. Four hits per cycle hold only within this condition.

A map lane writes slot s + 2 only after the search has freed the map half of slot s. Until then its items
of slot s + 2 and later (points and end events) wait in the map buffer of ``MAP_BUFFER_DEPTH`` (10) entries
ahead of the map write, and one more waits in the lane's output register. An item that arrives while the
output register still waits is taken by the point builder's spare register, which holds the lane
pipeline, and ``hit_ready`` falls a cycle later. The buffer passes one item per cycle in arrival order, so
items that waited delay every item behind them, the end event of slot s + 2 included, until the buffer has
drained. A map chamber that gives an item in every cycle leaves the buffer no cycle to drain in, and the
end event of slot s + 2 then leaves as many cycles late as items of that slot waited when the half of slot
s was freed.

The cycles that decide this are given below for lanes at full rate. A word is accepted at its hit port in
cycle t, :math:`T^Q_s` and :math:`T^M_s` are the cycles at which the queue and map chambers' trailers of
slot s are accepted, :math:`Q_s` is the number of queued points of slot s, and :math:`W_s` is the map
chamber's slot s in words, trailer included.

.. list-table:: Cycles of one arm at full rate
   :header-rows: 1
   :widths: 42 58

   * - Event
     - Cycle
   * - item of the word reaches the lane output
     - t + 11
   * - end event of slot s leaves the map buffer (:math:`E_s`)
     - :math:`T^M_s + 12`, or the cycle after the item ahead of it leaves if that is later. No item of slot
       s leaves before :math:`R_{s-2}`.
   * - search of slot s opens (:math:`O_s`)
     - the latest of :math:`T^Q_s + 12`, :math:`E_s + 1`, the cycle after the marker of slot s - 1 and,
       upstream only, the cycle after the arm match has closed slot s - 2
   * - marker of slot s
     - :math:`O_s + Q_s + 1`, later by the cycles in which the downstream search pauses for room in the
       arm queue
   * - map buffer passes items of slot s + 2 (:math:`R_s`)
     - marker + 8
   * - arm match closes slot s
     - 16 cycles after the later marker of the two searches, and one cycle later for each downstream arm of
       the slot beyond the first that is still in the arm queue when the upstream half is complete

The arm match takes one entry of the downstream arm queue per cycle, and an entry of slot s only once the
upstream done event of slot s has completed its half, 13 cycles after the upstream marker. The downstream
done event sets the close flag of the slot's last arm while that arm waits, so the close leaves with the
last arm. The downstream search issues a point only while the arm queue has room for every item in its
pipeline and one more, so with its 11 stages full it pauses once four entries wait.

With both trailers of slot s in the same cycle :math:`T_s` and nothing else holding the search, the half is
freed at :math:`R_s = T_s + Q_s + 22`. The cycles by which the search opens later than the map chamber's
own trailer allows are :math:`H_s = O_s - T^M_s - 13`. They cover the lag of the queue chamber's link
behind the map chamber's, the wait of the end event behind items in the map buffer, a search of slot s - 1
that is still running and, upstream, a close of slot s - 2 that is still to come.

The rate condition is met, and ``hit_ready`` of the map lane stays high, when for every slot s the map
chamber's words accepted after its trailer of slot s + 1 and no later than cycle :math:`R_s - 10` give at
most 11 items. These are :math:`Q_s + H_s + 12 - W_{s+1}` words. If slot s + 2 ends among them, its end
event and the items of slot s + 3 count as well, and items still in the buffer at :math:`R_{s+1}` count
against slot s + 1. Slots are taken in order, since :math:`H_{s+2}` depends on the items of slot s + 2
that waited. ``rate_check`` of the reference model applies the rule cycle by cycle to whole word streams.

Since a word gives at most one item and a slot gives no point before its fourth word, a simpler form is
sufficient. It keeps every item of slot s + 2 from waiting in the map buffer, so no end event is delayed
there. Let the four lanes' trailers of each slot lie within :math:`\sigma` cycles of each other, let no
downstream slot hold more than three arms, and let :math:`A_s` be the downstream arms of slot s beyond the
first. Four hits per cycle then hold if, for every run of consecutive slots j to s,

.. math::

   \sum_{i=j}^{s} (Q_i + 2) + \sigma \le \sum_{i=j+1}^{s+1} W_i - 4

in both arms, and if the upstream search never waits for the close of slot s - 2, which holds when
:math:`Q_{s-2} + A_{s-2} + 2\sigma + 18` is at most the words of slots s - 1 and s together. The run of one
slot gives :math:`Q_s + \sigma \le W_{s+1} - 6`.

For slots of 101 and 11 words in turn at zero skew, the form allows 5 queued points per long slot on any
traffic, and the exact rule allows 24 when the long map-chamber slots start with one x pair and then y
pairs. In a run of 11-word slots the upstream search waits for the close after a slot with more than
:math:`4 - 2\sigma - A_{s-2}` queued points. At zero skew this allows 2 queued points per slot when every
queued point can form a downstream arm, and 4 when no slot has more than one. More than three downstream
arms in a slot, or arms of two slots while the downstream chamber leads, can pause the downstream search,
which adds the pause to :math:`H_s`. Each of these figures is checked by the throughput test
(``make -f tests/throughput/throughput.mk``) on the RTL and by ``rate_check``. At its bound ``hit_ready``
stays high on every lane over 60 to 400 slots, and one queued point or downstream arm more makes the map
lanes hold.

Beyond the rate condition the map lane holds through ``hit_ready`` until the search frees the half, and
the block takes fewer than four hits per cycle, which misses the requirement of four hits per cycle with no
condition. The words wait on the link and in the skid buffer, so no word is lost and the results are
unchanged. The hold delays the slot ends of that lane, so the searches of its arm and, through the close of
slot s - 2, the upstream search start later. The other lanes run on until the queue lane of that arm finds
its slot-end FIFO full or a lane would lead the slowest lane by more than six slots, and then hold as
well.

Resets, clocks and crossings
----------------------------

Resets
~~~~~~

There are two reset inputs, both active low and asynchronous. ``rst_n`` resets the compute data path and
``cfg_rst_n`` resets the register port and the configuration. Each passes a two-flop ``reset_sync`` in every
clock domain that uses it, so assertion and release both act at a clock edge. The cut registers, the drift
table and CONTROL, which lie behind the register port, take the port's synchronised reset through one more
two-flop ``reset_sync`` into ``clk``, so they enter and leave reset after the port and the port acknowledges
nothing while they are in reset.

The data-path reset is active while the synchronised ``rst_n`` is low, or the synchronised ``cfg_rst_n`` is
low, or CONTROL.run is 0. In ``clk`` the AND of the three is registered as the port reset, and the core
reset is the port reset delayed by one more flop. The port reset clears ``hit_ready`` and ``trig_valid``,
and the core reset clears the rest of the data path one cycle later. A port therefore drops its handshake
at the first edge of a reset, before the logic behind it is cleared, and accepts nothing that the logic
then loses.

* ``rst_n`` alone clears the lanes, the valid bits and pointers of the pairing memories, the searches, the
  arm match, the kick unit, the decision table and every status counter. It keeps the cut registers, the
  drift table and CONTROL, leaves the SRAM contents as they are, and does not touch the register port, which
  goes on acknowledging. The pass-through runs on.
* ``cfg_rst_n`` alone clears the register port, the cut registers, the drift table and CONTROL, and with
  them the data path, since it must not run on cleared values. The road tables keep their contents. The
  pass-through runs on.
* CONTROL.run = 0 holds the data path in reset as ``rst_n`` does. Only ``cfg_rst_n`` clears it, so after
  power-up or a configuration reset the data path stays idle until software has loaded the tables and set
  CONTROL.run. After ``rst_n`` alone CONTROL.run keeps its value and the data path restarts at release.

The interface document gives when the ports drop at the assertion of each reset and when the first
access after its release is taken.

A reset in mid-traffic loses every word, point, arm and candidate in flight and every open slot. No
primitive leaves for a slot that was open. After release the lanes go through the start-up rule above, and
the first primitive is the one of the common start slot. The status counters are cleared by every
data-path reset, including a write of CONTROL.run = 0, so software reads them while the data path runs.

Clocks and crossings
~~~~~~~~~~~~~~~~~~~~

``clk`` runs the data path, the SRAMs, the pass-through and the configuration storage. ``cfg_clk`` runs
only the ``cfg_clk`` side of the register handshake. A request crosses as a level through a two-flop
``sync_bit`` into ``clk``, while address, write data and the write flag stay stable in ``cfg_clk`` flops
until the completion, so they are sampled in ``clk`` only when the synchronised request rises. The
completion returns as a level the same way, with the read data held stable until the next request. Each
side returns its level to zero before the next request starts, so zero on both sides means that nothing is
pending. Either side can therefore be reset at any time without a stale acknowledge or a repeated access,
which a toggle scheme cannot offer, since the two sides leave reset up to two ``cfg_clk`` cycles apart.
The read data has no reset. The ``clk`` side enters reset only after the port, so a completion that is
already in the ``cfg_clk`` synchroniser when ``cfg_rst_n`` falls is acknowledged at the first ``cfg_clk`` edge
after the fall at the latest, while the ``clk`` side is still out of reset, and it carries the word that the
access left. The port notes, in a flop without reset, that the master has sampled ``reg_ack`` high for the
request that it still holds, sampling it at the master's own edges. The note survives ``cfg_rst_n`` and
clears at the first edge that samples ``reg_req`` low, so a held request whose acknowledge was taken is not
served again after the release. The port raises ``reg_ack`` for a completion only while ``reg_req`` is high,
so no acknowledge answers a request other than its own.
The crossings are bounded by ``set_max_delay -ignore_clock_latency`` of at most 7.0 ns with
``set_false_path -hold``.

Clock gates (``clock_gate``, test enable from ``scan_en``) sit on the drift table, the cut registers, each
decision-table slot entry and each lane's window. Every gate is also open while its registers are in
reset. The hardware clears them asynchronously either way, but a simulation that starts with the reset
already low sees no falling edge and clears them only at a clock edge.

Test mode and scan
~~~~~~~~~~~~~~~~~~

``test_mode`` bypasses every reset synchroniser, so the tester drives the resets directly. ``scan_en``
selects the shift path and opens every clock gate. There are eight scan chains: chains 0 to 6 on ``clk``
and chain 7 on ``cfg_clk``. Until scan insertion ``scan_out`` is tied low. In the ``shift`` mode both clocks
run at 50 ns.

Pass-through
------------

``readout_out`` is ``readout_in`` delayed by exactly two ``clk`` edges. The two register stages have no
reset and no enable, so the bus keeps running through every reset and while CONTROL.run is 0.

Known limits
------------

* With two tracks in one slot, the point builder keeps only the latest coordinate of each view, so
  points that combine the views of different tracks can be formed and some true points are missed. This
  is a known limit of release 1.0.
* Four hits per cycle hold only within the rate condition under throughput, which bounds the queued points
  of a slot by the length of the map chamber's next slot. This misses the requirement, which asks for four
  hits per cycle with no condition. Slots of 101 and 11 words in turn at zero skew exceed it from 6 queued
  points per long slot when the map chamber gives a point in every word from the fourth, and runs of
  11-word slots from 3 queued points per slot that all form downstream arms. The map lane then holds
  through ``hit_ready``, and later the other lanes as well. No word is lost, but the block takes fewer than
  four hits per cycle (3.987 and 3.861 in these two cases over 60 and 400 slots in the throughput test).
* A write of a cut register or a drift segment while the data path runs takes effect at one clock edge.
  A hit is converted with either the old or the new segment, but a candidate inside the kick pipeline can
  combine old and new cut values. Tables and cuts are therefore loaded while CONTROL.run is 0.

Reference model
---------------

``model/straw_model.py`` is the bit-exact reference of everything above. It works at transaction level,
one slot after another, so its results do not depend on the cycle timing of the RTL. It needs Python 3.11
and its standard library only. ``run(cfg, lane_words)`` takes the configuration and the words accepted by
each lane after a data-path reset and returns the primitives in emission order, the lane error counters,
the lost points, the map overwrites and the lost arms, together with the intermediate streams of every
unit. The unit functions and classes (``drift_radius``, ``HitWindow``, ``PointBuilder``, ``Lane``,
``slot_align``, ``RoadSearch``, ``ArmMatch``, ``kick`` and the cycle-level ``DecisionTable``) serve the
unit tests of the RTL. ``rate_check`` applies the rate condition of the map buffer (see Throughput) cycle
by cycle to the lanes' word streams. ``Config.register_writes()`` gives the register writes that load a configuration
and set CONTROL.run last.

``tests/test_model.py`` checks the model against values worked by hand from this document. It is run with
``python3 -m pytest tests/test_model.py``.
