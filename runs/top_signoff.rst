Top sign-off
============

make signoff from a clean checkout
----------------------------------

``make signoff`` (``scripts/signoff_all.sh``) was run on a machine whose build folder started empty,
with the partition built first by ``make partition-final partition-views`` (the first step of
``make signoff``, which then found it up to date). Its first run, at ``a769dbf``, stopped the top's
global route on a line of the congestion report that the overflow reader did not parse: the
installed OpenROAD heads each marker's figures ``comment:``. The reader takes both forms since
``bfccb0b``, and the second run, ``make signoff SIGNOFF_RECORD=mirror_top`` at ``bfccb0b``, started at
19:12 UTC. Its steps as they ended:

==================================  ========  ===================================================
step                                seconds   result
==================================  ========  ===================================================
partition-build                     1         up to date: p19 rebuilt at the same stamps
                                              (61,522 cells, setup +70.9 ps at SS, hold +6.4 ps
                                              at FF)
signoff-partition                   3,425     ``SIGNOFF PASS mirror_partition: 29 passed``, the
                                              record check 21 of 21 against ``runs/signoff.csv``
                                              (``-j 2``, beside the top's flow)
check-reset-partition, -top,        1 to 26   pass (1,204 and 1,030 reset checks, 300 cycles)
-final
check-scan-partition                101       pass
check-sim-bad                       6         pass (each bad case rejected on its signal)
check-cells-partition               6         pass: SLVT 5.6% of 61,522 cells
check-clock-partition               158       pass: 55.1 ps worst clock slew at SS, none of
                                              11,988 pins over 60 ps
check-ir-shift-partition            204       pass: VDD 0.364%, VSS 0.592% against 1.0%
model-ocv-check                     1         pass
check-top-global-route-cases        0         pass: the empty report passes, two gcells over
                                              capacity fail on their figure, an unparsed line
                                              stops the reader
top-build                           6,654     t19 again: every figure below equal to
                                              ``runs/top_route.rst``
==================================  ========  ===================================================

The top's flow ran at the thread counts that ``flow/top.mk`` now pins (12 to the scan stitch, 11
for the tree, 14 from the global route on), with ``TOP_ROUTE_ALLOW_CONGESTION=1`` and
``TOP_ECO=0`` by default:

- placement -438.5 ps (55,610 cells); tree and test-mode hold: setup -23.4 ps and hold -27.3 ps at FF
  (78,236 cells), the figures of t19's tree stage;
- global route: setup -88.1 ps, hold -1.8 ps at FF, 81,547 cells, and 36 over capacity in 24 gcells
  after the repair (worst 4, within x 782.61 to 787.74 um and y 358.53 to 364.23 um), which
  ``check-top-global-route`` fails on and ``signoff/pending`` lists; the stage went on;
- detailed route: 24,066, 4,758, 3,562, 196, 23, 8, 8, 1, 1 violations and then none, the counts of
  t19's first build, in 89 minutes; on its extraction setup -113.0 ps (TNS -2,583.9), hold -0.5 ps
  at FF, shift and capture setup +115.8 ps and hold -22.2 ps;
- final GDS with p19 merged, 186 s.

Stage times: floorplan 81 s, placement 816 s, scan stitch 180 s, tree 552 s with 441 s and 62 s for
the test modes' hold, global route 732 s, detailed route 5,348 s, each mode's timing about 2
minutes.

The top's whole run (``-j 14``, ``--record``) started at 21:03 UTC, with the top's own checks,
``handoff-check`` and the summary to follow it. At 22:23 UTC (4,739 s) it had reported::

    PASS  lock, size, design, equiv, structure, rtl, bench, coverage, gatesim, placement, mutants
    PASS  grid         7 of 7 items passed, 1289 s
    PASS  macros       7 of 7 items passed, 1874 s
    PASS  crossings    10 of 10 items passed, 3729 s
    PASS  drc          3 of 3 items passed, 4339 s
    PASS  lvs          7 of 7 items passed, 4484 s
    PASS  power        4 of 4 items passed, 4739 s
    PASS  parasitics   3 of 3 items passed, 5796 s
    OPEN  electrical   13 of 19 items passed, 5798 s
            fail slew/func/SS: 700 pins over; worst sbuf1_data[325]$_DFF_P_/D 0.4916 ns
            fail slew/func/TT: 2 pins over; worst sbuf1_data[325]$_DFF_P_/D 0.3257 ns
            (the same in shift and capture)
    OPEN  slack        32 of 45 items passed, 5800 s
            fail setup/func/SS: -0.11299 ns, 110 of 27032 endpoints; output_setup/func/SS
            -0.024909 ns, 3 of 1183; hold/func/FF -0.000516 ns, 1 of 27012; hold/shift and
            hold/capture at SS, TT, FF -31.5, -25.7, -22.2 ps; output_hold/shift and capture
            at TT and FF -2.6 and -7.4 ps
    PASS  corners      14 of 14 items passed, 5800 s
    OPEN  ir           0 of 2 items passed, 13306 s
            fail drop/VDD: 3.7993 % (at most 1.6), 26.6 mV at u_partition2 (613.359, 301.137)
            fail drop/VSS: 3.9761 % (at most 1.6), 27.8 mV at u_partition4 (126.927, 66.897)

The IR items, tried again with signoff 1.6d, read the figures of the 'tool:' rows (each
partition's current on one node). Every electrical and slack figure equals the first whole run's on t19 and stands in
``signoff/pending``, so both checks are OPEN. At 00:02 UTC (about 10,700 s) clocks, sdc,
exceptions, routing, levels, goals, faults and record had not reported, so there is no verdict yet:
the timing audits had run for func and shift and were 16 minutes into capture at SS, one
session at a time (4.1 GB), and the IR solve had written VDD's figures. IR reported at 13,306 s (00:45 UTC).

Whole run on t19
----------------

``signoff run signoff/mirror_top.toml --record --out build/signoff/t19_whole`` reads t19's final
database (``build/top``, a clean build of ``8bb8776`` on p19's views, routed with ``TOP_ECO=0``,
``runs/top_route.rst``). The first attempt (``-j 12``, repository at ``3a2697e``) passed its first
12 checks (lock, size, design, structure, equiv, bench, rtl, coverage, gatesim, mutants, placement,
crossings; antenna and rebuilt not applicable) and was then killed by the kernel for want of memory
after 78 minutes (its own process at 16.5 GB), when the own checks' shift IR session on the top
(17.7 GB) ran beside it, with a sign-off timing session (8.6 GB) and the deck's windows. The run
was started again with ``-j 14`` from the same database at ``0359921``, with every other job of the
session set to be the kernel's first choice for a kill (``oom_score_adj`` 1000; the top's IR check
``check-top-ir-func`` was killed that way at 12 GB). Its checks as they reported, with the session's
last look at 3 hours 46 minutes::

    PASS  lock, size, design, structure, equiv, bench, rtl, coverage, gatesim, mutants
    PASS  placement    4 of 4 items passed, 3326 s
    PASS  power        4 of 4 items passed, 4724 s   (each partition at its own run's 71.79 mW)
    PASS  grid         7 of 7 items passed, 5055 s
    PASS  macros       7 of 7 items passed, 8493 s
    PASS  crossings    10 of 10 items passed, 8588 s
    FAIL  drc          3 of 8 items passed, 9080 s
            fail pending/rule/M2.S.6, M3.S.6, M4.S.2, M5.S.2, M6.AUX.3: nothing fails under the
            pending row: remove the row (the deck ran on 733 of the die's 3,663 windows)
    FAIL  lvs          7 of 8 items passed, 9242 s
            fail pending/shorts: nothing fails under the pending row: remove the row
    OPEN  ir           0 of 2 items passed, 10238 s
            fail drop/VDD: 3.7993 % (at most 1.6), 26.6 mV at u_partition2 (613.359, 301.137)
            fail drop/VSS: 3.9761 % (at most 1.6), 27.8 mV at u_partition4 (126.927, 66.897)
    PASS  parasitics   3 of 3 items passed, 10738 s
    FAIL  electrical   13 of 22 items passed, 10739 s
            fail slew/func/SS: 700 pins over; worst sbuf1_data[325]$_DFF_P_/D 0.4916 ns (at most 0.32)
            fail slew/func/TT: 2 pins over; worst sbuf1_data[325]$_DFF_P_/D 0.3257 ns
            (the same in shift and capture; FF passes, whose three pending rows are to go)
    FAIL  slack        32 of 45 items passed, 10743 s
            fail setup/func/SS: -0.11299 ns, u_write_port.write_port[1].select[0] to
            sbuf1_data[248]; 110 of 27032 endpoints miss, by 2.572 ns in all
            fail output_setup/func/SS: -0.024909 ns, sbuf1_data[79]; 3 of 1183
            fail hold/func/FF: -0.000516 ns, config_rdata[255] to the scan input of
            u_link_slice7.u_reset_sync.stage1; 1 of 27012
            fail hold/shift/SS, TT, FF: -31.5, -25.7, -22.2 ps, sbuf1_data[350] to the scan input
            of sbuf1_data[426]; 19, 30 and 63 of 27370 (the same in capture)
            fail output_hold/shift/TT, FF: -2.6, -7.4 ps at csr_rdata[31]; 5 and 13 of 1543
            (capture the same, of 1503)
    PASS  corners      14 of 14 items passed, 10743 s

t19 passes DRC in the deck's 733 windows and LVS, which no ECO'd top did (t16h: 1,177 spacing
markers; t17's round r2: 21 markers and 7 shorts), so the rows of those items in
``signoff/pending`` are removed. What fails is the timing and slew
that the ECO stage repairs, which did not run on t19 (trial t19e, ``runs/top_eco.rst``), and the
IR items of the 'tool:' rows, tried again on t19 with signoff 1.6d and the same one node per
partition. When this landed, ``clocks``, ``sdc``, ``exceptions``, ``routing``, ``levels``,
``goals``, ``faults`` and ``record`` had not reported: the timing audits were running one mode and
corner at a time (``timing/shift/SS/audit``, 45 minutes in, with func and capture to follow), so no
verdict, ``report.json`` or ``runs/signoff.csv`` row of t19 exists yet. ``signoff/pending`` holds
t19's figures for every item above; its ``clocks`` rows still carry t16g's.

That run stopped with its session before it reported the rest, and the machine was then replaced,
so it never gave a verdict. A whole run on the rebuilt t19 (``runs/top_route.rst``), from its
detailed route with ``TOP_ECO=0``, was started at ``44dace6`` (``signoff run signoff/mirror_top.toml
--record -j 14 --out build/signoff/t19_whole``). After 114 minutes it had reported PASS for lock,
size, design, equiv, structure, bench, rtl, coverage, gatesim, mutants, placement, grid, power,
LVS, crossings, DRC (3 of 3 items, 6,535 s), parasitics, corners and macros, and OPEN for
electrical (13 of 19 items) and slack (32 of 45): every item that fails stands in
``signoff/pending``. Its timing audits were still running when the session's time ran short, so
clocks, sdc, exceptions, routing, levels, ir, goals, faults and record had not reported and there
is no verdict. The ECO round r1 on the rebuild is in ``runs/top_eco.rst``.

Own checks on t19
-----------------

``make -f scripts/layout_checks.mk check-cells-top check-clock-top check-shift-hold
check-flat-timing check-ir-shift-top LAYOUT_THREADS=3`` on t19's final database with p19 (repository
at ``3a2697e``):

=====================================  ====================================================
check                                  result
=====================================  ====================================================
``check-cells-top``                    passed: SLVT 5.7% of the top's 81,547 cells and 5.6%
                                       of 573,723 with the partitions; 11,079 registers each
                                       on its mux's phase; busiest phase 28.1% of 96,071 flops
``check-clock-top`` func               every register within 300 ps of its clock's mean at
                                       SS, FF and TT; TT fails on slew: 75.9 ps at
                                       ``clock_trunk_clk_19_split/A``, 2 of 16,675 clock pins
                                       over 60 ps (t17 round r2: 81.0 ps, 5 pins)
``check-clock-top`` shift              every register within 300 ps of its clock's mean; TT
                                       fails on slew: 101.9 ps at
                                       ``clkbuf_1_1_4_scan_clk0_split_split/A``, 8 of 17,659
                                       clock pins over 60 ps (t17 round r2: 110.7 ps, 23)
``check-shift-hold``                   failed, within phases only, the same in shift and
                                       capture: phase 0 -31.5 ps at SS (17 endpoints) and
                                       -22.2 ps at FF (56), ``sbuf1_data[350]`` to the scan
                                       input of ``sbuf1_data[426]``; phase 1 -11.6 and -12.5
                                       ps (link slice 7 to the merge registers); phase 3
                                       -4.8 ps at FF (11, link slice 3 to the merge
                                       registers); pairs of different phases +1,065 ps or more
``check-flat-timing``                  failed: setup -113.0 ps at SS (116 endpoints, all in
                                       the top), hold -2.5 ps at FF (8 endpoints, 7 of them
                                       partition-launched paths into link slices 1 and 7, and
                                       ``config_rdata[255]`` to the reset synchronizer of
                                       link slice 7), on 573,803 instances
``check-ir-shift-partition`` (p19)     passed: VDD 0.364%, VSS 0.592% against 1.0%
``check-ir-shift-top``                 not finished: stopped after 37 minutes at 17.7 GB,
                                       so that the whole run could have the memory
``check-scan-top`` (final netlist)     passed: 360 chains on the four phases, 71,689
                                       scan-out bits, none wrong, the last 4 periods with
                                       ``scan_en`` at 0
``check-reset-top-netlist``            passed: 1,030 reset checks, 300 cycles after both
                                       resets, no unknown control output
=====================================  ====================================================

Grouped run on t17's round r2
-----------------------------

``signoff run signoff/mirror_top.toml -D build=build/top_t17 -D partition_build=build/partition_p17
-D partition_views=build/views_p17 --only drc,lvs,slack,electrical,parasitics,corners --out
build/signoff/t17_subset -j 8`` (repository at ``a3deaad``, 68 minutes, beside a trial route at 7
threads) read t17's final database after ECO round r2, closed at its second marker pass with 135
check markers and 60 of the router's own on the ECO's nets (``runs/top_eco.rst``)::

    FAIL  lvs          6 of 7 items passed, 3011 s
            fail shorts: 7 shorts: VDD to VSS to net27550 to net28578, net516 to tap0_data[213] to
            tap0_data[223], _08816_ to clknet_1_1_1_u_clock_partition1.u_mux_tap5_clock, ...
    PASS  parasitics   3 of 3 items passed, 3606 s
    FAIL  electrical   10 of 19 items passed, 3607 s
            fail slew/func/SS: 40 pins over; worst _37197_/B1 0.5058 ns (at most 0.32)
            fail slew/func/TT: 5 pins over; fail slew/func/FF: 4 pins over (the same in shift and capture)
    FAIL  slack        38 of 45 items passed, 3609 s
            fail setup/func/SS: -0.034085 ns, u_write_port.write_port[1].select[7]$_SDFF_PN0_/QN to
            sbuf1_data[276]$_DFF_P_/D; 19 of 27032 endpoints miss
            fail output_setup/func/SS: -0.00349 ns, sbuf0_data[327]
            fail hold/shift/FF and hold/capture/FF: -0.018635 ns, cell_data[2661] to cell_data[2665] SI; 36 endpoints
            fail hold/shift/TT and hold/capture/TT: -0.006401 ns; fail hold/func/FF: -0.001718 ns
    PASS  corners      14 of 14 items passed, 3609 s
    FAIL  drc          3 of 8 items passed, 4060 s
            fail rule/M6.AUX.3: 2 of 'M6 may not bend' at (191.54, 357.60), (194.09, 357.60)
            fail rule/M2.S.6: 2; rule/M3.S.6: 1; rule/M4.S.2: 12; rule/M5.S.2: 4
            note: the deck ran on 733 of the die's 3663 windows

In the deck's windows the ECO's spacing markers fell from 1,177 on t16h (320 M2.S.6, 683 M3.S.6,
170 M4.S.2, 4 M5.S.2) to 19, and two M6.AUX.3 markers are new: the marker passes against the
restored database (T17) take what the router cannot see. What is left lies where the passes had
not finished: the spine at x 700 to 790 um, and the channel over partition 0 at the north edge,
where tap-0 nets run on M6 over the partition (the M6 bends and the LVS shorts to VDD and VSS).
Of the 11 deck markers that the log names by place, 9 lie within 0.02 um of a marker of
``eco_drc.py``'s last check (``eco_r2_check_3.rpt``): the deck's M4.S.2 and M5.S.2 are the router's
end-of-line spacing, its M2.S.6 at (784.61, 198.08) the router's corner spacing, and the M6 bends
the router's M6 shorts. Two corner-spacing markers, M2.S.6 at (960.40, 204.29) and M3.S.6 at
(721.03, 196.88), have no marker of the check within 11 um, so the router's check does not see
every corner that the deck judges; the deck decides.
The round's timing lost what its repairs gained: setup -34.1 ps on the shared-buffer outputs, from
the skew that two rounds of clock splits widened (core 118.5 ps at SS) and from nets that the
round's routes took round held wires, and slew over the limit at every corner on the same kind of
net (``_15189_``, 105.5 to 240.2 um). The flow's timing on its extraction reads the same figures
(setup -34.1, hold -18.6 ps). ``clocks`` was not run; the own check reads 81.0 ps at TT in func and
110.7 ps in shift (``runs/top_eco.rst``). Flat timing, the hold between phases and the shift
simulation were not run on this database: their run was stopped after the two clock checks to give
the machine to the trial route.

Grouped run on t16h: the ECO with the router's patches kept
-----------------------------------------------------------

``signoff run signoff/mirror_top.toml --only drc,lvs,slack,clocks,electrical,levels,parasitics,corners
-D build=build/top_t16h -D partition_build=build/partition_p17 -D partition_views=build/views_p17 -j 8
--out build/signoff/t16h_subset`` (repository at ``b6ac6f8``, beside t17's detailed route, so a
grouped run and no sign-off) read t16h, the fixed ECO stage on t16's routed database
(``runs/top_eco.rst``)::

    FAIL  lvs          7 of 8 items passed, 3186 s
            fail pending/gds/wires: nothing fails under the pending row mirror_top:lvs:gds/wires: remove the row
    PASS  parasitics   3 of 3 items passed, 3528 s
    OPEN  electrical   16 of 19 items passed, 3529 s
            fail slew/func/SS: 18 pins over; worst sbuf0_data[476]$_DFF_P_/D 0.3549 ns (at most 0.32)
            (the same in shift and capture)
    PASS  corners      14 of 14 items passed, 3530 s
    FAIL  slack        42 of 45 items passed, 3530 s
            fail hold/shift/FF: -0.005037 ns, sbuf0_data[158]$_DFF_P_/QN to sbuf0_data[162]$_DFF_P_/SI; 3 of 27370 endpoints
            fail hold/capture/FF: the same
            fail hold/func/FF: -0.003128 ns, u_link_slice2.bytes_1[1]$_DFF_P_/QN to u_link_slice2.data_1[56]$_DFF_P_/SI; 1 of 27012
    FAIL  drc          3 of 11 items passed, 4426 s
            fail rule/M5.S.2: 4 of 'Min. vertical spacing between M5 : 40nm'
            fail pending/rule/V1.M2.EN.2, V1.S.3, M2.S.2, gds/wires: nothing fails under the pending row: remove the row
            fail rule/M2.S.6: 320, rule/M3.S.6: 683, rule/M4.S.2: 170 (corner and edge spacing)

The lost patches of t16g (T14) are gone: V1.M2.EN.2 (42,305 markers on t16g), V1.S.3, M2.S.2 and
the GDS's missing wires pass in both DRC and LVS, and those rows have left ``signoff/pending``.
Setup passes in every mode and corner. What is left: hold misses of 3.1 ps (func) and 5.0 ps (shift,
capture) at FF on scan inputs inside the spine, 18 slew pins at SS, and the spacing markers of
T17: corner spacing on M2 and M3 and edge spacing on M4 and M5 along the spine, most at x 690 to
795 um, which the ECO route leaves against the wires that it holds as special wires and its own
report does not see. t16g read the same two corner rules (742 and 2,835) beside its lost
patches. ``clocks`` had not reported after 2 hours 10 minutes, one SDC audit a mode at about 50
minutes each, and the run was stopped to give the machine to t17's ECO and to a test of the ECO's
DRC (T17). ``levels`` ran on its own (``--only levels --out build/signoff/t16h_levels``, 71 s) and
passes on p17's whole run: its pending row is gone::

    FAIL  levels       1 of 2 items passed, 71 s
            fail pending/mirror_partition: nothing fails under the pending row mirror_top:levels:mirror_partition: remove the row

Own checks on t16h (``make -k -f scripts/layout_checks.mk check-clock-top check-shift-hold
check-flat-timing LAYOUT_OUT=build/checks_layout_t16h`` with t16h's final database and p17's
partition), beside t17's route and the grouped run:

=====================  ==============================================================================
check                  result
=====================  ==============================================================================
clock tree, func       every register within 300 ps of its clock's mean; slew at TT 134.7 ps at
                       ``clkbuf_4_0__f_u_clock_partition5.u_mux_tap6_clock/A``, 276 of 15,427 clock
                       pins over 60 ps (FAIL); at SS 562 over, at FF 194
clock tree, shift      slew at TT 167.9 ps at ``clock_balance_partition7_tap7A1_030587/A``, 302 of
                       16,167 over (FAIL)
shift hold, SS         every pair of phases passes, worst +10.3 ps within phase 2
shift hold, FF         FAIL: -5.0 ps within phase 0, 3 endpoints, ``sbuf0_data[158]`` to
                       ``sbuf0_data[162]`` SI; between phases +1,236.5 ps or more
capture hold, FF       the same as shift at FF
capture hold, SS       stopped by the kernel's memory handler (the check runs at the lowest priority)
flat timing            stopped by the kernel's memory handler at SS; not run
=====================  ==============================================================================

Whole run on t16g (unfinished when this landed)
-----------------------------------------------

``signoff run signoff/mirror_top.toml --record -D build=build/top_t16g -D
partition_build=build/partition_p17 -D partition_views=build/views_p17 -j 12 --out
build/signoff/t16g_whole`` started at 17:36 on t16g's final database (t16's synthesis, the ECO's
second round at ``2d95a07``, p17's views and GDS), with the repository at ``c126d33``, alone on the
machine except for the tree trials, t16h's repair sessions and ``check-top-ir`` named in the other
records (each under 3.5 GB and marked for the kernel to stop first; t16h's route, 22 GB, was
stopped by hand at 12 GB once the machine had 4 GB left). A first run on t16e was started at 16:01
and stopped after ten minutes for t16g, whose repair had just shown +35.1 ps. After 3 hours 30
minutes the run was in its SDC audits, one mode and corner at a time (``func/SS`` alone 35 minutes).
It was stopped at landing, 4 hours 11 minutes in, while ``routing`` was still checking its tiles, with
``levels``, ``goals`` and ``record`` still to report, so it wrote no ``report.json`` and recorded no
figure in ``runs/signoff.csv``. What it had reported:

=============  ========  ===============================================================
check          result    figure (seconds from the start at which the check ended)
=============  ========  ===============================================================
lock ...       pass      lock, size, design, equiv, structure, bench, rtl, coverage,
                         gatesim, placement, mutants (742)
crossings      pass      10 of 10; t15's stale entry is gone (764)
power, grid    pass      4 of 4 and 7 of 7 (2,116 and 2,754)
lvs            fail      6 of 7: 7 M2 shapes of the database missing from the GDS (3,562)
macros         pass      7 of 7 (3,586)
drc            fail      2 of 14: V1.M2.EN.2 (42,305 markers), M3.S.6 (2,835), M2.S.6 (742),
                         V1.S.3 (9), M4.S.2 (4), M2.S.2 (1), the same 7 missing shapes, and
                         t15's five edge rules gone (their rows stale) (3,673)
parasitics     pass      3 of 3 (5,075)
electrical     fail      16 of 22: 72 pins over 320 ps at SS in every mode (worst 380.3 ps);
                         t15's TT rows stale (5,077)
slack          fail      44 of 64: only functional hold at FF, -3.2 ps on one endpoint; the
                         other 19 failures are t15's rows that nothing fails under (5,078)
corners        pass      14 of 14 (5,078)
ir             open      VDD 3.78%, VSS 3.95% at the partitions' nodes ('tool:' rows) (5,564)
exceptions     pass      3 of 3 (12,990)
clocks         fail      33 of 41: clock slew 128.22 ps at TT at
                         ``u_link_slice3.config_valid`` CLK, 22 of 11,071 pins over 60 ps,
                         in each mode; every port register within its skew budget (t15's
                         five port-skew rows stale) (12,991)
constrained    pass      26 of 26 (12,993)
sdc            pass      every item; t15's four test-mode delay rows stale (13,006)
=============  ========  ===============================================================

Worst slack per mode and corner from its reports (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``), in ps: func setup +11.1, +132.1, +184.3 and hold +11.2, +6.6, -3.2 at SS, TT and FF;
shift and capture setup +264.4, +429.8, +531.5 and hold +17.8, +8.5, +2.0.

The DRC and LVS items come from the ECO stage's loss of the router's patches (``runs/top_eco.rst``),
the slew from its repair order (``d4a532e``), the hold from the tree's skew at the write port, and
the clock slew from a tree built on an estimate of clock wire at half its routed resistance
(``runs/top_clock_tree.rst``). Port skew (T1) and the test modes' port budgets (T4) pass.
``signoff/pending`` drops the 36 sign-off rows that nothing fails under, and the shift IR row, which
t16e's own check passes, and carries t16g's figures for the rest; its levels row keeps its last
judged figure until a run reports it.

Whole run on t15
----------------

``signoff run signoff/mirror_top.toml --record -j 12 --out build/signoff/mirror_top_t15`` ran whole
on t15's final database (``build/top/final.odb``, ``final.gds``; synthesis of the RTL frozen at
``7183a24``, scripts of ``1ef130f``, partition p11's views and GDS), with the repository at
``370d39e`` (configuration, constraints and ``signoff/pending`` of that commit), alone on the
machine except for the own runs named below. It finished in 13,377 s (3 hours 43 minutes) with
``SIGNOFF FAIL``: 18 checks passed; crossings, drc, slack, clocks, sdc, goals and record failed;
routing, ir, lvs, electrical and levels were open (every failing item on the pending list). goals
and record failed only on rows of the t13 run that nothing fails under any more, as did eight drc
rows and one slack row; those rows are removed. Its figures are in ``runs/signoff.csv``.

=============  ========  ===============================================================
check          result    figure (seconds from the start at which the check ended)
=============  ========  ===============================================================
lock           pass      2 of 2 (0)
size           pass      2 of 2; 37,032 cells at synthesis (73)
design         pass      14 of 14 (90)
equiv          pass      6 of 6 (90)
structure      pass      6 of 6 (91)
bench          pass      16 of 16; write rate 2,000 cells per 1,000 cycles (105)
rtl            pass      6 of 6 (110)
coverage       pass      3 of 3 (130)
gatesim        pass      24 of 24 (219)
mutants        pass      2 of 2 (724)
drc            fail      3 of 16 on 733 of 3,663 windows of 10 um: M4.AUX.3 (158) and M4.S.1
                         (106) at x 0.25 to 0.35 um, the west edge's M4 pins; M5.AUX.3
                         (231) at y 0.25 um, the south edge's tap pins; M6.AUX.3 (16) and
                         M6.S.1 (46) at x 0.40 and 983.26 to 983.46 um, M6 side pins; one
                         more item in the report; eight rows of t13 stale (2,557)
grid           pass      7 of 7 (2,806)
power          pass      4 of 4 (3,564)
crossings      fail      10 of 11: the entry for the end of the reg_clk chain
                         (``csr_rdata[17]`` to ``scan_out``) matches nothing in t15, whose
                         chain ends at ``csr_rdata[16]`` behind the scan_en gate (3,575)
placement      pass      4 of 4 (3,589)
macros         pass      7 of 7 (3,599)
lvs            open      6 of 7: 2 shorts, VSS and VDD each joined to three side pins
                         (``credit0_addr[7]``, ``credit0_addr[9]``, ``csr_addr[5]``;
                         ``credit0_addr[11]``, ``credit0_addr[13]``, ``credit1_addr[7]``);
                         t13 had 291 (3,070)
parasitics     pass      3 of 3 (4,486)
electrical     open      13 of 19: slew over 320 ps at SS on 741 pins (worst
                         ``cell_data[827]`` D, 471.8 ps) and at TT on 2, in every mode;
                         every port buffered, capacitance and fanout pass (4,487)
slack          fail      25 of 46: func setup -51.1 ps at SS (95 endpoints, shared-buffer
                         outputs), output setup -55.0 ps, hold -200.9 ps at SS and -176.2
                         at FF (138 and 337 endpoints, ``scan_in[321]`` into the register
                         port's chain); shift and capture setup -652.6 ps, output setup
                         -1,965.4 ps (``scan_out[357]``), hold -961.8 ps at SS and -587.5
                         ps at FF on about 4,990 port inputs; one t13 row stale (4,488)
corners        pass      14 of 14 (4,488)
ir             open      VDD 4.338%, VSS 4.383% against 1.6%, at the node of partitions 6
                         and 4 where the analysis puts each partition's current (7,230)
clocks         fail      28 of 36: clock slew at TT 244.5 ps at ``cell_data[906]`` CLK (587
                         of 11,071 pins over 60 ps); port skew 164.4 ps at SS in func
                         (``u_register_port.returned_data[26]``, 23 of 1,223 port
                         registers) and 280.7 ps against 250 in the test modes
                         (``csr_rdata[12]``, 86 registers) (12,130)
exceptions     pass      3 of 3 (12,130)
constrained    pass      26 of 26 (12,130)
sdc            fail      26 of 30: in shift and capture the port delays, counted from the
                         scan clock's edge, read [-0.627, 1.373] ns against the mean clock
                         arrival at SS for inputs and [0.627, 2.627] for outputs, where
                         [at most 0, at least 2] is asked (12,144)
routing        open      5 of 6: 430 shorts, VSS to the west edge's M4 pins at x 0.274 um;
                         no open net, no other rule (13,377)
levels         open      reads p11's run r3, which fails (13,377)
goals          fail      only the stale t13 row; the bench's write rate 2,000 meets 1,960
record         fail      only the stale t13 row; 18 figures written to runs/signoff.csv
frozen,        n/a       nothing frozen, no rebuilt view, the kit has no antenna rules, no
rebuilt,                 [[fault]] listed
antenna,
faults
=============  ========  ===============================================================

The layout misses (drc, lvs, routing) all come from ports that touch the core grid, which the
router does not see as a conflict. The check that the floorplan now runs after pdngen
(``check_pin_clearance``, ``a13a454``) finds them in t15's floorplan: at zero clearance 404 M4
pins under the first VSS strap at the west edge, 592 under a VDD strap at the east edge, 149
M5 tap and verdict pins inside M5 straps and 115 M6 side pins over M6 straps. ``a13a454`` moves
the M5 pattern to an offset of 0.972 um (clear of both edges) and keeps every strap off the
ports with obstructions that exist only while pdngen runs; a trial floorplan
(``build/top_fp``) passes the check at 0.1 um, and ``make -f flow/top.mk top-floorplan-check-bad``
shows it rejecting a VSS strap put back over the west pins. No routed top has been built with it
yet.

The timing misses have three causes. The functional setup and hold misses are the flow's: repair
ended at global route (-183.2 ps of setup, hold repair stopped at the tree with -230.4 ps) and
nothing repaired the routed database; the sign-off figures equal the flow's routed timing once
that reads the extraction (-51.1 ps, ``runs/top_route.rst``). The test-mode misses follow from the
SDC: its test-mode port delays count from the scan clock's edge, not from the tree's mean
arrival as the functional budgets do, which is the sdc item and leaves every tester input with
0.6 to 0.9 ns of hold to find (4,096 of the 4,992 hold misses at FF are the partitions' tap
inputs). Clock slew and port skew are the tree's: no slew target, and the register port's
returned-data registers on a late leaf.

Whole run on t13 (first pass, unfinished)
-----------------------------------------

``signoff run signoff/mirror_top.toml --record -j 8`` ran whole on t13's final database (synthesis
of ``7183a24``, repository at ``16c318f``: configuration of ``3a5fdb2``, benches of ``caa0d6f``), with the
partition's views and GDS of p8. It had not finished when this landed, after 3 hours 35 minutes:
its SDC audits (``sdc``, ``constrained``, ``exceptions``) were still running, one mode at a time,
with ``clocks``, ``routing``, ``levels``, ``goals``, ``faults`` and ``record`` still to report, so
the run wrote no ``report.json`` and recorded no figure. A first whole run at 3 jobs was stopped after two hours, since its drc at two or three
windows at a time would have needed about eight more hours: the deck runs on 713 of the die's 3,564
windows of 10 um.

=============  ========  ===============================================================
check          result    figure (seconds from the start)
=============  ========  ===============================================================
lock           pass      2 of 2 (0)
design         pass      14 of 14 (173)
size           pass      2 of 2 (155)
structure      pass      6 of 6 (195)
equiv          pass      6 of 6; compared with scan_en and test_mode at 0 (216)
bench          pass      16 of 16 (225)
rtl            pass      6 of 6 (236)
coverage       pass      3 of 3 (293)
gatesim        pass      24 of 24 (641)
mutants        pass      2 of 2, survivors as before (1,354)
lvs            fail      6 of 7: 291 shorts, from the unfinished detailed route (3,964)
placement      pass      4 of 4 (4,841)
crossings      pass      11 of 11 (7,746)
power          pass      4 of 4 (8,134)
drc            fail      3 of 17 on 713 windows: 14 rules of M3 to M6 and V3, V4, most at
                         x 709 to 773 um, y 162 to 184 um (the spine patch) and at the edge
                         pins (8,605)
grid           pass      7 of 7 (9,030)
macros         pass      7 of 7 (9,203)
parasitics     pass      3 of 3 (10,646)
electrical     fail      9 of 19: slew at SS on 962 pins (worst 737 ps at a scan input of
                         ``u_address_pool``, 518 ps at ``cell_data[1005]``), at TT and FF on
                         17 and 20; 4,762 ports without a buffer (10,648)
slack          fail      21 of 45: setup at SS -164.8 ps (``config_wdata`` to the far
                         slices' ``partition_cfg_wdata``, 247 endpoints), hold -254.1 ps at
                         SS and -235.2 ps at FF (``scan_in`` to the register port's chain),
                         shift setup -606.5 ps and output setup -2,011.6 ps at the scan
                         ports; 12 more items in the report that was not written (10,652)
corners        pass      14 of 14 (10,652)
ir             fail      VDD 4.555%, VSS 4.548% against 1.6%, at one node of a partition
                         each (below) (11,759)
antenna        n/a       the kit has no antenna rules
frozen,        n/a       nothing frozen, no rebuilt view
rebuilt
clocks, sdc,   not       still running or waiting when this landed
constrained,   finished
exceptions,
routing,
levels,
goals,
faults,
record
=============  ========  ===============================================================

The static IR drop is 4.55% on both nets, but only at one node in each of four partitions: the
analysis puts each partition's whole current (its own run's power) on one node at the partition's
centre, on M1, where partitions 0, 2, 4 and 6 read 4.5% and 1, 3, 5 and 7 under 1.5%. The top's own
cells read at most 0.53% (``cell_data[3112]``, at the write ports' multiplexers mid-spine). Maps:
``runs/top_ir_vdd.png`` at full scale, and ``runs/top_ir_vdd_4mv.png`` with red at 4 mV, where the
spine's multiplexer patch and the merge end show; each partition's node is drawn as a line there,
since the map fills empty pixels from their row. The own shift-mode script reads the same node
(2.289% on VDD at ``u_partition6``, 613.4, 61.2 um). A partition's current enters over its M6 pins
in the layout, so a node of this kind overstates the drop at that point; the partition's own drop
(2.14% in its last whole run) comes on top of the top's in any case, so the item fails either way.

Grouped runs before
-------------------

``signoff run signoff/mirror_top.toml`` was run on t13's final database (``build/top/final.odb``,
``final.gds``, synthesis of ``7183a24``) in groups side by side with ``--only``, each with its own
``--out``, so that the groups that finish first are not lost to the ones that take longest. No
whole run of the top has been made yet, which is why ``goals`` and ``record`` below have nothing to
read. The configuration is that of commit ``a47eb2a`` for ``crossings`` and of ``58c8ce7`` for
the rest (the two differ only in ``[[crossing]]`` entries and ``related_clocks``).

=============================================  ========  ==========================================
group (``--only``)                             jobs      result
=============================================  ========  ==========================================
lock, design, bench, coverage, mutants         3         5 passed (mutants 28 of 30 and 20 of 20;
                                                         26 minutes); write rate 2,000 per 1,000
                                                         cycles
gatesim                                        2         passed, 24 of 24 items, 512 s
size, equiv, rtl, structure, crossings,        2         size, equiv, rtl and structure passed;
frozen                                                   crossings failed (148 functional and
                                                         8,041 capture crossings unlisted, the
                                                         partitions' reset pins); frozen N/A
crossings (after listing them, ``a47eb2a``)    2         passed, 11 of 11 items
rebuilt, levels, goals, faults, record         1         levels failed (the partition's run r2
                                                         fails); goals and record found no figure
                                                         in a run without bench or timing;
                                                         rebuilt and faults N/A
corners, parasitics, slack, clocks,            3         not finished when this landed; its
                                                         reports of func at SS read -145.1 ps
                                                         setup and -254.1 ps hold
electrical, sdc, constrained, exceptions
placement, macros, grid, routing, antenna,     2         placement (4 of 4) and grid (7 of 7)
                                                         passed; antenna N/A (the kit has no
                                                         antenna rules); macros, routing, power
                                                         and ir not finished when this landed
power, ir
drc, lvs                                       2         not finished when this landed
=============================================  ========  ==========================================

The crossing entries that ``a47eb2a`` adds say what the register port already does: its request
level and Gray-coded state cross through two-stage synchronizers, the held access and the read
data are qualified by them, the end of the ``reg_clk`` scan chain reaches ``scan_out`` only as a scan
path, each partition synchronizes the core reset inside (its own run checks that chain), and in
capture ``test_mode`` bypasses the reset synchronizers. The scan clocks run at one period a
quarter period apart, so they are listed as related.

Own checks on the same database
-------------------------------

=====================================  ====================================================
check                                  result
=====================================  ====================================================
``check-scan-top`` (scan netlist)      passed: 360 chains on four phases, 71,705 bits
``check-reset-top-netlist``            failed: 222 of 360 ``scan_out`` bits unknown after
                                       reset, the cause of ``reset_netlist_partition``
``check-cells-top``                    passed: SLVT 9.2% of the top's cells and 7.3% of
                                       547,142 with the partitions; 11,079 registers each on
                                       its mux's phase; busiest phase 28.2% of 94,615 flops
``check-clock-top`` func and shift     skew at SS 362.1 ps (669.5 to 1,031.7 ps, mean 777.3),
                                       every register within 300 ps of the mean, partitions'
                                       registers within 34 ps of it; TT fails on slew:
                                       314.2 ps at ``clkbuf_leaf_142_core_clock/A``, 915 of
                                       13,633 clock pins over 60 ps
``check-flat-timing``                  failed: setup -166.9 ps at SS (343 endpoints, 307 in
                                       the top), hold -262.5 ps at FF (4,312 endpoints), on
                                       547,222 instances with every partition's SPEF
``check-ir-shift-partition`` (p8)      failed: VDD 0.944%, VSS 1.010% against 1.0%
``check-ir-shift-top``                 failed: VDD 2.289% against 2.0% at
                                       ``u_partition6`` (273 bumps), VSS 2.537% at
                                       ``u_partition4`` (266 bumps), and 3.547% with
                                       the partition's own 1.010% against 3.0%
                                       (repository at ``ce68fb5``; VSS solved in
                                       2,009 s beside the whole sign-off run)
=====================================  ====================================================

The flow's own routed timing of t13 in functional mode (``timing.tcl`` with extraction) read
-77.6 ps setup at SS (TNS -153.9 ps) and -112.3 ps hold at FF; that script did not read the
extraction back into the timer until ``99f10ba``, so these figures count every wire as zero
(``runs/top_route.rst``). Sign-off's functional timing at SS
reads -145.1 ps on ``held_address`` to ``read_index``, the crossing that capture-mode hold repair
filled with buffers (``runs/top_route.rst``), and -254.1 ps of hold.

Grouped run and own checks on t15 (before its whole run)
---------------------------------------------------------

t15 (``runs/top_route.rst``) is the top from a clean checkout on partition p11's views and GDS,
routed with no violation. Before its whole run (above), these ran on its final database:

Grouped run ``signoff run signoff/mirror_top.toml --only electrical,routing,placement,grid,macros
-j 4 --out build/signoff/t15_group1`` (configuration of ``1cd2ef0``, beside the own checks):

=============  ========  ===============================================================
check          result    figure (seconds from the start)
=============  ========  ===============================================================
placement      pass      4 of 4 (249)
grid           pass      7 of 7 (2,435)
macros         pass      7 of 7; the partitions' macros are not placed at this level,
                         so their views were not compared (2,670)
electrical     fail      13 of 23 (3,071): every port has its buffer or pad (t13: 4,762
                         did not), slew at FF passes; slew over 320 ps on 741 pins at SS
                         (worst ``cell_data[827]`` D, 471.8 ps) and on 2 at TT (350.2 ps);
                         the rows of the passing items were removed from
                         ``signoff/pending``
routing        fail      5 of 6 (4,545): 430 shorts, VSS to the west edge's scan ports
                         on M4 at x = 0.274 um; the core grid's first VSS strap on M5
                         (x 0.240 to 0.360 um) takes a via stack to the M2 rails through
                         the side pins, M4 shapes 0.4 um from the edge, which the router
                         does not see as a conflict
=============  ========  ===============================================================

Own checks (``scripts/sim_checks.mk``, ``scripts/layout_checks.mk`` at ``a2ff699``):

=====================================  ====================================================
check                                  result
=====================================  ====================================================
``check-reset-top-netlist``            passed: t15's final netlist with p11's, 1,030 checks
                                       (t13: 222 of 360 ``scan_out`` bits unknown)
``check-scan-top`` (final netlist)     passed: 360 chains on the four phases, 71,705 bits
                                       compared, no mismatch, 494 s
``check-cells-top``                    passed: SLVT 8.7% of 71,150 top cells and 7.4% of
                                       546,342 with the partitions; 11,079 registers each on
                                       its mux's phase; busiest phase 28.2% of 94,615 flops
``check-clock-top`` func and shift     every register within 300 ps of its clock's mean at
                                       SS and FF; TT fails on slew: 287.1 ps at
                                       ``clkbuf_leaf_19_u_clock_partition1.clock_out_regs/A``,
                                       1,061 of 13,781 clock pins over 60 ps in func and
                                       1,064 of 13,735 in shift
``check-flat-timing``                  failed: setup -72.1 ps at SS (133 endpoints, 129 in
                                       the top), hold -201.0 ps at FF (2,835 endpoints, 355
                                       in the top, 2,480 in the partitions), 546,422
                                       instances with every partition's SPEF
``check-ir-shift-partition`` (p11)     passed: VDD 0.416%, VSS 0.512% against 1.0%
``check-ir-shift-top``                 failed: VDD 2.179% at ``u_partition6``, VSS 2.475%
                                       at ``u_partition4`` against 2.0%; with the
                                       partition's own 0.512% 2.987% against 3.0% passes
``check-sim-bad``                      passed: the reset case with an unreset counter is
                                       rejected, the scan cases with a wrong order and a
                                       broken chain are rejected, the good ones accepted
=====================================  ====================================================

The grouped run ended ``SIGNOFF FAIL`` with 3 checks passed and electrical and routing failed.
The routing check's other items pass: no open among 78,692 signal nets, no rule violation, no wire
outside the die or above M7.

t16: routing, LVS and grid
--------------------------

``signoff run signoff/mirror_top.toml -D build=build/top_t16 -D partition_build=build/partition_p17
-D partition_views=build/views_p17 --only routing,lvs,grid --out build/signoff/t16_layout -j 6``
(repository at ``c0ce102``, 62 minutes, after landing) checked t16's layout with the grid of
``a13a454`` and ``828daa2``::

    FAIL  lvs          7 of 8 items passed, 1103 s
            fail pending/shorts: nothing fails under the pending row mirror_top:lvs:shorts: remove the row
    PASS  grid         7 of 7 items passed, 1391 s
    FAIL  routing      6 of 7 items passed, 3154 s
            fail pending/shorts: nothing fails under the pending row mirror_top:routing:shorts: remove the row

t15's 2 LVS shorts and 430 routing shorts, all where ports touched the core grid, are gone, and
both rows have left ``signoff/pending``. DRC was not run: it is most of a whole run at the top, and
t15's five rules at the die's edges wait for the next whole run.

Whole run on t16, stopped
-------------------------

``signoff run signoff/mirror_top.toml -D build=build/top_t16 -D partition_build=build/partition_p17
-D partition_views=build/views_p17 -j 10`` (repository at ``1adadb9``) was killed by the kernel's
out-of-memory handler 20 minutes in, after its checks up to placement and mutants had passed. The
run's own process held 16.6 GB at that moment, its tools about 9 GB, and a keep-wires trial of the
ECO route beside it had grown to 18 GB (``runs/top_eco.rst``). A whole top run takes up to about 44
GB at its peaks (t15), so it must run alone. It was not started again in that round, because the
ECO stage had to finish first.
