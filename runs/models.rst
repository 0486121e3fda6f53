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

p18's models
------------

p18's views (``make partition-views``, repository at ``8ad5762`` with the partition SDC of
``f840508``) raised 2,632 setup and hold tables on 658 input pins at each corner. The costs in ps,
median and largest over each group of inputs (``build/views/mirror_partition_<corner>.lib.ocv``):

===============  =================  =================  =================
inputs           SS setup / hold    TT setup / hold    FF setup / hold
===============  =================  =================  =================
``tap_data``     14.8 / 15.2, 18.4  10.9 / 11.2, 13.2  8.7 / 9.0, 10.3
``verdict_*``    15.1 / 15.5, 16.8  11.1 / 11.4, 12.1  8.8 / 9.1, 9.5
``cfg_*``        14.6 / 15.0, 24.4  10.8 / 11.1, 17.4  8.7 / 8.9, 13.6
``scan_in``      13.8 / 14.4, 16.2  10.6 / 11.1, 12.3  8.6 / 8.9, 10.2
``rst_n``        45.8 / 14.6        34.2 / 10.8        27.5 / 8.7
===============  =================  =================  =================

(setup median / hold median, then the largest of either.) The largest cost is on ``scan_en``,
65.5 ps of setup at SS, whose paths reach every scan flop. At FF ``tap_data[507]`` costs 9.1 ps
of hold for a rising input and 9.2 ps for a falling one, which matches the 8.9 ps that flat
timing found hidden by p17's model (``runs/top_flat_timing.rst``). The top's timing on these views
now carries them: each tap, verdict and credit input asks about 9 ps more hold at FF than on p17's
views, which the top's hold repair must add.
