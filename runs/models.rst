Timing models: on-chip variation on the input checks
====================================================

The partition's Liberty models are written by ``write_timing_model`` for the top's timing and for
the hand-off. The model SDC holds only the clock, and the partition's own SDC derates cells and
wires by 5% and the typical-only memories by 10%, so the models' setup and hold arcs at the
partition inputs read better than the partition's own timing (T21): the flat-timing record found
8.9 ps of hold that the FF model hides on ``tap0_data[507]``.

Adding the derates to the model SDC does not help. A two-flop probe (an input through two buffers to
a flop whose clock passes two buffers, ASAP7 RVT at FF) writes the same tables with and without
``set_timing_derate -early 0.95 -late 1.05``::

    hold_rising   rise 12.70692  fall 22.10556    (with and without the derates)
    setup_rising  rise -1.99967  fall -6.68825

while the same session's port slack moves by 1.57 to 1.63 ps with them. The writer leaves the
derates out of every arc.

Method
------

Each model session (``flow/partition_model.tcl``, and ``flow/handoff/top_model.tcl`` for the top's
hand-off model) writes the model as before, then times every input at input delay 0 on each clock
and reads its setup and hold slack for a rising and a falling input, first without and then with
the ``set_timing_derate`` lines of the level's own SDC. ``flow/model_ocv.py`` adds the difference
to every value of that pin's setup and hold tables and reads the file back to see each cost in
place. It fails when a pin with a check arc has no cost or when no table changes. The
clock-to-output arcs are left as written, because the level that reads the model derates them as
cell delays (the top's SDC applies 5% to every cell, the partitions' models among them). On the
probe the costs come out at 1.57 to 1.63 ps, and the tables move by exactly those:

=============  ==========  ==========
table          written     with OCV
=============  ==========  ==========
hold, rise     12.70692    14.30732
hold, fall     22.10556    23.73156
setup, rise    -1.99967    -0.42837
setup, fall    -6.68825    -5.09065
=============  ==========  ==========

``make model-ocv-check`` runs the step on a small model in ``tests/cases``, whose costs must land,
and on the same model with one pin's costs left out, which must fail (it does: "1 pins with check
arcs but no cost").
