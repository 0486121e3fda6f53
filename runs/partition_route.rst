Partition scan, clock tree and global route
===========================================

Runs p4 to p6 take ``mirror_partition`` from the placed database of run p3 through scan stitching,
the clock tree and global routing (``make partition-stitch partition-cts``, then the global-route part
of ``make partition-route``). Setup is read at SS and hold at FF, with 5% OCV and the uncertainties of
the SDC, in the flow's mode (``scan_en`` free). Shift and capture are reported on the tree's database.

p4: chains
----------

The 10,443 scan flops form 40 chains of 261 or 262 flops, ordered by location, each from
``scan_in[i]`` to ``scan_out[i]``. SDFH has only QN, so each chain inverts once per flop. No chain ends
on a synchronizer's first stage. The chain list is ``build/partition/scan_chains.txt`` and the scan
netlist ``build/partition/scan.v``.

p5: clock tree
--------------

The tree has 634 BUFx12f buffers on M5-estimated wires for 10,443 sinks. After setup and hold repair
with SS and FF loaded (8 ps hold margin, since flat timing reads 4 to 6 ps worse than the block
alone) the partition has 55,595 cells at 54.6% and 7.7% SLVT.

p6: global route
----------------

Global routing finished with no overflow on any layer (21% of the resources used, 427 mm of wire).
Clock latency runs from 203 to 295 ps, the longest to the staging macros, so the skew is 91.6 ps.

=====  ===============  ===========  ==========  ===========  ========  =======
run    stage            setup SS ps  hold FF ps  cells        util %    SLVT %
=====  ===============  ===========  ==========  ===========  ========  =======
p3     placement        +117.9       (ideal)     48,454       52.2      8.8
p4     scan stitch      +90.7        (ideal)     49,417       52.5      8.6
p5     clock tree       +81.7        +7.9        55,595       54.6      7.7
p6     global route     +58.9        +8.0        55,959       54.7      7.6
=====  ===============  ===========  ==========  ===========  ========  =======

p7: detailed route
------------------

The first detailed route of p6 came out with hold at -3.1 ps at FF (TNS -9.9 ps), 15 ps below the
global-route estimate. The route stage therefore repairs hold at global route with a 15 ps margin
(``route_hold_margin_ps``) and writes its own SPEF. That repair inserted 4,586 delay buffers::

    [INFO RSZ-0046] Found 4744 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4586 hold buffers.

Detailed routing then took 68 minutes on 8 threads (22.4 GB at peak) and ended with no DRC or antenna
violation. Setup gained 28 ps from global route, and hold came out at -3.3 ps on one endpoint.

p8: fill, GDS and views
-----------------------

The final stage swaps the LVT data cells on hold paths under the margin to RVT, which has the same
footprint and pins, so no wire moves (12 cells), then fills every row with the fillers of each Vt,
extracts and streams the GDS with the kit's cell layouts merged in. The views for the top are written
by ``make partition-views``, with one session for each Liberty corner.

=====  ===============  ===========  ==========  ===========  ========  =======
run    stage            setup SS ps  hold FF ps  cells        util %    SLVT %
=====  ===============  ===========  ==========  ===========  ========  =======
p6     global route     +58.9        +8.0        55,959       54.7      7.6
p7     detailed route   +84.8        -3.3        60,318       55.9      7.1
p8     final            +80.0        +0.6        60,318       55.9      7.1
=====  ===============  ===========  ==========  ===========  ========  =======

In p8, shift mode reads +4.7 ps of hold at SS and +2.0 ps at FF, and capture mode the same. The views
give the clock pin 0.89 fF, and ``lnk_req`` a clock-to-output of 317 ps at SS and 181 ps at FF.


p9: macro rails, clock branches and scan_out gates
--------------------------------------------------

p9 reruns the partition from synthesis (scripts of 040cf39) with three changes for the misses of the
p8 sign-off:

- M5 straps at a pitch of 2.7 um instead of 5.4 (``m5_strap``). In p8's static analysis the
  worst drop sat on the M4 rails of the small macros, which one M5 strap crossed, and the worst
  cell (1.06%) stood at a row end beside a macro, 2.7 um from the nearest strap.
- After the tree, each clock buffer whose slowest load switches slower than 45 ps goes to the centre
  of its loads (``clock_driver_slew_ps``). The tree builder had left its last branch buffers beside
  a macro edge, 20 to 40 um from the leaf buffers that they drive. In a placement trial on p8's
  stitched database (TT, placement estimate) the worst clock pin fell from 98.7 to 52.1 ps and the
  pins over 60 ps from 22 to 0. In p9 the three rounds moved 20, 17 and 16 buffers (one whose loads
  stay slow after its move is counted again at the same centre).
- Each ``scan_out`` is the chain's last QN gated by ``scan_en`` (an AND2 at the port), so it is 0
  after a reset. The scan shift simulation of p9's stitched netlist passes (40 chains, 6,757 bits,
  no error), with its tracer passing an AND2 whose other input is ``scan_en``.
  The four-state reset simulation of p9's stitched netlist (``scan.v``, run with
  ``scripts/reset_sim.py`` as ``check-reset-final`` runs it) passes both runs, idle data 0 and X,
  where p8's final netlist left 25 of 40 ``scan_out`` bits unknown.

Placement came out as in p8 (the new straps lie above the cells' layers). Figures:

=====  ===============  ===========  ==========  ===========  ========  =======
run    stage            setup SS ps  hold FF ps  cells        util %    SLVT %
=====  ===============  ===========  ==========  ===========  ========  =======
p9     placement        +117.9       (ideal)     48,454       52.2      8.8
p9     scan stitch      +92.2        (ideal)     49,460       52.5      8.6
p9     clock tree       +78.0        +8.0        54,992       54.5      7.8
p9     global route     +51.5        +13.5       59,802       55.8      7.1
=====  ===============  ===========  ==========  ===========  ========  =======

Global route had no overflow (M2 39.1%, M5 5.3% of their resources), and hold repair there inserted
4,611 delay buffers. Clock-pin slew at TT on the global-route estimate, the same script on both
databases: p9 worst 96.0 ps, 35 of 11,774 clock pins over 60 ps; p8 worst 115.4 ps, 57 over. The
branch inputs are no longer the worst; the worst are now registers on leaves that also drive a
macro's clock pin, which the flow joins to the nearest leaf after the tree (``clknet_leaf_45_clk``:
23 pins over 30 um, the sampler macro's pin among them, 96.0 ps at ``u_allocator.reference[61]``).
Those leaves need the macro pin on a buffer of its own.

Detailed routing of p9 did not finish in this session. The kernel's out-of-memory killer stopped it
twice (about 18 GB at 70% of the first iteration, beside the top's sign-off run, which held up to 17
GB in its main process and about 10 GB in each timing or IR session), and a third attempt, resumed
from the saved global route, was stopped by hand in its second iteration when the machine's free
memory fell to 0.1 GB; its first iteration had ended with 17,388 violations after 20 minutes on 8
threads. The global route database stays in the build folder; detailed route, final, views and the
p9 sign-off are still to run, and need the machine to themselves.

p10: a clock buffer for each macro pin
--------------------------------------

p10 starts from p9's stitched database (``stitch.odb``, scripts of 040cf39) and reruns the tree
stage with one change (``e8ea900``): each macro clock pin gets a buffer of its own, of the leaf
buffers' master, driven from the branch net above the nearest leaf and placed beside the macro's
pin edge. A fakeram clock pin loads 25 fF (its Liberty), as much as fifty register clock pins, so
on a leaf with registers it slowed their edges. The eleven macro pins took eleven buffers, each
4.0 to 8.1 um from the leaf whose branch drives it; the driver moves after the tree were those of
p9 (20, 17 and 16 in three rounds).

=====  ===============  ===========  ==========  ===========  ========  =======
run    stage            setup SS ps  hold FF ps  cells        util %    SLVT %
=====  ===============  ===========  ==========  ===========  ========  =======
p10    clock tree       +75.2        +7.8        54,761       54.4      7.8
p10    global route     +46.7        +7.4        59,399       55.7      7.2
=====  ===============  ===========  ==========  ===========  ========  =======

Global route had no overflow (M2 38.8%, M5 5.2%, 21.6% of all resources), and hold repair there
inserted 4,623 delay buffers. Clock-pin slew at TT on the global-route estimate, the same script as
for p8 and p9: worst 49.5 ps at the input of a load buffer (``clkload24/A``), registers at most
35.7 ps, no clock pin over 60 ps (p9: 96.0 ps, 35 of 11,774 over). Setup skew there is 84.4 ps.

The route stage's session was stopped by the out-of-memory killer at the start of detailed routing
(its pin access had finished), beside the top's whole sign-off run, whose main process held 27 GB;
the global route database was written before, and detailed routing resumes from it once the machine
has the memory.

p11: the partition from a clean checkout
----------------------------------------

p11 builds the partition from a clean checkout with the scripts of ``6aa8199`` (the same partition
scripts as p10, whose build folder was lost with its machine): ``make partition-views`` took 81
minutes on 8 threads, beside the top's synthesis and trial placements. Up to global route every
figure equals p9's and p10's, so the flow repeats exactly at this thread count.

=====  ================  ===========  ==========  ===========  ========  =======
run    stage             setup SS ps  hold FF ps  cells        util %    SLVT %
=====  ================  ===========  ==========  ===========  ========  =======
p11    global placement  +117.9       -10.1 (SS)  48,454       52.2      8.8
p11    scan stitch       +92.2        +9.0 (SS)   49,460       52.5      8.6
p11    clock tree        +75.2        +7.8        54,761       54.4      7.8
p11    global route      +46.7        +7.4        59,399       55.7      7.2
p11    detailed route    +77.8        -2.5        59,399       55.7      7.2
p11    final             +86.7        -1.5        59,399       55.7      7.2
=====  ================  ===========  ==========  ===========  ========  =======

Global route had no overflow (M2 38.8%, 21.6% of all resources) and inserted 4,623 hold buffers.
Detailed routing took 39 minutes on 8 threads: 16,969 violations after the first iteration, 2,798
after the second, none after the 54th, and no antenna violation. At the final stage, with the
extracted parasitics, hold reads -30.1 ps at SS on ``scan_in[33]`` (the route stage's estimate read
+0.5), which the threshold swap of 14 cells did not reach; the sign-off run reads -21.1 ps
(``runs/partition_signoff.rst``).

The own clock check on the final database (``make -f scripts/layout_checks.mk
check-clock-partition``): worst clock-pin slew at TT 47.1 ps at ``clkload24/A``, none of 11,796
tree pins over 60 ps (p8: 43 of 11,774 over, worst 108.5 ps); at SS 62.8 ps, where no limit applies. Every register
lies within 300 ps of its clock's mean arrival. The four-state reset simulation of the final
netlist passes (1,204 checks, both idle-data cases), and the scan shift simulation compares 6,757
``scan_out`` bits on the 40 chains with no mismatch.

.. image:: partition_final.png

p11 routed (``build/partition/reports/final.png``).

p12 and p13: the final stage again
----------------------------------

p11's final stage swapped seven clock buffers from LVT to RVT, the tree's root buffer among them
(``clkbuf_0_clk``, ``clkbuf_1_1_0_clk``, ``clkbuf_2_3_0_clk``, ``clkbuf_3_7_0_clk``,
``clkbuf_5_31_0_clk``, ``clkbuf_6_62__f_clk``, ``clkbuf_leaf_285_clk``): its hold swap walked every
pin of each path under the margin, and the path of an input whose budget is referenced to a
register's clock pin holds the clock network up to that pin. The slower branch delayed the capture
clock of two scan inputs' first flops (hold +0.5 ps on the route stage's extraction, -30.1 after the
swap) and of ten tap registers (53.7 ps from the port registers' mean at SS in sign-off, against 50).

p12 reran only the final stage and the views on p11's routed database, with the swap kept to data
cells (``2817b47``); p13 added the slew swap of the same commit, in which the driver of each net
over the slew limit becomes SLVT (one BUFx2 from placement repair, ``place5324``, which drove 23
inputs at 320.7 ps against 320).

=====  ===============  ===========  ==========  ==========  ===========  ======================
run    stage            setup SS ps  hold SS ps  hold FF ps  swaps        max slew
=====  ===============  ===========  ==========  ==========  ===========  ======================
p11    final            +86.7        -30.1       -1.5        14 to RVT    320.7 ps, 4 pins over
p12    final            +77.8        +13.2       +1.3        7 to RVT     320.7 ps, 4 pins over
p13    final            +77.8        +13.2       +1.3        7, 1 to SL   none over
=====  ===============  ===========  ==========  ==========  ===========  ======================

The top's run t15 was already on p11's views when this was found, and stays on them.

p14 to p16: the pin edges, the loaded release rate and a hold margin
--------------------------------------------------------------------

p14 stopped at detailed route with one short on M4 between ``net4346`` and ``u_stage2.u_macro``,
which two reroute rounds of the net did not clear. The net drives ``wd_in[92]`` on the macro's east
edge (MY). Its wiring left the pin on M4 for 86 nm, rose to M5 at x = 187.5 um, went round on M6, M5
and M3, and ran along x = 187.605 um beside the edge. The edge lay 0.194 um from a VSS and VDD pair
of the core's M5 straps (187.620 to 187.932 um), whose M2-to-M5 via stacks put M3 and M4 pads beside
the pins at every rail, so the pins there had few M4 tracks to leave by. p13 had routed the same
floorplan by chance. S3's edge (0.494 um from its pair) routed in every run, and S0's edge lay under
a VDD strap.

``37e1a8c`` and ``d2fac36`` fix the floorplan. The macro script picks the core's M5 offset (1.98 um,
in 12 nm steps) that keeps the two flush staging macros' pin edges furthest from the pairs, then
moves S1, S2 and the control columns away from their lanes or neighbours to the middle of a gap.
``check_floorplan`` requires 0.45 um at every pin edge, and a bad case with S2 back at 0.194 um is
rejected (``partition-check-bad``)::

    check_floorplan rejects the bad case strap_edge: check_floorplan: FAIL macro pin edges closer than 0.45 um to an M5 strap: u_stage2.u_macro 0.194 um
    check_floorplan: ok 9 macro pin edges at least 0.45 um from the M5 straps

p15 is a clean build of ``d2fac36`` with the release engine of ``a95653f`` (``make partition-check``
and ``partition-views``, 8 threads): every pin edge lies 1.17 to 1.41 um from a pair. Detailed routing
took 25 minutes (peak 22.2 GB) and ended with no violation and no repair round. The whole sign-off
run on it passes IR with the small macros' own straps of ``1ddd869`` (``runs/partition_signoff.rst``).

p16 added a hold margin of 50 ps to the tap and verdict inputs (``dc6d2d1``) for the flat-timing
misses of ``runs/top_flat_timing.rst``. Its tree stage put 6,996 hold cells in against p15's 4,442,
up to ten BUFx2 on one tap input. The first attempt overflowed three GCells under lane B's tap pins
by one vertical track each. With the M5 reserve at 0.1 (``2c50853``) the second routed globally, but
``tap_data[452]`` then missed setup by 21.9 ps at SS against its 550 ps budget, below the stage's
floor of -20 ps. A hold margin on those inputs costs about three times its size in setup at SS, so
it was withdrawn (``6847dfb``), and the partition's inputs at HEAD are again p15's.

=====  =====================  ===========  ==========  ==========  =============  ==================
run    stage                  setup SS ps  hold SS ps  hold FF ps  cells          note
=====  =====================  ===========  ==========  ==========  =============  ==================
p14    detailed route         +70.8        .           -5.7        58,629         one short, stopped
p15    clock tree             +89.4        +11.5       +7.8        54,147         4,442 hold cells
p15    global route           +73.8        +8.1        +0.1        58,721         no overflow
p15    detailed route         +81.3        -0.4        -5.7        58,721         0 violations, 25 min
p16    clock tree             .            +12.7       +8.0        56,705         6,996 hold cells
p16    global route           -21.9        +18.8       +9.3        61,151         stopped at the floor
=====  =====================  ===========  ==========  ==========  =============  ==================

p15's final stage and views were made under the SDC of ``dc6d2d1``, whose margin its database was
not built for, so the final report's hold figures (-30.6 ps at FF) are those of that SDC and not of
the run. The sign-off run of p15 judges it under the SDC it was built with.

p17: the hold mend
------------------

p17 is a clean build of ``8decbf7``, p15's inputs with the route stage's hold mend: after the global
route has ended and its parasitics are read again, each endpoint still under the 15 ps margin at FF,
with over 100 ps of setup at SS, gets an HB1xp67 ahead of its pin. Inside the repair's own window
the mend had seen nothing, and that first p17 route equalled p15's. It put 21 cells in, and the
route then read hold +22.2 ps at SS and +10.1 ps at FF on the extraction (p15: -0.4 and -5.7), with
setup +79.2 ps and no routing violation. The final stage swapped no cell. Detailed routing ran
beside the top's (t16), both near their peaks of 22 and 18 GB, with 5 GB left.

The own checks on p17's final database and netlist all pass: the four-state reset simulation (1,204
checks), the scan shift simulation (40 chains, 6,749 bits, no mismatch), utilization and Vt mix,
clock slew (46.7 ps at TT, none of 11,798 pins over 60), every register within 300 ps of its
clock's mean, and shift-mode IR (0.393% VDD, 0.460% VSS).

.. image:: partition_final_p17.png

p17 routed (``build/partition_p17/reports/final.png``).

p18: the copy tracker's mend, and the outline
---------------------------------------------

p18 is a clean build of ``8ad5762``: the copy tracker with one order queue per outcome (T19), the
functional ``rst_n`` kept at the spine's budget, and the views with the OCV costs of
``runs/models.rst``. Synthesis gave 14,201 um2 of cells and macros against p17's 13,879, and the
floorplan, which sized the core on the current netlist at 52%, made the die 235.764 x 119.070 um.

=====  =====================  ===========  ==========  ==========  =============  ==================
run    stage                  setup SS ps  hold SS ps  hold FF ps  cells          note
=====  =====================  ===========  ==========  ==========  =============  ==================
p18    global placement       +117.0       .           .           50,835         52.2%
p18    clock tree             +99.9        +8.4        +7.9        56,902
p18    global route           +65.0        +23.1       +14.5       61,520         no overflow
p18    detailed route         +79.9        +6.3        -1.6        61,520         0 violations, 63 min
p18    final                  +79.9        +17.7       +2.0        61,520         one cell to RVT
=====  =====================  ===========  ==========  ==========  =============  ==================

The route's one hold miss, -1.6 ps at FF from ``scan_in[36]`` into a transmitter flop's scan input
through its port buffer, was taken by the final stage's swap of that buffer to RVT. Detailed routing
took 63 minutes on 8 threads (18,800 violations after the first iteration, then 2,462, 50, 7 and
none) and peaked at 23.0 GB.

Its whole sign-off run was stopped after 21 minutes, with lock, design, size, structure, bench,
equiv, placement, crossings, coverage, grid, lvs, electrical, parasitics, corners, slack (54 of 54)
and routing passed, because the die is 28,072 um2 against the 28,000 allowed and the top's die on
it came out at 993.600 x 368.010 um, 365,650 um2 against 360,000. The top's placement on it also
stopped: at column 1 the partitions' clock pins fell on a tap column, and the clock muxes placed
beside them overlapped two tap cells (DPL-0033). The specification sizes the outline at 52% on
the netlist frozen for layout, with 2% for late fixes, so the floorplan now sizes the core on p17's
netlist (13,879 um2, core 230.958 x 115.560 um) and the tracker's netlist fills 53.2% of it
(``1c5ca5a``); the top's floorplan moves a mux that would land on a tap cell past it. p19 is the
build with that outline.

The own checks on p18's final database and netlist pass: the four-state reset simulation of the
RTL and of the final netlist (1,204 checks each), the scan shift simulation (3.5 minutes), cells
(55.6% utilization, 5.6% SLVT), clock slew (46.5 ps at TT, none of 11,984 pins over 60) and
shift-mode IR (VDD 0.590%, VSS 0.673%).

.. image:: partition_final_p18.png

p18 routed, the outline over the limit.

p19: the tracker's netlist on p17's outline
-------------------------------------------

p19 is a clean build of ``1c5ca5a``: p18's inputs with the core sized on the frozen netlist's area,
so the die is p17's 233.118 x 117.720 um (27,443 um2) and the tracker's netlist fills 53.2% of the
core (53.5% placed, 56.9% routed).

=====  =====================  ===========  ==========  ==========  =============  ==================
run    stage                  setup SS ps  hold SS ps  hold FF ps  cells          note
=====  =====================  ===========  ==========  ==========  =============  ==================
p19    global placement       +99.3        .           .           50,873         53.5%
p19    clock tree             +74.8        +15.4       +7.7        56,849
p19    global route           +44.6        +25.6       +14.9       61,522         no overflow
p19    detailed route         +70.9        +6.1        +2.5        61,522         0 violations
p19    final                  +70.9        +16.9       +6.4        61,522         5 cells to RVT
=====  =====================  ===========  ==========  ==========  =============  ==================

Detailed routing needed two more iterations than p18's on the smaller core (20,751 violations after
the first, then 3,684, 2,775, 110, 5 and none), about 50 minutes on 8 threads while two top trials
shared the machine.

p19 was built again from ``1c5ca5a``'s inputs (unchanged at ``cc25ca7``) on a new machine, whose
build folder started empty (``make partition-final partition-views``, 8 threads, 67 minutes in
all). Every figure of the table above came out the same: +70.9 ps of setup at SS and +6.4 ps of
hold at FF after the final stage, 61,522 cells and 8,431.4 um2. The router's violation counts
differed (14,002 after the first iteration, then 2,982, 2,410, 102, 5 and none), so the routed
wires are not shown to equal those of the build that signed off; that layout is gone with the old
machine and was not compared. The views for the top were written again from the new build.
