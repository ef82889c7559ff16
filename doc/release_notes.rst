straw_trigger release notes
===========================

Release 1.0
-----------

Release 1.0 delivers ``straw_trigger``, the Level-0 track trigger of the straw spectrometer, as one hard
macro for the IHP SG13G2 process. The block takes one hit word per cycle from each of the four straw
chambers on a 140 MHz clock, forms space points, pairs them into track arms upstream and downstream of the
magnet, computes momentum and missing mass squared against the nominal beam, and sends one 32-bit trigger
primitive per event slot. It is configured through a request and acknowledge register port on a 40 MHz
clock, and the 130-bit readout bus of the front-end receiver passes through it with exactly two register
stages.

The release is built from commit d30d5fa by run5, one ``make signoff`` from a clean checkout through
synthesis, layout, the ECO round, the hand-off views and the whole sign-off. The RTL has been frozen since
commit be65e35.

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

Timing figures are sign-off's on the extracted layout of run5, with 5% derates and the slow and fast
corners' capacitance scaled by 12%, except the loop figures, which come from the bundle's loop report on
the same layout.

.. list-table:: Results of run5
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Target
     - Result
   * - setup, functional mode, slow corner
     - 7.142 ns, 0.2 ns uncertainty
     - +0.110 ns
   * - hold, fast corner
     - 0.05 ns uncertainty
     - +0.099 ns
   * - setup, shift mode, slow corner
     - 50 ns
     - +0.507 ns
   * - decision-table loop, slow corner
     - one cycle, no exception
     - +0.247 ns (same-slot bypass), compare +0.396 ns, count +0.561 ns, close read +0.456 ns, no
       exception in either mode (bundle's loop report)
   * - throughput
     - 4 hits per cycle
     - 4.000 hits per cycle on slots of equal length (top-level bench)
   * - pass-through latency
     - exactly two stages
     - two ``clk`` edges in every bench run
   * - logic cells after synthesis
     - about 31,000 (estimate)
     - 64,749 at ``WINDOW_DEPTH`` 6
   * - die
     - rectangle, 1.3:1
     - 2,061.12 x 1,587.60 um, 59.2% core utilization after routing
   * - static IR drop, fed at the assumed TopMetal2 crossings
     - 3% per rail
     - 0.12% on VDD, 0.08% on VSS
   * - LVS
     - clean
     - clean

Sign-off state
~~~~~~~~~~~~~~

The block is not signed off. Sign-off of run5 passes every check that ended except the electrical limits:
13 pins exceed the slew limit (up to 2.598 ns against 2.507 ns) and 13 the capacitance limit (up to
408.1 fF against 300 fF) at the slow corner. They are long nets in the downstream search and the road-table
read registers, which routing made longer than global routing had them. Both stand on the pending list
with their figures. run5's DRC run did not end. run4, the previous whole run with the same outline, grid
and RTL but without the ECO round, was DRC clean with the kit's main and extra rules.

Known limits
~~~~~~~~~~~~

* Two tracks in one slot can form points from views of different tracks and miss true points, since the
  point builder keeps only the latest coordinate of each view.
* Unequal slot lengths between the chambers of one arm throttle that arm's map lane, so the block then
  takes fewer than four hits per cycle. No word is lost.
* Cuts and drift segments are loaded while CONTROL.run is 0, since a write while the data path runs can
  meet a candidate inside the kick pipeline.
* The hand-off LEF carries no antenna figures, so the chip places antenna diodes at the block's pins.

The integration notes give the effect of each limit on the trigger and the figures that the chip needs.
