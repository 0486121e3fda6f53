Hand-off note
=============

The mirror is handed over as two levels. ``mirror_partition`` is one egress pipe's mirror and
sampler, and ``mirror_top`` holds eight placed and routed copies of it with the merge logic, the two
shared-buffer write ports and the register port. ``make handoff`` writes the views of both levels
from their final databases (``doc/integration.rst``, Hand-off views), and ``make handoff-check``
reads each one back. The partition was signed off at run p17 and laid out again as p19 with the
copy tracker's mend, whose whole run ends in ``SIGNOFF PASS`` (``runs/partition_signoff.rst``). The
top was laid out again on p19's views as t19 and routed without the ECO stage; it is not signed
off. ``make handoff`` wrote the views of this note from p19 and t19 (repository at ``7046f7a``), and
``make handoff-check`` read both levels back clean. The figures below come from the runs that each
row names.

Every memory's Liberty view is the typical one (TT, 0.7 V, 25 C) and serves SS and FF alike, with a
stand-in derate (``doc/integration.rst``, Port budgets). The views at SS and FF, the partition's
timing and every top timing figure in this note are therefore estimates on typical-only memory
models.

Static IR drop
--------------

Each level is analysed on its own, at TT, from the sources that it will have in the chip. The
partition is fed at its M6 straps, which the top's M7 straps meet, and the top from the bumps at a
50 um pitch on M9. The budget is 3% of 0.7 V on each net for both levels together, at 1.25 times the
power of the workload, and the specification splits it 1.0% to the partition and 2.0% to the top.

=========  =======  ===========================================  =======  =======  ==============================
level      mode     power analysed                               VDD      VSS      run
=========  =======  ===========================================  =======  =======  ==============================
partition  func     71.40 mW, the workload's, scaled by 1.25      0.69%    0.82%    p17, whole sign-off run
partition  shift    30.53 mW, 1.25 times an alternating shift    0.393%   0.460%   p17, ``check-ir-shift-partition``
partition  func     71.8 mW, the workload's, scaled by 1.25       0.66%    0.93%    p19, whole sign-off run
partition  shift    1.25 times an alternating shift              0.364%   0.592%   p19, ``check-ir-shift-partition``
top        func     767.6 mW, 1.25 times the workload's          2.420%   2.522%   t15, ``check-top-ir``
top        func     the same, mesh reaching the south edge       1.075%   1.571%   copy of t15 with ``828daa2``
top        func     769.6 mW, 1.25 times the workload's          1.489%   1.879%   t16g, ``check-top-ir``
top        func     775.3 mW, 1.25 times, edge rows' stacks      0.969%   1.435%   t17 (first ECO), ``check-top-ir``
top        shift    289.1 mW, 1.25 times an alternating shift    0.816%   0.848%   t15, ``check-top-ir-shift``
top        shift    288.6 mW, the same on the ECO database       0.386%   0.491%   t16e, ``check-top-ir-shift``
top        shift    289.3 mW, 1.25 times, edge rows' stacks      0.372%   0.485%   t17 (first ECO), ``check-top-ir-shift``
both       func     t15's grid                                   3.11%    3.34%    over the 3% budget
both       func     mesh reaching the south edge                 1.77%    2.39%    within it
both       func     t16g                                         2.18%    2.70%    within it
both       func     t17, with the edge rows' stacks (T15)        1.66%    2.25%    within it
both       shift    t15's grid                                   1.21%    1.31%    within it
both       shift    t16e, with the mesh fix                      0.78%    0.95%    within it
both       shift    t17, with the edge rows' stacks              0.77%    0.95%    within it
both       func     p19 with t17                                 1.63%    2.37%    within it
both       shift    p19 with t17                                 0.74%    1.08%    within it
=========  =======  ===========================================  =======  =======  ==============================

The mesh fix is built into t16 and later. The shift run on t16e shows it (0.49% against t15's
0.85%). The functional run on t16g reads the power of t16g's whole sign-off run (615.7 mW: the top's
own cells 44.5 mW, each partition 71.4 mW) at 1.25 times: VDD 1.489% meets the top's 1.6%, VSS
1.879% does not. The worst VSS drop lies at the top's input buffers on the south edge near the
south-west corner (``input2925`` at 43.8, 0.5 um), and the partitions of the south row read 1.31% to
1.43% at their south edge, against 0.51% to 0.76% in the north row. Both levels together stay
within the 3% (2.18% and 2.70%). On t17, whose edge rows have their via stacks (T15), the same
check on its first ECO database at 1.25 times its sign-off power (620.2 mW) reads VDD 0.969% and
VSS 1.435%, both within 1.6%, and both levels together 1.66% and 2.25% (``runs/top_ir.rst``).

The partition's functional figures come from its whole sign-off run, which analyses the workload's
own power (71.40 mW), so they are scaled by 1.25 here. Its shift figures come from
``check-ir-shift-partition`` at 1.25 times an alternating shift (24.42 mW, so 30.53 mW analysed).
The top's come from ``check-top-ir``, which spreads each partition's current along its supply
straps, because sign-off's own analysis puts a partition's whole current on one node.

.. figure:: ../runs/ir_partition_func_vss.png

   Partition, functional mode, VSS (p17, whole sign-off run). Red is the worst drop, 4.59 mV.

.. figure:: ../runs/ir_partition_shift_vss.png

   Partition, shift, VSS (p17, ``check-ir-shift-partition``). Red is 3.22 mV.

.. figure:: ../runs/ir_top_shift_vss_t16e.png

   Top, shift, VSS, each partition's current spread along its straps (t16e, ``check-top-ir-shift``).
   Red is the worst drop, 3.44 mV.

.. figure:: ../runs/ir_top_func_vss_t17.png

   Top, functional mode, VSS, each partition's current spread along its straps (t17's first ECO
   database, ``check-top-ir`` at 1.25 times the 620.2 mW of its sign-off power run). Red is the
   worst drop, 10.04 mV (1.435%; t16g: 13.15 mV before the edge rows' via stacks).

The maps of t15 (``runs/top_ir.rst``) drew each partition as one node and are not repeated here.

Hold between scan phases
------------------------

The four scan clocks have one period and rise 1.25 ns apart. Data crosses between phases where a
partition's link slice in the spine (on the partition's phase) feeds the merge logic (phase 0), and
where the top's own chains meet the ports. ``check-shift-hold`` reports the worst hold of every
ordered pair of scan clocks in shift and capture at SS and FF, from t19's extraction.

The worst hold of each ordered pair of scan clocks that share a path, in ps (t19 without the ECO
stage, estimates, the same in shift and capture, because the two modes differ only in
``scan_en``):

======  =======  ==========  ==========  ======================  ======================================
launch  capture  SS          FF          boundary at FF          worst endpoint at FF
======  =======  ==========  ==========  ======================  ======================================
0       0        -31.5 (17)  -22.2 (56)  merge to merge          ``sbuf1_data[426]`` scan input
0       1        +4,039.1    +3,903.7    slice to merge          ``partition_cfg_wdata[36]``
0       2        +2,667.2    +2,584.8    merge to merge          ``partition_cfg_wdata[141]``
0       3        +1,554.4    +1,418.7    slice to merge          ``partition_cfg_wdata[166]``
1       0        +1,065.2    +1,132.0    merge to merge          ``sbuf0_data[253]``
1       1        -11.6 (2)   -12.5 (9)   slice to merge          ``cell_data[4095]``
2       0        +2,291.6    +2,368.8    merge to merge          ``sbuf0_data[195]``
2       2        +25.6       +8.2        merge to merge          ``cell_data[2277]`` scan input
3       0        +3,592.3    +3,649.5    merge to merge          ``sbuf0_data[12]``
3       3        +3.9        -4.8 (11)   slice to merge          ``cell_data[2018]``
======  =======  ==========  ==========  ======================  ======================================

A number in parentheses is the count of endpoints under 0. Pairs of different phases have more than
1.0 ns to spare, because their edges lie a quarter period or more apart. The misses are within one
phase, inside the top's own registers on phases 0, 1 and 3: between shared-buffer registers on
phase 0 and from link slices 7 and 3 into the merge registers. They are the test-mode hold that
the ECO stage repairs, which has not been routed on t19 (t16e, after its ECO: -10.5 ps on phase 0
and -14.0 ps on phase 3 at FF). The partitions' own test-mode hold is signed off in their run
(p19), as an estimate like the rest of their timing.

Hold buffers for the test modes
-------------------------------

The flows repair hold in shift and capture after the functional repair, with the test modes' port
inputs left out (their tester budgets count from each clock's mean arrival).

=================  ================================  ======  =======
level              stage                             shift   capture
=================  ================================  ======  =======
partition (p17)    clock tree, capture repair        0       4
top (t16)          clock tree                        922     673
top (t16e)         repair on the routed database     254     17
top (t16g)         second round on t16e              46      0
=================  ================================  ======  =======

The functional repairs added 4,442 and 4,570 hold buffers in the partition (tree and global route)
and 10,158, 4,069 and 423 in the top (tree, global route and the routed database), and t16g's
second round 2,019 more.

Scan chains
-----------

Each level's chain-definition file (``<level>.chains``) lists every chain's ports, clock, phase,
length and flops in shift order, with ``test_mode`` and ``scan_en`` for each mode. The shift
simulation reads these files and passes through every chain on all four phases, on the final
netlists of p19 and of t19 with p19 (71,689 scan-out bits compared, none wrong, including four
periods with ``scan_en`` at 0 in which every ``scan_out`` must read 0).

=====  ===========  ======  ======  ==========  ===========================  ================
phase  clock        chains  flops   partitions  top's own chains             lengths
=====  ===========  ======  ======  ==========  ===========================  ================
0      scan_clk0    101     27,035  0, 6        21 (one on ``reg_clk``)      94 to 285
1      scan_clk1    87      23,012  1, 7        7                            251 to 266
2      scan_clk2    86      23,012  2, 4        6                            265 to 294
3      scan_clk3    86      23,012  3, 5        6                            265 to 294
=====  ===========  ======  ======  ==========  ===========================  ================

Every partition chain holds 265 or 266 flops (p19). 32 of the top's 40 chains hold more than the 280
aimed for, and none more than the limit of 300.

Status
------

``mirror_partition`` is signed off: its whole ``signoff run`` on p19 (a clean build of
``1c5ca5a``) ends in ``SIGNOFF PASS`` with 28 checks, as p17's did before the copy tracker's mend.
Its timing and its views at SS and FF are estimates. Its views are written from p19 and read
back clean.

``mirror_top`` is not signed off, so these views are not a release. Open, and why:

* t19, the top on p19's views (a clean build of ``8bb8776``), routed with no violation left in the
  router but without the ECO stage: on the router's extraction functional setup misses by 113.0
  ps on 111 shared-buffer output registers, hold in shift and capture by 22.2 ps at FF on 29 scan
  inputs between them, and 700 pins are over the data slew limit. Its whole sign-off run passes DRC
  in the deck's windows, LVS and grid, and fails these slack and slew items (setup -113.0 ps,
  test-mode hold -31.5 ps at SS, and 7.4 ps of output hold at ``csr_rdata`` in the test modes); it
  had not finished its clock, SDC and routing checks when this note was written
  (``runs/top_signoff.rst``). ``signoff/pending`` lists what it fails.
* One ECO round's repairs on t19 (t19e) read +15.8 ps of setup and +10.0 ps of hold in every mode
  on their own reading, with the changed nets unrouted. No ECO'd top has yet passed DRC: t17's
  second round left 21 deck markers and 7 LVS shorts (``runs/top_signoff.rst``), and t19, routed
  without it, passes both.
* The static IR drop of the top: sign-off puts each partition's current on one node ('tool:' rows).
  The own check on t17's first ECO database passes (VDD 0.969%, VSS 1.435% against 1.6%); both
  levels together are within 3%. It has not been run on t19.
* Clock slew on the routed top is over 60 ps at TT: on t19 75.9 ps in func (2 pins) and 101.9 ps
  in shift (8 pins), at split copies.
* Partition-launched hold at the top is worse than the partition views show, because the views'
  clock-to-output arcs are late arcs (``runs/top_flat_timing.rst``): on t19 flat timing reads
  -2.5 ps on 8 endpoints, 7 of them partition-launched paths into link slices. A top that
  integrates these views must repair those paths with about 10 ps of margin, or time them flat.

Figures name their run above. The repository's state for each run is in ``runs/runs.csv``, and the
views and checks of this note were made with the repository at ``a7b47a5`` or later on the same
databases.
