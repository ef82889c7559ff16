First placement of the full RTL
===============================

The flow ran from a clean clone at commit 0c18d02 with ``make place picture check-floorplan``,
from synthesis through detailed placement, in 7 minutes 39 seconds on 8 threads. The clock tree, timing repair and routing
were not run, so the slacks below use ideal clocks and placement parasitics at the slow corner
(setup) and the fast corner (hold).

Synthesis
---------

Synthesis maps for delay, and abc leaves a buffer on most nets. Those are removed at the floorplan
and counted nowhere.

.. code-block:: text

   cells 64556
   flops 10178
   clock_gates 66
   buffers 69448
   [INFO RSZ-0026] Removed 69483 buffers.

The plan estimates 31,200 cells and 8,300 flops. The same netlist mapped by abc's default script
has 50,239 cells, so the delay mapping adds about 30% to the cell count, as the kit's notes lead one
to expect. Both counts are well above the plan, and the floorplan grows with them.

Floorplan
---------

With every flop counted as its 63.5 um2 scan twin, the cells need 1,148,731 um2 and the memories
526,766 um2. The core at 52% is 2046.72 x 1572.48 um, against 1,810 x 1,390 um in the plan.
The band heights follow from the cells that each band holds:

.. code-block:: text

   band north cells_um2 459900 height_um 424.3
   band channel cells_um2 188921 height_um 174.3
   band south cells_um2 499911 height_um 461.2

Results
-------

=====================  ============
Figure                 Value
=====================  ============
setup WNS, slow        -7.473 ns
setup TNS, slow        -2350.6 ns
failing endpoints      2551
hold WNS, fast         -0.282 ns
design area            1,724,227 um2
instances              71,074
=====================  ============

.. image:: place_01.png

The worst paths start at the register port's drift-table read index and end in the register
read-back word (``complete_data``). The index selects one of 32 drift entries of 20 bits held in
the north band, and the read-back word sits with the register port in the south-east, so the path
crosses the die through chains of ``sg13g2_buf_1`` that ``repair_design`` built for the fanout
limit of 8:

.. code-block:: text

   drift_read_index[2]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)     1.035
   fanout6490/X (sg13g2_buf_1)                            2.277
   ...
   complete_data[0]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)     14.050
   slack (VIOLATED)                                      -7.473

Worst setup slack by unit, with the number of failing endpoints:

====================  =========  ===========
Unit                  Endpoints  Worst (ns)
====================  =========  ===========
register read-back           44       -7.47
drift table                  32       -4.69
upstream search             641       -3.58
primitive registers          29       -3.34
decision table              516       -2.69
lanes                       357       -2.40
arm match                   755       -2.08
kick unit                    39       -0.63
====================  =========  ===========

Diagnosis and next steps
------------------------

No timing repair has run yet, and the placer was not timing-driven, so these slacks show the work
left rather than a forecast. The register read of the drift table crosses the die within one cycle.
The register port waits for an acknowledge, so a register on the read-back word would cost nothing
at the port and take the crossing out of the cycle, should it stay critical once the clock tree
and wires are real. The primitive registers (``trig_data``) miss at their inputs, on the close
path out of the decision table. The output ports themselves meet their budget with 2.2 ns to
spare.

Timing repair trial
-------------------

To see how much of this the flow's later repair can take, ``repair_timing -setup`` was run once
on the placed database in a separate session, followed by ``detailed_placement``. It took about
12 minutes on 8 threads:

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -7.473 |     -307.0 |    -2350.6 |   2117 |
    final |      35 |     480 |      162 |      0 |   116 |    +0.2% |    0.001 |        0.0 |        0.0 |      0 |
   worst slack max -0.05
   tns max -0.59

Most of the miss therefore comes from the ``sg13g2_buf_1`` trees that ``repair_design`` builds,
which 480 resized cells and 162 buffers repair for 0.2% of area. The drift read path closed as well.
The trial's database was not kept, and the flow's placement stage still ends after detailed
placement without timing repair.

Not run: clock tree, global routing. The floorplan check passed (59 of 59 items).
