Top repair on the routed database (runs t16e, t16f, t16g, t16h)
===============================================================

t16 was routed clean, but the flow read -81.5 ps of functional setup on its extraction, at the
shared-buffer output registers (``sbuf1_data[255]``), and -25.0 ps of hold. The ECO stage repairs on
the routed database's extraction and routes only what it changed. On t15 it could not finish: its
reroute took up every net again (276,031 violations a tenth of the way into the first pass) and was
killed for memory. t16e is the ECO stage on a copy of t16's ``5_route.odb``, with p17's views and
8 threads (``TOP_THREADS=8``), repository at ``2d7582b`` plus the scripts of this record.

Repair
------

``eco_repair.tcl`` runs one session a mode. Each reads the extraction of the routed wires, so the
nets that an earlier session changed carry estimates until the reroute. Functional mode repairs
slew, capacitance and setup, then hold, and the test modes repair hold with port inputs left out.

========  ==========================  =============================  ======  ============
session   setup ps, before and after  hold ps, before and after      time    peak memory
========  ==========================  =============================  ======  ============
func      -81.5 to -36.4              -25.0 to -12.3                 163 s   3.4 GB
shift     +279.2                      -10.2 to +4.7                  108 s   3.4 GB
capture   +279.2                      +3.5 to +10.0                  119 s   3.4 GB
========  ==========================  =============================  ======  ============

The functional session fixed 260 slew-violating nets with 395 buffers and 39 resized cells. Setup
repair then resized 187 cells, 171 of them by threshold flavour only, which took the shared-buffer
outputs from -74.5 ps (at the repair's own first reading) to under the margin::

       0* |  0 |   0 | 0 | 0 | 0 | +0.0% | -74.530 | -1051.8 | -2392.1 | 234 | sbuf1_data\[252\]$_DFF_P_/D
    final |  0 | 187 | 0 | 0 | 0 | +0.0% | -36.400 |     0.0 |  -145.1 |  12 | scan_out[152]

The 12 endpoints left are all ``scan_out`` bits of the partitions, against the 50 ps functional
output budget. In functional mode those ports are a constant 0 behind each partition's scan_out gate,
which the partition's timing model cannot show. The top's SDC now leaves their setup out in
functional mode and keeps their hold, and the shift simulation checks that every ``scan_out`` reads 0
once ``scan_en`` falls (``6252eab``). Hold repair added 423 buffers in functional mode, 254 in
shift and 17 in capture. Functional hold stopped at -12.3 ps on ``sbuf0_data[302]``'s scan input (RSZ-0064).

Reroute
-------

The cause of t15's full reroute is in the database: a routed database keeps the guides of its first
global route, and a fresh session's detailed router routes every net that has a guide. In-session
the router remembers what it routed, which is why the route stage's own repair rounds work.
``eco_route.py`` (``openroad -python``) therefore hides every net that it keeps from the router:

* It finds the changed nets by their pins (the signature that the first repair session wrote),
  and the cells that the repair added, resized or moved. A kept net with an M1 or M2 shape over
  such a cell, within 0.2 um, is routed again as well, because the router cannot move a kept wire
  that blocks a new pin.
* A full global route gives the changed nets their guides. The incremental global route of a fresh
  session had kept the old guides and given the repair's new nets none (1,089 of 2,542).
* Every kept net becomes a special net for the router: its shapes are copied into special wires, its
  own wire is detached and its guides cleared. The pin-access indices and access points of every
  cell are cleared, because ``swapMaster`` leaves a resized cell without an index among indexed
  ones, and the router's writer crashed on that mix after routing on a test of p17.
* After the route each kept net gets its own wire back, and the stage fails if any kept wire
  differs in length or shape count from before.

On p17's routed database, with 15 buffers swapped to a larger size (30 nets), the router took 57 s
and 3.9 GB, ended with no violation, and every one of the 60,028 kept wires came back unchanged. A
first attempt that left the kept nets as ordinary nets without guides grew to 18 GB at a fifth of
the first pass on the same test and was stopped.

On t16e, 1,304 cells were added, resized or moved, 2,542 nets changed and 5,964 kept nets lay over
the changed cells, so 8,506 nets were routed again and 75,255 held. The first pass took 17 minutes
and 18.9 GB at 8 threads and left 11,276 violations (t16's full route: 23,018).

The first pass's 64 iterations ended with 7 markers, all beside kept wires that the router could not
move: six end-of-line keep-outs on M2 between two pairs of nets, and one M4 short between a partition
clock mux's tap net and a balance net. A second run with ``TOP_ECO_REPORT`` on that report routed the
6 signal nets again, with every other net held, in 168 s (8.2 GB), and ended with no violation.

Timing of t16e
--------------

``timing.tcl`` on the extraction of the routed ECO database, before fill:

=========  ===========  ==========  =========  ==============================================
mode       setup SS ps  hold FF ps  cells      note
=========  ===========  ==========  =========  ==============================================
func, t16  -81.5        -25.0       75,419     core skew 87.3 ps at SS, 62.2 ps at FF
func       -58.5        -25.0       76,508     core skew 103.6 ps at SS, 93.4 ps at FF
shift      +267.2       -14.0       .          t16: +279.2 and -27.6 ps
capture    +267.2       -14.0       .          .
=========  ===========  ==========  =========  ==============================================

Setup lost 22 ps against the repair's own estimate, and the clock tree's skew rose by 16 ps at SS
and 31 ps at FF. The reroute had taken up 250 clock nets that lay over changed cells, so the tree's
wires changed. Clock nets are now never taken up unless their own pins changed (``a7b47a5``), and t16f
is the same reroute with that rule.

The worst setup path runs from ``u_write_port.write_port[1].select[7]``, clocked at 725.3 ps, through
an INVx1 and two BUFx2 that each take 105 to 163 ps under their fanout, to ``sbuf1_data[66]``,
clocked at 614.4 ps. The worst hold path is a scan input between two shared-buffer registers whose
clocks arrive at 389.4 and 477.6 ps at FF. Both come from the tree's skew at the write port.

t16f: the same reroute with the clock nets kept
------------------------------------------------

t16f ran ``eco_route.py`` again on t16e's repaired database (``5_2_eco_capture.odb``) with clock
nets never taken up. 5,714 kept nets lay over changed cells (250 fewer than t16e, the clock nets),
and the first pass went from 11,042 violations after its first iteration to 3 markers at the end of
its 64. That script then tried in-session rounds on the markers' nets. Each round's detailed route
walked the whole die again for about 16 minutes: round 1 ended with the same 3 markers, and round 2
had 19 after its first pass. The run was stopped there, with no database written, because the round
would not end within the session. The stage now sends the markers to a second run of its own, as
t16e's 168 s repair did (``b37df68``), and the next ECO run is to show it whole.

t16g: a second round on t16e's routed database
-----------------------------------------------

t16g ran the ECO stage again with t16e's routed ECO database as its input, with the commands of
``top.mk``'s eco rule (three repair sessions, the first route pass with markers allowed, then the
markers' nets in a run of their own), repository at ``2d95a07``, p17's views, 8 threads. Two things
had changed since t16e. Setup to ``scan_out[319:0]`` is false in functional mode, so those 12
endpoints no longer stop the setup repair (t16e's repair stopped at them, with the shared-buffer
paths still at -36.4 ps). And the functional session now repairs setup to a margin of 35 ps
(``eco_setup_margin_ps``), because the nets that it adds or splits carry no wire until the reroute
(EST-0027 in the log): t16e's repair read -36.4 ps and its routed result -58.5 ps.

========  ==========================  =============================  ======  ============
session   setup ps, before and after  hold ps, before and after      time    peak memory
========  ==========================  =============================  ======  ============
func      -58.5 to +35.1              -25.0 to -5.1                  166 s   3.6 GB
shift     +267.2                      -10.5 to +10.0                 109 s   3.5 GB
capture   +267.2                      +10.0                          108 s   3.5 GB
========  ==========================  =============================  ======  ============

The functional session fixed 60 slew-violating nets with 92 buffers, resized 348 cells for setup
(299 of them by threshold flavour only, 49 to a larger size) and added 2,019 hold buffers, since
the faster cells took 1,975 endpoints under the hold margin; hold stopped at -5.1 ps on the same
scan input as t16e's (``sbuf0_data[133]``, RSZ-0064). Shift added 46 hold buffers.

The first route pass found 5,115 changed nets and 2,486 cells added, resized or moved, routed 11,662
nets with 74,256 held as special wires (clock nets always held, as in t16f) and took 77 minutes and
22.0 GB at 8 threads (t16e: 8,506 nets, 17 minutes of its first iteration). Its iterations went from 8,424
violations after the first to 22 after the fifth and 7 at the 28th, rose to between 25 and 69 from
the 41st to the 59th, and ended at the 64th with 4 markers, all
end-of-line rules on M2 between ``_16049_`` and ``cell_data[3397]``. The second run routed those 2
nets with every other net held, in 110 s and 6.8 GB, and ended with no violation. This is the first
run of both passes as the make rule has them, though from a script with the same commands, not
from make.

``timing.tcl`` on the extraction of t16g's routed database, before fill:

=========  ===========  ==========  =========  ==============================================
mode       setup SS ps  hold FF ps  cells      note
=========  ===========  ==========  =========  ==============================================
func       +10.0        -3.2        78,665     core skew 110.3 ps at SS, 97.9 ps at FF
shift      +264.4       +2.0        .          .
capture    +264.4       +2.0        .          .
=========  ===========  ==========  =========  ==============================================

The worst setup path is now the output ``sbuf1_data[178]`` from its register, clocked 45 ps after
the tree's mean arrival, against the 550 ps output budget. The one hold miss is t16e's: the scan
input of ``sbuf0_data[133]`` from ``sbuf0_data[141]``, whose clocks arrive 88 ps apart at FF. Setup
lost 25 ps against the repair's reading, as the margin allowed. The tree's skew rose by 7 ps at SS
though no clock net was routed again: the clock pins of the resized and buffered cells changed
their loads. The skew at the write port (T12) is left as it was; the ECO works round it with
faster cells and hold buffers.

The router's patches: lost by t16e and t16g, kept by t16h
----------------------------------------------------------

The whole sign-off run on t16g failed ``drc`` on rules that no earlier top had broken: 42,305
markers of V1's enclosure by M2 (``V1.M2.EN.2``), 2,835 and 742 of corner-to-corner spacing on M3 and
M2, and a few more, in 733 of the die's 3,663 windows, and ``lvs`` found 7 wire shapes of the
database missing from the GDS. In t16g's DEF the net ``u_write_port.write_port[0].data[235]`` has
no patch where t16's has its M2 patches (``RECT``) at each V1. Counted over the databases with
``dbWireDecoder``: t16's ``5_route.odb`` holds 116,440 patches in 57,630 nets, t16e's
``5_2_eco_func.odb`` none, t16e's DEF 21,107 and t16g's 16,908 (only those of the nets that the ECO
routed again). Each repair session of ``eco_repair.tcl`` extracted the routed parasitics and later
wrote its database, and an extraction drops the router's patches, which the partition's route and
final stages already allow for by writing first.

Since ``2d95a07`` plus this change, each repair session reads the SPEF of a session of its own
(``eco_extract.tcl``) that extracts and writes no database. A net that an earlier session split
keeps its old wire until the reroute, and its SPEF entry then had no connection, which read_spef
rejects (t16h's shift session, first try); such entries are left out and the net is timed without
wire, as new nets are (one net in t16h's shift and capture sessions). The stage ends with
``eco_patches.py``: every net whose wire shapes are the same before and after the ECO must keep its
patches. On t16e it fails (43,662 of 67,297 kept nets lost theirs), ``make -f flow/top.mk
top-eco-patches-bad`` shows it rejecting a copy of the routed database written after an extraction
(47,087 nets), and on t16h's repaired database every one of t16's 116,440 patches is there.

t16h: the fixed stage on t16's routed database
----------------------------------------------

t16h is the ECO stage with this fix on t16's routed database, in one round (repository at
``d4a532e`` for the repair, ``b6ac6f8`` for the second route pass). Its three repair sessions read,
on their own extractions: functional setup -81.5 to +35.0 ps (1,271 slew buffers in 786 nets, 444
hold buffers, hold -25.0 to -12.2 ps), shift hold -36.7 to -12.6 ps (308 hold buffers, RSZ-0064 on
``cell_data[3516]``), capture +10.0 ps (34). Both route passes ran alone at 8 threads from a script
with the make rule's commands (``build/top_t16h``):

==================  ========  =========  ==========  ========================================
pass                time      memory     markers     nets
==================  ========  =========  ==========  ========================================
first               69 min    25.0 GB    5           14,674 routed, 70,057 held
second, signal      6 min     8.2 GB     1           3 routed: the one left is a short on M2
                                                     between ``net36689`` and another clock leaf
second, with clock  2.5 min   6.8 GB     0           4 routed (``b6ac6f8``: the clock net that a
                                                     marker names is routed again with it)
==================  ========  =========  ==========  ========================================

The flow's timing on t16h's routed database, extracted (``eco_*_summary.txt``):

=========  ===========  ==========  ==========================================================
mode       setup ps     hold ps     worst hold
=========  ===========  ==========  ==========================================================
func       +3.0 SS      -3.1 FF     ``u_link_slice2.bytes_1[1]`` to ``data_1[56]``, one endpoint
shift      +253.4       -5.0 FF     ``sbuf0_data[158]`` to ``sbuf0_data[162]`` (2 endpoints)
capture    +253.4       -5.0 FF     the same pair
=========  ===========  ==========  ==========================================================

Core skew is 81.6 ps at SS and 67.1 ps at FF. 18 pins are over the 320 ps slew limit at SS (worst
354.9 ps at ``sbuf0_data[476]`` D), against 72 on t16g: the repair's 20% margin did not cover
every net that the reroute lengthened.

``eco_patches.py`` failed t16h: 3 of the 70,396 nets whose wire paths were unchanged have one
patch fewer (``_11041_`` and ``_20407_`` 3 to 2, ``delay_fields[130]`` 1 to 0), and every other
patch is there (89,333 before, 89,335 after on those nets). The first route pass held 70,057 nets,
so 341 of the nets with unchanged paths had been routed again; a held net keeps its very wire
object, so, by that reasoning, the 3 are among the 341, where the router may set its patches
anew. Since ``b6ac6f8`` each route pass writes the nets that it held and the check reads only
those; t16h's first pass ran before that and wrote no list, so its check stays failed, and its
sign-off DRC is the judge of those 3 nets.

The ECO's route against the wires that it holds (T17)
-----------------------------------------------------

Sign-off's DRC of t16h (``runs/top_signoff.rst``) found corner-spacing markers on M2 and M3 and
edge-spacing markers on M4 and M5 along the spine, where the router's own report after both passes
had none. ``drt::check_drc`` on t16h's routed database in a window of 30 by 25 um at (770, 170) um
finds 296 markers (146 corner spacing, 106 end-of-line keep-out), against 62 on t16's own route
there (24 against 221 with the guides removed): the router does not judge those rules between its
new wires and the special wires that hold the kept nets. ``eco_drc.py`` now checks the restored
database over the changed nets' area in strips of 120 um (7 min, 10.4 GB at 4 threads; one box
over the whole spine grew to 46.8 GB and was stopped by the kernel): on t16h, 1,847 markers touch
a net that the ECO routed (1,339 corner spacing, 383 end-of-line keep-out, 105 end-of-line
spacing, 19 spacing, 1 width), and 29 lie between unchanged nets alone. A third pass that routed
the 2,479 nets that those markers name, with every other net held, had 3,059 violations at 40% of
its first iteration after 16 minutes and was stopped to give t17's route the machine: rerouting
those nets against held wires meets the same blindness. The make rule now feeds the check's
markers to the second pass and fails the stage on any marker left on the ECO's nets (strict, on
t16h: ``eco_drc: FAIL 1847 markers on the ECO's nets``); a route that sees the kept wires as
ordinary wires is still to be found.

t17: the ECO stage with the clock split
---------------------------------------

t17's routed database (``runs/top_route.rst``) went through the ECO stage's commands from a script,
at 12 threads (repository at ``a6be2eb`` for the repair). The clock split read 222 clock pins over
50 ps at TT on 37 nets (worst 88.2 ps, against 496 pins on 59 nets and 123.5 ps on t16's route) and
split 36 of them; ``register_clock``, driven by the register port's clock mux, was left alone. The
repair then read, on its own extractions:

=========  ==========================  ==========================  ===========================
mode       before                      after                       cells
=========  ==========================  ==========================  ===========================
func       setup -96.4, hold -43.5     setup +35.0, hold -27.7     1,399 slew buffers, 443
                                       (RSZ-0064)                  resized, 1,162 hold buffers
shift      hold -35.4                  hold -3.2                   .
capture    .                           hold +10.0                  .
=========  ==========================  ==========================  ===========================

Its first route pass stopped at the global route with GRT-0116: 9 gcells over capacity by 1 or 2
tracks beside the tap-0 ports at the north-west edge, with 8,207 nets changed and 14,173 kept nets
over changed cells released. The pass was run again with the global route allowed over capacity
(``TOP_ECO_ALLOW_CONGESTION=1``, ``4e6f547``): 22,380 nets routed and 72,955 held, 63 minutes and
24.7 GB at 12 threads, 3 markers after its iterations (7 from the 14th, 3 from the 19th), which
the second pass cleared by routing 2 nets in 110 s. ``eco_patches.py`` passes: the 72,954 nets
held in both passes keep all 92,505 of their patches (850 nets routed again on their old paths
are not counted). ``eco_drc.py`` on the result fails as t16h's did: 2,272 markers on the ECO's
nets, 72 between unchanged nets alone (T17). The flow's timing on the extraction:

=========  ===========  ===========  =========================================================
mode       setup ps     hold ps      note
=========  ===========  ===========  =========================================================
func       +4.5 SS      -16.9 FF     141.1 ps of TNS; worst ``cell_data[2363]`` to
                                     ``cell_data[2348]``; core skew 98.4 ps at SS (76.3 before
                                     the ECO); 29 slew pins over 320 ps at SS
shift      +232.9       -17.9 FF     56.3 ps of TNS
capture    +232.9       -17.9 FF     the same
=========  ===========  ===========  =========================================================

The clock split and the reroute of the split nets raised the core skew by 22 ps at SS, and the
hold misses that the repair left (-27.7 ps on its reading, 686 endpoints before it) remain. The
final stage wrote t17's GDS with p17's layout merged (201 s). t17 has had no sign-off run.

.. image:: top_final_t17.png

t17 after its ECO stage (``build/top_t17/reports/final.png``).

T17: the held wires' model, and the ECO in rounds
-------------------------------------------------

A marker pass on t17 (``eco_route.py`` with ``TOP_ECO_REPORT`` on ``eco_check.rpt``, repository at
``ba7c621``, 12 threads) routed the 2,965 nets that the 2,272 markers named, with 92,370 held, in
64 minutes and 24.2 GB, and ended with 2 violations of its own. ``eco_drc.py`` on its result
(4.5 minutes, 14.3 GB) read 1,367 markers on the ECO's nets: rerouting beside held wires made new
markers at about half a marker per net, so passes of that kind do not converge.

The cause is in how the router reads a special box. ``eco_route.py`` copied each shape of a held
wire into a special box of shape type NONE, and the router reads such a box as a path whose ends
reach half its width past the box (``getSBoxCoords`` and the extend style of the detailed router's
reader). Its model of every held wire was therefore longer than the metal, and it judged corner
spacing and end-of-line rules against corners and line ends that lie where there is none, while
the real ones went unseen. ``scripts/eco_held_probe.py`` runs ``drt::check_drc`` in one window with
the nets that the ECO did not change held as special boxes, on the marker pass's database, in
30 by 25 um at (720, 175) um:

==============================  ===============  ================  ===================
held as                         corner spacing   end-of-line keep  end-of-line spacing
==============================  ===============  ================  ===================
not held (every net restored)   133              39                12
special boxes, NONE             85               24                8
special boxes, COREWIRE         133              24                8
==============================  ===============  ================  ===================

A box of any other shape type is read as it is. As COREWIRE the check finds 133 corner-spacing
markers, as many as the restored database, though 7 of them differ in place from 7 of the
restored ones (a held net's boxes merge a little differently from its restored wire). The 26
markers that only the restored database shows (6 corner spacing, 15 end-of-line keep-out, 4
end-of-line spacing, 1 spacing) each join one net that the ECO routed to one that it held: the
router's end-of-line checks ask whether the line end's own net has route shapes there, and a
held net has none, so the line ends of held wires stay unseen whichever shape type holds them.
The model with COREWIRE misses 26 of the window's 184 markers on the ECO's nets, against 67 with
NONE. Since ``c1085c4`` the held boxes are COREWIRE, and the ECO runs in rounds
(``flow/top/eco_round.sh``): the clock split in func and then in shift, the repairs with a hold
mend, the first route, then marker passes until ``eco_drc.py`` finds no marker on the ECO's nets
(at most six), which take up what the router cannot see.

A route that sees held line ends was tried on p17's routed database with 15 buffers resized
(30 changed nets): the 400 kept nets with a wire within 2 um of a resized cell left as ordinary
nets with their wires, and the rest held as COREWIRE boxes. Without guides those nets' wires were
cut by the router's repair and not joined again (``checkConnectivity break`` on ``tap_data[474]``
and three more, DRT-0206), and with their guides from the full global route the same
(``tap_data[507] 1 pin not visited``). Ordinary nets with wires and no route of their own are not
a way to hold wires in a fresh session of this router.

t17: ECO round r2
-----------------

``flow/top/eco_round.sh r2 5_3_eco_r1.odb 5_3_eco_r2.odb`` on t17 (repository at ``c1085c4``,
12 threads), with ``TOP_ECO_INPUT_MARKERS`` naming the 1,369 markers of the marker pass above
(1,367 from the check, 2 from the router), so that the first route takes their nets with the
round's changes. The round's own figures, each on its session's extraction:

==================  ===========================================================================
step                result
==================  ===========================================================================
clock split, func   27 clock pins over 50 ps at TT on 10 nets (worst 84.6 ps at
                    ``clock_trunk_clk_19``); 9 split, ``register_clock`` left (its mux)
clock split, shift  35 pins over 50 ps on 18 nets (worst 183.9 ps, ``net19805``, the 145 um net
                    ahead of partitions 2 and 4's tap-6 balance strings); 14 split; left:
                    ``register_clock`` and three nets of one load (61.2, 101.8 and 107.4 ps);
                    on the restart (``74f30e8``) those three got a repeater, 17 of 18
func repair         setup -16.2 to +29.4 ps, hold -23.0 to +10.0 ps: 282 slew buffers, 33
                    resized, 660 hold buffers (RSZ-0064), 60 delay cells by the hold mend
shift repair        hold -46.7 to -17.0 ps (TNS -12,141.5 to -55.3 ps): 1,063 hold buffers
                    (RSZ-0064), 993 delay cells in the mend's three rounds; on the restart,
                    five rounds: -46.7 to +1.6 ps with 1,133 delay cells
capture repair      hold -17.0 to +10.0 ps: 133 hold buffers; on the restart -10.6 to +10.0 ps
                    with 2
first route         8,117 changed nets, 1,732 named by the input's markers and 13,911 kept nets
                    over changed cells routed, the rest held; 21,939 violations after the first
                    iteration, 497 after the fourth, then 57 to 96 from the 16th iteration on,
                    each iteration 4 to 5 minutes from the 35th (64 allowed); stopped in the 49th
                    iteration after 2 h 55 min, one worker having held it at 80% for over 25
                    minutes (log kept as ``eco_r2_route_0_stopped.log``)
==================  ===========================================================================

The core's clock skew read 111.8 ps at SS on the func session's extraction before its repair
(t17's route: 76.4 ps; after the first ECO 98.4 ps): each split moves half of a net's loads
behind a copy, and the repair closes the hold that this costs. The round was started again at
``74f30e8``, whose routes stop after 24 iterations (what is left goes to the marker passes), whose
split gives nets of one load a repeater and whose hold mend has five rounds. Its first route
routed 23,750 nets with 75,175 held in 63 minutes (24 iterations), ending with 97 violations of
its own. ``eco_drc.py`` on it (305 s) read 1,137 markers on the ECO's nets and 41 between unchanged
nets alone:

=======================  ============================  ==========================================
rule                     t17's first ECO (NONE boxes)  round r2's first route (COREWIRE boxes)
=======================  ============================  ==========================================
corner spacing           1,564                         296
end-of-line keep-out     537                           520
end-of-line spacing      149                           143
spacing, short, width    22                            178 (138 shorts, most the route's own 97)
nets routed              22,380                        23,750
=======================  ============================  ==========================================

The corner-spacing markers fell by four fifths with the true model of the held wires; the
end-of-line markers, judged at held line ends that the router cannot see, did not. The first
marker pass routed the 885 nets that the 1,137 markers and the route's 97 violations named, with
98,040 held, in 45 minutes, and left 57 violations of its own; ``eco_drc.py`` then read 300
markers on the ECO's nets (47 corner spacing, 159 end-of-line keep-out, 42 end-of-line spacing,
36 shorts, 15 spacing, 1 cut short), about a quarter of the pass's input. The second pass was
stopped by the session's end in its 7th iteration and run again from the first pass's database
(``74f30e8``, the same inputs): 244 nets named by 357 markers, 47 minutes, 17.5 GB, 60 violations
of its own; ``eco_drc.py`` then read 135 markers on the ECO's nets.

The markers do not converge by their own nets alone. Filed by place (25 um squares), the router's
own violations after passes 1 and 2 and the check's markers stay in two spots:

=====================  =========  =========  =========  =========
square (um)            check 2    route 1    route 2    check 3
=====================  =========  =========  =========  =========
x 175 to 200, y 350+   39         30         36         54
x 775 to 800, y 175    33         27         19         17
x 700 to 750, y 175    63         0          1          27
=====================  =========  =========  =========  =========

The first lies in the 5.1 um channel between partition 0's north edge (y 360.18 um) and the die's
(365.31 um) at x 180 to 210 um: it holds 1,053 buffers on the tap-0 inputs from t17's route
(1,064 after the ECO, 52% of the channel's area), and there the router put tap-0 nets on M6 over
the partition, shorting its straps and its obstruction, because the held wires of the channel's
other nets leave it no track. t17's own route, which routed every net there together, was clean.
The spine's square is where the ECO's buffers are densest. So since ``f5be555`` a marker pass also
routes again every signal net with a wire within ``TOP_ECO_RELEASE_MARGIN`` (3 um by default) of
a marker, clock nets excepted. The third pass (repository at ``f5be555``) took 102 named nets and
7,804 more within 3 um of the 195 markers: 7,906 nets routed in 59 minutes (22.4 GB), 46
violations of the router's own, 30 of them still in the channel, and ``eco_drc.py`` then read 624
markers on the ECO's nets (303 end-of-line keep-out, 160 corner spacing, 74 end-of-line spacing,
67 shorts), most in the spine beside the nets that the pass had routed again. Each net routed
beside a held line end can meet the end-of-line rules that the router does not see there, so
routing more nets adds markers; the margin was withdrawn (off by default, ``TOP_ECO_RELEASE_MARGIN``)
and the fourth pass stopped at its start. The channel's markers have a cause of their own: the
round's functional repair, which repairs setup to a margin (-16.2 to +29.4 ps), made the first
hold buffer on ``tap0_data[186]`` a BUFx12f, and legalising it moved its neighbours in the
channel (``hold33653`` by 7.5 um, ``input540`` by 8.5 um, ``hold29164`` by 4.9 um), all of whose
nets then had to be routed again through the held ones. The channel is full from t17's own route
on, so the ECO's repair should leave its cells where they are when their paths meet timing; that
is the next change. t17's round r2 was closed at its second pass (``5_3_eco_r2_2.odb``, 135
markers on the ECO's nets, 60 of the router's own) and taken to the final stage and sign-off as it
stands. t16h's
sign-off DRC failed only corner spacing (M2.S.6, M3.S.6) and spacing (M4.S.2, M5.S.2) and no other
rule, while ``eco_drc.py`` read 383 end-of-line keep-out markers on it; whether the deck judges
what the router calls an end-of-line keep-out has not been compared marker by marker, so the
marker passes take them all.

t17: round r2's result
----------------------

The second pass's database (``5_3_eco_r2_2.odb``) went through ``eco_patches.py`` (62,530 nets held
in every route run keep all 76,199 patches), the flow's timing on its extraction and the final
stage (repository at ``f5be555``):

==========================  ==================  ====================  ==================
figure                      first ECO (v1)      round r2's repairs    round r2 routed
==========================  ==================  ====================  ==================
func setup, SS              +4.5 ps             +29.4 ps              -34.1 ps, 22 ends
func hold, FF               -16.9 ps            +10.0 ps              -1.7 ps
shift and capture hold, FF  -17.9 ps            +1.6 / +10.0 ps       -18.6 ps, 17 ends
slew over 320 ps at SS      29 pins             (repaired 20% under)  40 pins, 505.8 ps
core skew, SS               98.4 ps             111.8 ps (before)     118.5 ps
==========================  ==================  ====================  ==================

The final layout is ``runs/top_final_t17r2.png``. The round lost what its repairs gained. The setup misses are the shared-buffer output registers
(``sbuf1_data[276]``: launched by ``u_write_port.write_port[1].select[7]`` at 768.3 ps and
captured at 670.6 ps, so the split-widened skew costs 98 ps there) and three tap inputs of
partition 0. The slew misses are nets that the round's routes took round held wires: of the
16,024 nets whose pins the round left alone but whose wires it routed again, 145 more than doubled
in length and 273 grew by half or more (``_15189_``, which drives ten loads from a BUFx2 at x 730 to
785 um in the spine, from 105.5 to 240.2 um: 505.8 ps at ``_37197_/B1``), against 2.2% more wire
over all of them. Its clock pins read 81.0 ps at worst at TT in func (5 of 16,555 over 60 ps, the
split copy ``clock_trunk_clk_19_split``) and 110.7 ps in shift (23 of 17,465, at the split copies of
the balance strings, whose inputs now carry the long half of each string), against 85.9 and
183.2 ps after the first ECO (``check-clock-top-func-TT`` and ``shift-TT``, repository at
``8d0b6d0``). Each split moves half a net's loads behind a copy, and the core skew rose from 76.3
ps at the route to 98.4 and then 118.5 ps: the ECO rounds do not converge on this top. The grouped
sign-off of this database (drc, lvs, slack, electrical, parasitics, corners) is in
``runs/top_signoff.rst``.

Two changes follow from this round. The repairs leave the cells of the channels between the
partitions and the die's north and south edges as routed (``edge_channel_cells``, channels under
10 um: 26,355 cells on t17): a trial of r2's functional repair on its clock-split database with
them kept reads setup +12.6 ps and hold +10.0 ps (against +29.4 and +10.0) and leaves the channel
over partition 0 as it was (1,057 cells, none resized or moved). And a full route of every net
after the repairs (``TOP_ECO_FULL_ROUTE=1``, none held, the route stage's 64 iterations) was tried
on r2's repaired database (``5_2_eco_r2_capture.odb``, repository at ``8d0b6d0``). Its first
attempt, at 7 threads beside the sign-off run, was stopped by the kernel's memory handler 55
minutes in (23.0 GB). Run alone at 14 threads, its global route ended over capacity (GRT-0115,
903 gcells, all at x 150 to 250 um and y 300 to 365 um, the tap-0 ports and the channel over
partition 0, which t17's own global route had passed without overflow), and its detailed route
went from 30,692 violations to 515 in four iterations (76 minutes) and then stayed between 81 and
230 up to the 26th iteration, where t17's own route had reached none in seven. The 27th iteration
held at 80% with 76 violations for over ten minutes, and the route was stopped there (2 h 47 min
in), so where its violations lie and its timing were not read; the
global route's overflow was at the channel alone, so a full route after such a repair does not
escape the channel either, and the repairs now leave its cells as routed.

t19e: the repairs of one round on t19's routed database
-------------------------------------------------------

t19e is a trial of the ECO round's clock split and repairs, without its routes
(repository at ``81f53ea``; ``TOP_ECO_REPAIR_ONLY=1 flow/top/eco_round.sh r1 5_route.odb 5_2_eco_r1_repaired.odb`` with
``TOP_BUILD=build/top_t19e``, which holds a copy of t19's ``5_route.odb``, at 4 threads beside
t19's whole sign-off run). It is the first round with the test-mode hold repair that leaves out
only the nets into the partitions (T22). Its first two attempts stopped in the functional
session:

* ``repair_timing -hold`` stopped on RSZ-3009 (``insert_buffer failed on drvr_pin
  'verdict6_tag[11]'``, after RSZ-3015 ``no loads specified``). The port's only load is its input
  buffer in the channel over partition 6, one of the 23,115 channel cells that the repairs leave
  as routed, so the resizer found no load ahead of which it could insert and stopped instead of
  passing over the net. The repairs now mark every net whose loads are all kept cells or
  partition pins as don't-touch for the session (``keep_nets_of_kept_loads``, 27,683 nets on
  t19).
* The hold mend then stopped on RSZ-3017 at ``u_partition6/verdict_tag[11]``, a partition pin on
  such a net. Its search now leaves out the 5,103 partition pins of the kept nets by a hold
  false path that the session lifts after the mend (``kept_partition_pins``). The SDC holds no
  such exception.

The third attempt ran through in about 30 minutes. Figures are the sessions' own, on the
extraction of the routed database, with the nets that the sessions add or change unrouted:

========================  =====================  =====================  ====================
figure                    before (split done)    after func             after shift, capture
========================  =====================  =====================  ====================
func setup, SS            -113.0 ps              +15.8 ps               .
func hold, FF             -25.9 ps               +10.0 ps               .
shift hold, FF            -18.1 ps               .                      +10.0 ps
capture hold, FF          .                      .                      +10.0 ps
standard cells            81,557                 83,743                 84,134
========================  =====================  =====================  ====================

The clock split took 3 of 4 functional nets over the target (75.9 ps at TT, 5 pins) and 7 of 8
in shift (101.9 ps, 12 pins). In func the repair inserted 1,397 slew buffers on 864 nets, resized
207 cells for setup (the worst endpoint after it is ``u_partition7/rst_n`` at +15.8 ps), inserted
611 hold buffers and 178 delay cells ahead of endpoints; in shift 374 hold buffers and 17 delay
cells; capture needed none. The test-mode sessions had no input-port exclusion, as T22 asks.
The trial ran before the session lifted the exclusion after the mend (it now does), so its
summaries after the mend leave out hold at those 5,103 pins. No route of this round has run: with the
whole sign-off run on the machine there was no room for the ECO route's 17 to 25 GB.

t19, round r1 routed
--------------------

On the rebuilt t19 (``runs/top_route.rst``), the ECO stage ran from make with one round
(``make -f flow/top.mk top-eco TOP_THREADS=14 TOP_ECO_ROUNDS=1``, repository at ``cc25ca7``), since
a second round on t17 raised the core skew and lost setup again. Its clock split and repairs
repeated t19e's figures (3 of 4 functional nets and 7 of 8 shift nets split; setup +15.8 ps; 84,134
cells); the functional session's summary, which now reads hold at the 5,103 kept partition pins
too, ended at -7.1 ps (TNS -862.7 ps) on the estimate of the unrouted nets. The sessions took
10 minutes together.

The first route took 33 minutes and 22.2 GB at 14 threads: 16,197 nets routed (10,261 of them kept
nets over the 3,233 cells that the repair added, resized or moved) and 75,291 held, and the router
ended with no violation of its own (13,312 after the first iteration). ``timing.tcl`` on its
extraction, in func only (``TOP_STAGE=trial_eco_r1_0``, one thread beside the marker passes):

======================  ==============================================================
figure                  after the first route of round r1
======================  ==============================================================
setup, SS               -12.9 ps on 2 endpoints (TNS -21.8 ps): ``sbuf0_data[263]`` D
                        and ``u_register_port.returned_data[8]`` SI (-8.9 ps)
hold, FF                -10.5 ps on 4 endpoints (TNS -25.2 ps): ``cell_data[2363]`` to
                        ``cell_data[2348]``, ``config_rdata[255]`` to link slice 7's reset
                        synchronizer (-8.3 ps), link slice 6 to ``cell_data[3455]`` (-6.1 ps)
data slew               6 pins over 320 ps, worst 334.7 ps at ``sbuf0_data[419]`` D
core skew               78.6 ps at SS, 45.3 ps at FF (route: 73.6 and 44.6 ps)
======================  ==============================================================

The shift and capture timing of the routed round was not read. ``eco_drc.py`` on the restored
database then found 965 markers on the ECO's nets (490 end-of-line keep-out, 318 corner spacing,
131 end-of-line spacing, 25 metal spacing, 1 short) and 21 between unchanged nets alone, the
rules that the router does not judge against held wires (T17). The first marker pass routed their
nets again in 39 minutes and ended at 34 violations of its own after 25 iterations; the second
check found 233 markers on the ECO's nets. The first marker pass routed the 895 nets that the markers named, with 90,593 held (21.9 GB
peak). ``timing.tcl`` on its result, in func: setup -54.8 ps on 81 endpoints (TNS -1,264.1 ps),
shared-buffer output registers of port 1 behind ``u_write_port.write_port[1].select[7]``'s
fan-out, where the first route read -12.9 ps on 2; hold -9.4 ps at FF; 41 pins over the slew limit
against 6; core skew 81.2 ps at SS. So the marker pass, which routes for DRC alone, gave back most
of what the repairs gained; which of the 895 nets lengthened was not traced (the fan-out's
inverter ``_32601_`` keeps its 40.2 um net). Shift timing after the first route read hold -18.7 ps
at FF (``u_link_slice6.bad_1`` to ``cell_data[3455]``, then -13.6 ps between shared-buffer
registers) and setup +162.1 ps. The second marker pass was stopped in its fourth iteration (1,536,
335 and 247 violations after the first three) to give the machine to the whole sign-off run of t19
without the ECO, which had never ended (``runs/top_signoff.rst``). Round r1 has therefore no
output, and its databases after the first route and the first marker pass stay in the build
folder only.

What failed or went unchecked
-----------------------------

* t16e's clock tree was partly routed again, which cost 16 ps of skew at SS. t16g keeps the tree's
  wires, and its skew still rose by 7 ps.
* Neither route pass has run from make. t16g ran their commands from a script, on a folder that
  holds t16e's routed ECO database as its ``5_route.odb``.
* The first pass of t16g did not settle within its 64 iterations (7 violations from the 28th to the
  40th, then up to 69, 4 at the end); the second run cleared what it left.
* t16g's own checks (flat timing, clock tree, hold between phases, shift IR, shift simulation) have
  not been run; its whole sign-off run is in ``runs/top_signoff.rst``. Its layout has lost the
  router's patches, as has t16e's, so neither can sign off.
