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

The first attempt at repair on global routing was stopped when the session ended: setup repair took
the miss from -502.7 to -438.3 ps, and hold repair of 1,058 endpoints then ran for over an hour
without a line of progress. A second attempt left hold repair out (``TOP_ROUTE_HOLD_REPAIR=0``);
the incremental router then finished with congestion (GRT-0116, and GRT-0115 once allowed to go
on) although the first route had none, and wrote no congestion report. Detailed routing of t10 then
ran as a trial of ``route.tcl`` at 6 threads. Its first iteration took 75 minutes and left 25,547
violations, most of them on M2::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0   2682     92    647     13    656     27    109     43    487     14      6
    eolKeepOut           0   7686      0   1116      0   1021      0     48      0    109      0      6
    Recheck              5   2322      0   1645      0    824      0    278      0    125      0      7

It was stopped at the start of its second iteration, to give the cores to run t13.

Run t13: the first pass on a placement that meets timing
========================================================

Run t13 (placement -1.3 ps, ``runs/top_place.rst``) went through the same stages with 6 threads,
the detailed route with 10.

Scan stitching: 11,071 flops in 40 chains, 20 on phase 0 with the merge logic and the register
port's ``clk`` side, 7, 6 and 6 on phases 1 to 3 and one ``reg_clk`` chain of 94; the longest holds
294 flops. Timing after stitching read -37.0 ps. The own scan shift simulation
(``check-scan-top``) on this scan netlist and the partition's final netlist passed: 360 chains on
the four phases, 71,705 ``scan_out`` bits compared, no mismatch, in 22 minutes.

Clock tree (26 minutes, 736 buffers, 23 roots, 11,098 sinks), with repair in functional mode::

    worst_slack_ps -213.1          hold_worst_slack_ps -176.0 (FF)
    clock_clk_ss_latency_ps 735.4 838.6 1109.9    clock_clk_ss_skew_ps 374.5
    clock_reg_clk_ss_latency_ps 419.7 421.1 423.0

Hold repair put 5,691 buffers in and left -283.4 ps. Three findings decide the next tree:

- The tree builder does balance the roots of ``clk`` against each other, with strings of delay
  buffers (``delaybuf_*``) ahead of the muxes: the mean arrival at each partition's root and at the
  core root lies within about 70 ps (the profile of t10, per root and per 100 um of x). The skew of
  308 to 374 ps lies inside the core root, whose registers at the west end (the register port)
  arrive about 130 ps after those at the merge end, behind long wires that repair left on the
  tree.
- The credit address registers at the ports arrive about 100 ps after the mean at FF, and their
  inputs have no minimum delay, so hold misses there by 100 to 180 ps and repair cannot add delay
  without breaking setup.
- In capture mode ``scan_clk0`` clocks both the core root (839 ps) and the register root (421 ps),
  so the crossings between them become same-clock paths. Hold repair in capture put about thirty
  buffers on ``held_address`` to ``read_index``, which then misses its functional 1 ns bound by
  147 ps. ``flow/top/balance.tcl`` (commit ``9dacf3b``) now brings the register root to the core
  root; in a scratch session on t13's tree it took 26 buffers, 421.1 to 840.3 ps against 839.1 ps.
  It has not yet run inside the tree stage.

Global route: the first attempt with repair stopped in the incremental router after setup repair
(GRT-0229, an edge usage of 65,535 against a limit of 3,400). The pass went on with
``TOP_ROUTE_REPAIR=0``: no overflow on any layer, 17.5% of resources (M2 43.5%), setup -270.0 ps
(-233.1 ps without the scan ports), hold -178.6 ps at FF, skew 371.4 ps at SS.


Detailed route at 10 threads, stopped after two iterations (``TOP_ROUTE_ITERATIONS=1``): the first
took 60 minutes and left 25,089 violations, the second 58 minutes and left 6,227, with no antenna
violation (the kit has no antenna rules)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    EOL                  0    548      0    102      0     69      0      2      0      0      0
    Metal Spacing       55    135      0    512      0    179      0     23      0     65      0
    Short                0    327      8    130      2    231      0      3      0     13      0
    eolKeepOut           0   2382      0    352      0    389      0     12      0      0      0

Two thirds of them are on M2, where global routing used 43.5% of the layer against 17.5% overall.
By place, 4,072 lie in the spine between x = 700 and 800 um, most of them at y = 160 to 200 um,
which is the densest patch of the placement picture (``runs/top_place.png``); 807 lie at the merge
end and 397 at the west edge, where the scan outputs' pins meet the M4 rails. Which logic fills that
patch has not been read yet; it is the first thing to look at before the router runs again. The
result with 6,227 violations is carried to GDS only to run the later stages and sign-off on it.

Run t15: port buffers, spread spine, balanced roots, repair at global route
===========================================================================

Run t15 builds the top from a clean checkout on the views of partition p11 (``build/views``) with
the scripts of ``1ef130f`` and 10 threads in every stage, through global route with
``TOP_ROUTE_REPAIR_MODE=reroute TOP_ROUTE_SETUP_FLOOR_PS=-1000 TOP_ROUTE_HOLD_REPAIR=0`` and
then ``make -f flow/top.mk top-final`` with ``TOP_ROUTE_ALLOW_DRC=1`` and the router's full
iteration count. What changed against t13:

- Every top-level port but the clocks has a buffer of its own (sign-off's port-buffer rule had
  found 4,762 ports meeting logic directly): 4,851 input and 1,503 output buffers. The tap and
  verdict ports stand over the partitions' pins, so the north and south strips are now 5 um and
  keep their rows outside the halo; a trial on the partition's abstract with 2 um strips failed
  detailed placement after the tree on 57 cells. The die is 983.7 x 365.3 um (359.4 before).
- Placement density 0.35 instead of 0.55, to spread the patch at x 700 to 800 um where t13's router
  left 4,072 of its 6,227 violations.
- ``flow/top/balance.tcl`` runs inside the tree stage: 27 buffers bring the register root from
  419.9 to 858.3 ps against the core root's 865.0.
- Repair at global route on the placement's wire estimate, then every net routed again
  (``TOP_ROUTE_REPAIR_MODE=reroute``), after the incremental router's GRT-0229 in t13; hold repair
  is left to the tree stage.

=============  ===========  ==========  ===========  ========================================
stage          setup SS ps  hold ps     cells        note
=============  ===========  ==========  ===========  ========================================
place          -1.1         +7.4        55,506       15 min; util 63.8%, spine 6.9%
scan stitch    -47.3        .           .            40 chains, longest 294; 4 min
clock tree     -141.5       -230.4 FF   65,271       13 min; 7,030 hold buffers in func
shift, capt.   .            -69.1 FF    71,079       4,004 and 1,804 more hold buffers
global route   -183.2       -185.6 FF   71,150       7 min; no overflow, M2 43.8%, 16.8% in all
=============  ===========  ==========  ===========  ========================================

The tree (latency 752 to 1,117 ps at SS, mean 857, skew 364.7 ps) is as unbalanced inside the core
root as t13's (374.5 ps): ``cts_skew.txt`` pairs ``config_wdata[18]`` at 1,151 ps with
``partition_cfg_wdata[242]`` at 728 ps, and the worst setup endpoints are the configuration data
registers again (``partition_cfg_wdata[235]``, -404 ps before repair). The register root now
arrives with the core root (skew 5.7 ps inside it). Hold after the tree misses by 230 ps at FF on
``u_register_port.returned_data[2]/SI`` from ``scan_in``, where repair stopped with
``Unable to repair all hold checks within margin``.

Detailed route (89 minutes at 10 threads, the machine shared with the partition's sign-off runs
and a CI clone for part of it) converged: 23,391 violations after the first iteration (t13:
25,089), 5,469 after the second, 947 after the fourth, 173 after the 30th, none after the 36th, and
no antenna violation. So the spread placement routes clean; t13's router was stopped with 6,227.
The last stubborn ones were shorts and spacing on M4 to M6.

Timing on the extracted route (``flow/top/timing.tcl``, each mode a session). The first reading,
with the scripts of ``1ef130f``, ran ``extract_parasitics`` and reported without reading the result
back: that command fills the database's parasitics and not the timer's, so every wire counted as
zero (``report_net`` after it: wire capacitance 0.0000 on ``clk`` and the tree's nets, against
16.7 fF on ``clk`` on the estimate). Its figures (setup +188.7 ps and hold -92.2 ps in func, core
latency 370 to 603 ps) and the conclusion drawn from them, that extraction puts the tree 350 ps
earlier than the global-route estimate, were wrong. ``99f10ba`` reads the extraction through a SPEF
for each corner; the same database (t15's ``5_route.odb``) then reads::

    mode     setup SS ps   setup TNS ps   hold FF ps   hold TNS ps
    func     -51.1         -1,898.0       -160.2       -10,569.7
    shift    -1,965.4      -18,463.5      -587.5       -1,618,813.7
    capture  -555.4        -3,485.0       -587.5       -1,618,813.7

    (without the wires, 1ef130f: func +188.7 / -92.2, shift -1,395.2 / -427.1, capture -639.8 / -427.1)

The core root's latency on the extraction is 655.6 to 995.9 ps at SS (mean 782.0, skew 340.4 ps),
near the global-route estimate's 741 to 1,110 ps, so the estimate that the tree's repair used was
not far off. The worst functional setup endpoints are the shared-buffer output registers
(``sbuf1_data[252]``, -51.1 ps; 101 endpoints miss), the same that flat timing names; the worst
functional hold paths are ``config_rdata`` to ``config_rdata_returned`` (-160.2 ps) and scan inputs
into the register port and the link slices (``scan_in[321]`` to ``u_register_port.returned_data[2]``,
-153.3 ps). In shift the worst setup is ``scan_out[357]`` (-1,965.4 ps, the chain end's path to the
west edge) and the worst hold the scan and register-port inputs (``scan_in[359]`` to
``csr_rdata[17]``, -587.5 ps), whose test-mode delays count from the scan clock's edge at the pin and
which the tree stage's test-mode hold repair leaves out. Hold repair on the routed database's
extraction (the ECO stage of ``46004e3``) is the planned fix for the functional misses.

ECO trial on t15 (``46004e3``, direct sessions in ``build/top_eco`` on a copy of ``5_route.odb``,
6 threads, beside the partition's route p14). Repair on the routed database's extraction, unchanged
cells locked:

=========  ============================================  =====================================
session    repair                                        after (the repair's own estimate)
=========  ============================================  =====================================
func       281 slew-violating nets, 427 buffers and 46   setup -39.2 ps at SS (TNS -222.8 ps,
           resized; setup on 123 endpoints (RSZ-0062);   was -51.1 and -1,898.0); hold -154.4
           1,562 hold buffers, RSZ-0064 left some        ps at FF (TNS -4,807.2 ps, was -160.2
                                                         and -10,569.7); 73,139 cells
shift      64 hold buffers on 42 endpoints               hold +10.0 ps (port inputs left out)
capture    none needed (RSZ-0033)                        hold +10.0 ps (port inputs left out)
=========  ============================================  =====================================

The reroute (``eco_route.tcl``) found 4,127 of 78,692 nets changed, destroyed their wires and
reconnected their pins inside the incremental global route, but the detailed router then took up
the whole design again: its first pass stood at 276,031 violations a tenth of the way through,
after 3 minutes at 17 GB, and the session was then killed by the kernel for memory (20.5 GB)
beside the partition's route. The stage is therefore off by default (``TOP_ECO=1``, ``4c327ce``);
its reroute needs another way of keeping the unchanged nets' wires before it can be used.

The final stage (fill of each Vt, netlist and GDS with p11's layout merged, 3 minutes) wrote
``build/top/final.gds``; the layout picture is ``runs/top_final.png``, the placement
``runs/top_place_t15.png``.

.. image:: top_final.png

t15 routed (``build/top/reports/final.png``).

t16: the trunk, the scan ports and the grid fixes on p15's views
-----------------------------------------------------------------

t16 is a clean build (``make -f flow/top.mk top-final TOP_BUILD=build/top_t16
TOP_PARTITION_BUILD=build/partition_p15 TOP_PARTITION_VIEWS=build/views_p15b TOP_THREADS=10
TOP_ROUTE_REPAIR_MODE=reroute TOP_ROUTE_SETUP_FLOOR_PS=-1000 TOP_ROUTE_ALLOW_DRC=1``) with the clock
trunk and mux copies (``runs/top_clock_tree.rst``), the SDC of ``f76579c``, the grid of ``a13a454``
and ``828daa2``, and hold repair at global route with the mend. Its global route ran four times:
the first repaired hold on the platform's clock wire resistance and put 17,976 buffers in
(``80c4771`` sets the clock wires on M5 in that estimate), the next two stopped at the supply check,
because ``global_connect`` skips the trunk's dont_touch buffers, which ``clock_trunk.tcl`` creates
unconnected (fixed in the global-route stage; the tree stage should connect them when it next runs).

==============  ===========  ==========  ===========  =============================================
stage           setup ps     hold ps     cells        note
==============  ===========  ==========  ===========  =============================================
placement       +0.2         +7.3        55,598       15 min; spine 6.9% full
scan stitch     -37.1        .           .            40 chains, longest 294
clock tree      +10.0        -45.2 FF    69,350       37 trunk buffers, 45 mux copies, 181 balance
                                                      buffers; 10,158 hold buffers in func, 4,500 of
                                                      them on the partitions' tap and verdict inputs
shift, capture  -3.3         -8.9 FF     71,349       404 balance buffers ahead of the test inputs;
                                                      922 and 673 hold buffers; both test modes
                                                      +198.5 ps setup and +9.7 ps hold
global route    -137.6       -14.5 FF    75,419       no overflow (M2 42.9%); 4,069 hold buffers
==============  ===========  ==========  ===========  =============================================

The tree stage's clock: core latency 649.6 to 722.3 ps at SS (skew 72.8 ps), 398.5 to 454.2 ps at
FF (55.6 ps), the reg_clk root within 2.8 ps. At global route the worst setup path is the register
port's core-side reset, ``register_core_reset_n`` at the west end, across the spine through seven
wire buffers (about 550 ps) to ``config_valid_issued[3]``, -137.6 ps at SS on the estimate.

Detailed route converged in 101 minutes at 10 threads, beside the partition's p17 route (23,018
violations after the first iteration, 4,570, 258, 30, then none; no antenna violation). The flow's
timing on the extraction, read through a SPEF:

======================  ==============  ===============  ===============
figure                  t15             t16              cause of t16's worst
======================  ==============  ===============  ===============
setup func, SS          -51.1 ps        -81.5 ps         ``sbuf1_data[255]``, write-port
                                                         output registers
setup shift, capture    -1,965.4 ps     +279.2 ps
hold func, FF           -160.2 ps       -25.0 ps         ``u_link_slice6`` into ``cell_data``
hold shift, capture     -587.5 ps       -27.6 ps         the same registers
core latency, SS        656 to 996 ps   622 to 709 ps
skew SS / FF            340.4 ps        87.3 / 62.2 ps
DRC, antennas           0, 0            0, 0
======================  ==============  ===============  ===============

Functional setup misses on the shared-buffer output registers as in t15, and ``scan_out[279]``
misses its 50 ps functional output budget by 50.2 ps: the partition's view times its ``scan_out``
from its clock, while inside the partition the pin is 0 whenever ``scan_en`` is 0. The hold misses
left are between a link slice's registers and the merge logic's in one stretch of spine, which a
repair on the routed database would take. The final stage wrote the GDS with p15's layout merged,
and was then run alone with ``TOP_PARTITION_GDS=build/partition_p17/final.gds`` (3 minutes), so that
``build/top_t16/final.gds`` holds the partition that signs off. p17 and p15 have the same LEF;
p17 adds 21 hold cells inside.

.. image:: top_final_t16.png

t16 routed (``build/top_t16/reports/final.png``).

t17: the reworked tree, the edge rows and the M6 bands on p17's views
----------------------------------------------------------------------

t17 is a clean build at ``2b70f12`` (``make -f flow/top.mk top-route TOP_BUILD=build/top_t17
TOP_PARTITION_BUILD=build/partition_p17 TOP_PARTITION_VIEWS=build/views_p17 TOP_THREADS=6
TOP_ROUTE_REPAIR_MODE=reroute TOP_ROUTE_SETUP_FLOOR_PS=-1000 TOP_ROUTE_ALLOW_DRC=1``) with the tree
of ``ec7ddca`` (clock wire estimated at 36.7 ohm/um, trunk runs to the partition muxes, branch-point
buffers, the builder's own sink clusters), the rows clear of the edge ports' keep-out with
``check_rail_stacks`` (``2b70f12``) and the M6 bands blocked across the die (``c54748e``). It ran
beside t16h's route and then beside t16h's grouped sign-off run.

==============  ===========  ==========  ===========  =============================================
stage           setup ps     hold ps     cells        note
==============  ===========  ==========  ===========  =============================================
placement       -1.1         +7.2        55,611       10 min; 4,899 rows, every rail with a via
                                                      stack within 6 um
scan stitch     -38.1        .           .            40 chains, longest 294
clock tree      +3.0         -61.3 FF    70,276       1,766 tree buffers; 10,635 hold buffers in
                                                      func (t16: 736 and 10,158)
shift, capture  -10.9        -22.0 FF    82,521       6,725 and 5,043 hold buffers (t16: 922 and
                                                      673), both stopped short (RSZ-0064)
global route    -109.3       -4.2 FF     84,958       no overflow (M2 43.6%); 2,436 hold buffers;
                                                      worst setup from ``rst_n`` into the partitions
detailed route  -72.0        -7.5 FF     84,958       155 min at 6 threads, 21.1 GB; 20,250, 4,370,
                                                      3,568, 248, 10, 3 violations, then none
==============  ===========  ==========  ===========  =============================================

The tree stage's clock: core latency 789.0 to 865.4 ps at SS (skew 76.4 ps), about 110 ps longer
than t16's (649.6 to 725.8), and reg_clk's root at 528.2 ps against 421.0. The scan roots balance
to the latest root's arrival, which is the register port's mux at 877.2 ps in shift against 652.5
ps in t16, so each scan root gets a string of 8 to 17 buffers (t16: 3 to 13). The roots are
balanced at SS, and at FF they part: on a worst shift hold path the clock reaches ``u_partition6``'s
pin at 418.7 ps and ``u_link_slice6.data_1[55]`` at 629.5 ps. Cell-dominated strings speed up more
at FF than wire-dominated branches, which would explain it; that reading has not been checked
further. Routed, the core skew is 76.3 ps
at SS and 58.4 ps at FF, and the placement estimate at the measured resistance reads 221 clock
pins over 60 ps at TT at the tree stage (t16's route on the same estimate: 481). The ECO stage
follows in ``runs/top_eco.rst``.


t19: p19's views, the tree-stage split
--------------------------------------

t19 is a clean build at ``8bb8776`` on p19's views (``make -f flow/top.mk top-final TOP_ECO=0``,
``TOP_THREADS`` as the table gives), with the slow clock nets split at the tree stage before the
roots are balanced (``flow/top/clock_split.tcl``, T23, ``runs/top_clock_tree.rst``). No ECO stage
ran on it: its final database is the detailed route's. Figures are the flow's, at SS for setup and
FF for hold, on the estimate before the route and on the router's extraction after it.

==============  ===========  ==========  ===========  =============================================
stage           setup ps     hold ps     cells        note
==============  ===========  ==========  ===========  =============================================
placement       -438.5       +7.2        55,610       12 threads; the worst path is the resets'
                                                      one-period bound on ideal clocks
scan stitch     -438.6       .           .            40 chains, longest 294
clock tree      +10.7        -53.6 FF    70,434       11 threads; 139 of 159 slow nets split (597
                                                      clock pins over 55 ps at SS on the estimate);
                                                      core skew 47.8 ps at SS (t17: 76.4)
shift, capture  +114.7       +1.2 FF     78,236       5,250 hold buffers; functional timing then
                                                      reads -23.4 ps and -27.3 ps at FF
global route    -88.1        -1.8 FF     81,547       14 threads; 3,302 hold buffers; 36 over
                                                      capacity after the repair, in 24 gcells of
                                                      the north channel over partition 3 (x 782.6
                                                      to 784.3 um), so the stage went on with
                                                      ``TOP_ROUTE_ALLOW_CONGESTION=1``
detailed route  -113.0       -0.5 FF     81,547       195 min at 14 threads, 23.7 GB peak; 24,066,
                                                      4,758, 3,562, 196, 23, 8, 8, 1, 1 violations,
                                                      then none; no antenna violation
==============  ===========  ==========  ===========  =============================================

Routed, functional setup misses on 111 endpoints (TNS -2,583.9 ps), 110 of them shared-buffer
output registers, 97 on port 1. The worst path runs from ``u_write_port.write_port[1].select[0]``,
whose clock arrives at 733.5 ps, through the port's select buffering and AO gates to
``sbuf1_data[248]``, whose clock arrives at 638.0 ps: 95.5 ps of the 113.0 ps is skew between the
write port's select registers and the port's output registers. The core skew is 73.6 ps at SS and
44.6 ps at FF (latency 655.6 to 729.2 ps at SS), against 68.9 ps at global route. Shift and capture
pass setup by 115.8 ps and miss hold at FF by 22.2 ps on 29 endpoints (TNS -334.3 ps), scan inputs
between shared-buffer registers (``sbuf1_data[350]`` to ``sbuf1_data[426]``). Functional hold
misses by 0.5 ps on one endpoint. These are the misses that the ECO stage is for; t19 went to
sign-off without it (``runs/top_signoff.rst``).

.. image:: top_final_t19.png

t19 routed (``build/top/reports/final.png``, reduced to 800 pixels and 256 colours).

t19 was built again on a new machine, whose build folder started empty, from the same inputs
(``8bb8776``'s stages, unchanged at ``cc25ca7``) on the views of p19's rebuild
(``runs/partition_route.rst``), with the table's thread counts: 12 for the floorplan, placement and
scan stitch, 11 for the tree, 14 for global and detailed route, and ``TOP_ROUTE_ALLOW_CONGESTION=1``
from the start. Every figure of the table came out the same, to the congestion of the second
global route (24 gcells) and the routed timing (setup -113.0 ps, TNS -2,583.9 ps, hold -0.5 ps at
FF, shift hold -22.2 ps, core skew 73.6 ps at SS). The router's counts differed (19,717 violations
after the first iteration, then 4,237, 3,428, 196, 17, 8, 8, 1, 1 and none). Stage times on this
machine: placement 12 min, scan stitch 3 min, tree with the test modes' hold 16 min, global route
11 min, detailed route 73 min.
