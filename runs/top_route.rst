Top scan, clock tree and global route (first pass)
==================================================

Run t10 (placement of commit ``b30e17a``, -462.2 ps) is the first top database to go through the
later stages: scan stitching, the clock tree with hold repair in each mode, and global routing. Its
timing is known to be wrong in the register port, so it serves to try the scripts and to read the
tree, not as a result. Every stage ran with 6 threads.

Scan stitching
--------------

11,026 flops in 40 chains on ``scan_in[359:320]``, each within one clock group: 20 on the merge
logic and register port's ``clk`` side (phase 0), 7, 6 and 6 on the slices of phases 1 to 3, and one
chain of the 94 ``reg_clk`` flops. The longest chain holds 294 flops (limit 300).

Clock tree
----------

The tree took 26 minutes, and hold repair in shift and capture about two minutes each. With the
tree built, functional timing reads::

    worst_slack_ps -359.8
    hold_worst_slack_ps -106.9
    standard_cells 63854
    clock_clk_ss_latency_ps 719.1 852.7 1027.1
    clock_clk_ss_skew_ps 308.0

The tree reaches the top's registers 428 to 1,097 ps after the root, so the skew between the
slices' registers and the configuration pipeline registers mid-spine is 669 ps. That latency is
about three times what a balanced spine tree should need and is the first thing to fix. Hold at FF
misses by 106.9 ps on the credit address registers at the ports, whose inputs have no minimum delay.
In shift and capture the flow leaves input ports out of hold repair, and they miss by up to 619 ps
there.

Global route
------------

Global routing finished with no overflow on any layer, 17% of the resources used and 2.2 m of wire
(M2 41%, M4 30%, M6 18%, M7 0.2%).

=========  ===========  ==========  ===========  ======================================
stage      setup SS ps  hold FF ps  cells        note
=========  ===========  ==========  ===========  ======================================
place      -462.2       (ideal)     50,785       t10
stitch     -434.8       (ideal)     .            40 chains, longest 294
tree       -359.8       -106.9      63,854       skew 308 ps at SS
global     -502.7       .           .            before repair at global route, no overflow
=========  ===========  ==========  ===========  ======================================

Not run or not finished at this record: repair at global route, detailed route, fill, GDS and the
top's signoff run.
