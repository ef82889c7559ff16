Electrical repair on routed wire in the ECO round
=================================================

Sign-off of run5 (:doc:`full_03`) failed only on the electrical limits: 13 slew pins up to 2.598 ns
against 2.507 ns and 13 capacitance pins up to 408.1 fF against 300 fF at the slow corner, 7 and 4
capacitance pins at the typical and fast corners. The ECO round had no electrical repair, since the
trial of :doc:`eco_02` repaired on placement-style parasitics and made the misses worse. This trial ran a
changed round on a copy of run5's finished block, on 4 threads, and judged it with ``signoff run
--only electrical,slack``.

The changed round first puts a ``sg13g2_buf_8`` beside the driver of every net that comes within 10% of a
slew or capacitance limit on the extracted wire at the slow or fast corner (41 nets, all 26 sign-off pins
among them). Setup resizing, the long-net buffers and the hold repair follow unchanged. After the
incremental global route it estimates parasitics from the global routes and runs ``repair_design`` with
the global-route stage's 20% margins, so that every new buffer is timed with its wire. That repair
stopped on more than 100 nets with

.. code-block:: text

   [ERROR RSZ-0074] found route to 1 pins, expected 2

also after a fresh global route. The script left each such net out and started again, and gave up after
100 nets, so this step repaired nothing in the trial and the buffering on extracted wire did the work.

=============================  ===========  ===========  ===========  ===========  ===========  ===========
Figure                         slow run5    slow trial   typ run5     typ trial    fast run5    fast trial
=============================  ===========  ===========  ===========  ===========  ===========  ===========
slew pins over the limit       13           0            0            0            0            0
capacitance pins over          13           0            7            0            4            0
setup WNS, functional          +0.110 ns    +0.099 ns    +2.079 ns    +2.080 ns    +2.706 ns    +2.707 ns
hold WNS, functional           +0.310 ns    -0.005 ns    +0.199 ns    -0.003 ns    +0.099 ns    -0.005 ns
=============================  ===========  ===========  ===========  ===========  ===========  ===========

The electrical misses are gone, but hold now fails by about 5 ps at every corner on one endpoint,
``road_write_data[4]`` to the road memory's ``A_DIN[4]``. The write-data flops whose nets were near 300 fF
drive only a strong buffer now, so their data reaches the memory earlier against its large hold
requirement. The hold repair runs on the read-in extraction, which after an insertion keeps the whole
wire on the driver's side, so it saw no loss. Running the hold repair again on the global-route estimate
after the insertion (or once more on a new extraction) is the expected fix. It was not run.

The round also rerouted far more than it needed. Its list of touched nets takes every net of a changed
cell, clock and scan-enable nets included, and destroyed the wires of 990 nets (run5's round: 181). The
trial took 2 hours 15 minutes on 4 threads, most of it in three detailed routes. Because of the hold
miss and the run time, the changed round was not put into the flow for run6.
