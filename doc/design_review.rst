Design review
=============

The plan was reviewed against the requirements before design work started, by working concrete cases
through it. A second round of cases followed on the same plan. Each finding below gives the failing case,
its severity, the fix taken into the specification, and the bench run, unit test or flow run that covers
it. Bench runs are named by their ``+test`` argument. Open findings stay in the table with their reason.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - A track whose hits arrive as x, u, y, v pairs x with a stale y of an earlier slot, and its own y and
       v form nothing.
     - high
     - The point builder keeps the latest coordinate of each view in the open slot and forms a point when
       either partner arrives second. The kept coordinates clear at the slot end.
     - ``views`` (every view order of one track), point builder unit test, model comparison in every run
   * - DR-2
     - A map cell written in slot 3 and not again reads tag 3 in slot 19 and forms a phantom arm. After
       reset the SRAM holds old or unknown data.
     - high
     - Each map has 2 x 128 valid flops, set on write, read with the cell, cleared by half on release and
       all cleared by the data-path reset. Overwrites are counted from the bit.
     - ``views`` (cell left unwritten for 16 slots, overwrite), ``reset_datapath``, gate-level simulation
       from random starts (run2, run4)
   * - DR-3
     - A chamber-1 lane sends part of its slot after the other lane's trailer, so a search started on that
       trailer misses points or waits for ever.
     - high
     - A 4-entry slot-end FIFO beside each queue. A slot is searched only when both of its chambers have
       ended it.
     - ``backpressure`` (chamber-1 lane idle across the other lane's trailer)
   * - DR-4
     - Short upstream slots and a long downstream slot let the upstream search refill an arm-table half
       before it is matched, and a fast downstream search overfills its queue.
     - high
     - The upstream search may not start slot s+2 before the arm match closes slot s. The downstream search
       stops issuing while its arm queue may be full.
     - ``backpressure`` (unequal slot lengths between the arms), arm match unit test
   * - DR-5
     - A close token inside the candidate pipeline costs a cycle per slot, so the table takes fewer than one
       candidate per cycle.
     - high
     - The close travels as a side-band field beside the candidates and the table emits it through a second
       read multiplexer outside the loop.
     - decision table loop unit test, ``candidates``, ``workload``
   * - DR-6
     - Nine upstream arms in one slot deadlock an upstream search that waits on a full arm-table half.
     - high
     - The upstream search never waits within a slot. Arms beyond eight are dropped, counted and flagged in
       the primitive. Only the downstream search waits on its queue.
     - ``backpressure`` (9 upstream and 17 downstream arms in one slot), arm match unit test
   * - DR-7
     - A data-path reset in mid-traffic, or one lost trailer, leaves the search waiting for a slot that no
       lane will end, while a map lane fills both halves.
     - high
     - After reset each lane discards words through its first trailer and all lanes restart on one common
       slot (DR-15). A word of a later slot closes the open slot as an implied trailer, counted as an error.
     - ``reset_datapath``, ``malformed`` (lost trailer), lane unit test
   * - DR-8
     - A configuration reset alone clears the drift table and cuts while hits are still accepted.
     - high
     - The configuration reset also resets the data path. Only the pass-through keeps running.
     - ``reset_config``
   * - DR-9
     - An asynchronously cleared ``hit_ready`` changes inside the receiver's input window, so a word counts as
       sent and is lost.
     - medium
     - Resets are synchronised on assertion as well as release. Port handshake outputs drop at a clock edge,
       the logic behind them one cycle later.
     - ``reset_datapath`` and ``reset_config`` (handshake outputs checked on every edge), crossings check
       (run2, run4), four-state simulation of each reset
   * - DR-10
     - Scan flops are larger than plain flops, so a core sized from the plain netlist ends above 52%.
     - medium
     - Utilization counts the netlist entering placement with scan flops. The outline is derived from it.
     - floorplan check in CI on the placed design
   * - DR-11
     - A north band that is too low reaches about 80% density after the tree and repairs while the memory
       channel stays nearly empty.
     - medium
     - Band heights are derived from each band's synthesized content for 60 to 65% density after growth.
     - placement density map and layout picture of the first placement run
   * - DR-12
     - Metal1 and Metal5 are both horizontal, so Metal5 straps reach only the rails under them. The SRAM
       stripes take the Metal5 that the pass-through was to use over the macros.
     - high
     - Followpins join TopMetal1 straps by via stacks. Metal5 carries the SRAM stripes. The pass-through runs
       in a corridor through the memory channel.
     - grid check at the floorplan, sign-off grid and drop checks (run2, run4), global-route congestion with no
       overflow (runs run2, run3 and run4)
   * - DR-13
     - A grid fed at every strap shows a low drop while the chip's own TopMetal2 drop adds to it.
     - medium
     - Sources only at the assumed chip strap crossings (75.6 um pitch). The integration notes state the
       chip's share. The block keeps the full 3% limit that the requirements give it.
     - sign-off drop check with the stated sources (0.12% in run2 and run4)
   * - DR-14
     - One slot with more than 256 first-chamber points: the lane stalls on the full queue, its trailer never
       arrives, and the block hangs until reset.
     - high
     - When the queue is full and holds only the open slot, further points are dropped and counted and the
       slot's primitive is flagged. A full queue holding an ended slot stalls the lane, and that stall is
       listed with the others.
     - ``overflow``, road search unit test
   * - DR-15
     - After a mid-traffic reset the lanes see different first trailers, so one chamber never ends the slot
       that the other starts with, and a map lane stalls for good.
     - high
     - Each lane holds after its first trailer until all four have one. All restart on the slot after the
       latest first trailer, and earlier words are discarded.
     - ``malformed`` (reset ending while lanes are a few words apart), lane and slot alignment unit tests
   * - DR-16
     - Slots of alternately long and short length stall a map lane while the search of slot s runs, so the
       sustained rate falls well below four hits per cycle.
     - medium
     - A map buffer of 10 items ahead of each map write takes the map lane's points and slot ends while
       both halves are held, and the search frees a half when its marker reaches stage 7. The
       specification states the rate condition under which four hits per cycle hold. Beyond it the map
       lane holds through ``hit_ready`` and no word is lost.
     - ``workload`` (mixed slot lengths), ``backpressure`` (alternating 101- and 11-word slots within the
       condition with every ``hit_ready`` checked high, then beyond it with the map lane's hold checked),
       model rate tests
   * - DR-17
     - Two tracks in one slot with coordinates arriving view by view lose the first track's true point,
       since only the latest coordinate of each view is kept.
     - medium
     - Open. Keeping several coordinates per view and confirming x-y combinations by u or v is not built,
       and the map buffer of DR-16 leaves the point builder unchanged. The specification lists the case as
       a known limit of release 1.0.
     - listed as open, model test of the case
   * - DR-18
     - At power-up, or after a configuration reset, the data path runs on cleared cuts and unloaded road
       tables and sends false primitives while the tables load.
     - high
     - A run bit in the control register, cleared by the configuration reset, holds the data path in reset
       with ``hit_ready`` and ``trig_valid`` low until software sets it after loading.
     - ``run_enable``, ``reset_config``
