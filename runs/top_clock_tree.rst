Top clock tree: a trunk along the spine
=======================================

t15's tree was one ``clock_tree_synthesis`` call from each clock mux, with sink clustering and no
slew target. The spine holds the registers of nine roots side by side: the core's, and each link
slice's, whose pipeline runs from its partition to the merge end on its partition's clock. Counted
on t15's stitched database, partition 0's 881 slice registers lie anywhere from x = 34 to 790 um,
partition 2's from 522 to 791 and partition 7's from 602 to 942. Each mux's tree therefore spanned
most of the spine. Walking the tree from three registers at SS on t15's tree database showed:

- the ``clk`` net reached the core mux at the die's centre (491.8 um) by way of an H-tree branch to
  x = 665 um and two repair buffers back, 490 ps after the port;
- the register port's ``returned_data[26]`` at the west end hung on five repair buffers
  (``wire19814`` to ``wire19818``) at the end of an east branch of the core root, 1,152 ps;
- partition 0's slice registers arrived at 1,123 ps and its own registers at 702 ps, so the link
  between them saw 420 ps of skew.

Design
------

``flow/top/clock_trunk.tcl`` (``447da0d``, ``8ffae5c``) lays the functional clock out from the
floorplan. A buffer at the ``clk`` pin starts a run down the channel between columns 1 and 2 to
the die's centre, and from there a binary tree of equal branches along the spine's centre line
(240, 120 and 60 um) reaches eight taps 120 um apart, with a BUFx12f every 60 um, twelve on every
path. Each tap drives the partition muxes nearest to it and a spine driver. Below each spine
driver, every root with registers in that stretch has its own copy of its AO22 mux (B1 on the
spine driver, A1 on its scan clock, A2 and B2 as the original), named after the mux so that the
scan checks find the root; 45 copies in t15's placement. The tree builder then builds only below
the copies, the partition muxes and the register mux (``-clk_nets``), with a characterization slew
of 50 ps at SS and a buffer at least every 50 um. ``balance.tcl`` brings each spine driver (through
its copies to their registers) and each partition mux (its pin plus the mean clock-tree path of the
view, 226.6 ps at SS) to the latest root, then every copy. In the shift session the roots of each
scan clock are balanced with strings ahead of their muxes' A1 inputs, which the functional clock
never passes.

The partition's Liberty view carries ``max_clock_tree_path`` and ``min_clock_tree_path`` on its
clock pin, which ``balance.tcl`` reads (``partition_insertion_ps``), and the tree builder reads
them for the partition's pin as a macro sink.

Trial on t15's placement
------------------------

The tree stage of ``447da0d`` ran on a copy of t15's stitched database with p11's views
(``build/top_t1c``, 4 threads), then both test sessions and global route. Before balancing, the 54
roots arrived at 519 to 601 ps on the spine and 717 to 721 ps in the partitions, after it at 713.8
to 729.2 ps (mean arrival at SS). Tree-stage reports, with repair in functional mode:

=======================  ====================  =====================
figure                   t15                   trial (t1c)
=======================  ====================  =====================
core latency at SS       752.1 to 1,116.8 ps   681.0 to 754.2 ps
skew at SS / FF          364.7 / 297.9 ps      73.1 / 55.6 ps
setup after repair       -141.5 ps             +10.0 ps
hold after repair, FF    -230.4 ps             -54.7 ps
hold buffers func        7,030                 5,299
hold buffers shift       4,004                 1,586 (+137 balance)
hold buffers capture     1,804                 586
clock pins over 60 ps    not measured at CTS   2 of 11,071 (worst 90.2 ps, TT)
=======================  ====================  =====================

The slews are on the placement estimate with clock wires on M5 (``estimate_parasitics
-placement``), at TT. t15's own clock check on its routed database read 287.1 ps and 1,061 pins over
60 ps. The hold left after repair is on ``credit0_addr`` inputs into ``credit_addr`` at the merge end
(repair stopped with RSZ-0064).

Two faults of the trial were fixed before the full run. The copies' select inputs (``test_mode``
and each partition's inverted select) now reach up to eight AO22 cells along the spine, and
``repair_design`` leaves a net under case analysis alone: 3.8 ns of slew at TT on those pins. The
tree and global-route stages now lift the static inputs' case analysis around ``repair_design``
(``ead06a0``), which put 160 buffers in 105 nets (worst 215.7 ps at SS on an A2 pin). And the
balance strings at each copy's output (508 buffers, up to eleven on one copy beside its tap) made
global route take 49 extra iterations, after which it dropped the non-default rule of 22 of those
nets. Each tap's copies now hang on a spine driver that takes one string for the stretch
(``8ffae5c``).

Not yet measured then: the tree on a routed database, and the full run of ``8ffae5c`` (t16).

The tree on a routed top (t16e) and its estimate
------------------------------------------------

``check-clock-top`` on t16e's extraction read 173.0 ps of clock slew at TT at
``clkbuf_4_13__f_u_clock_partition5.u_mux_tap6_clock/A``, 267 of 15,427 clock pins over 60 ps. That
pin is one of 16 branch buffers that the subtree's root buffer drives directly over a net 49 by
28 um: the tree builder put no buffer inside the subtree's H-tree. ``scripts/clock_rc.py`` reads the
extraction and the DEF of t16e: from each clock driver to its 3,345 loads more than 10 um away the
path resistance is 36.7 ohm per um of Manhattan distance (44.8 under 25 um, 19 to 20 over 50 um), a
fit of 431 ohm per connection plus 15.7 ohm per um, where the tree had estimated clock wire as M5
(19.3 ohm per um) with no via. ``scripts/clock_slew_estimate.tcl`` estimated t16's own tree stage
database (``4_1_cts.odb``) at TT both ways:

============================  =====================  ===========================================
clock wire estimate           pins over 60 ps        worst
============================  =====================  ===========================================
M5, 19.3 ohm/um (as built)    239 of 15,427          104.1 ps, a core leaf net 116 by 36 um
measured, 36.7 ohm/um         480 of 15,427          161.5 ps at partition muxes' inputs; 147 ps
                                                     at the branch buffers where t16e read 173.0
============================  =====================  ===========================================

So the tree now estimates clock wire at the measured figure (``clock_wire_resistance``).

Tree trials at the measured wire resistance
-------------------------------------------

Each trial ran the tree stage (``cts.tcl``, 2 to 4 threads, about 10 minutes and 2.4 GB) on t15's
stitched placement (``build/top/3_stitch.odb``) with p17's views, beside the sign-off run of t16g,
and ``scripts/clock_slew_estimate.tcl`` read its clock slew at TT on the estimate at 36.7 ohm per
um. Skew and latency are
the tree stage's own figures at SS, hold the worst after its repair at FF.

=====  ===========================================  ==========  =======  =====  ==============  =======
trial  change against the trial before              pins > 60   worst    skew   latency         hold
=====  ===========================================  ==========  =======  =====  ==============  =======
17     measured wire resistance only                449/15,459  161.0    72.4   750.3 - 822.7   -64.3
17c    each partition mux fed by a run of trunk     286/16,359  181.9    91.7   750.6 - 842.2   -58.7
       buffers from its tap; a buffer at every
       H-tree branch point over 10 um
17d    17c with two levels of sink clusters,        as 17c      .        .      .               .
       which the builder ignored
17e    17c with the builder's own sink clusters     201/16,437  110.9    50.1   784.6 - 834.7   -54.1
17f    17c with clusters of 30 sinks in 30 um       135/15,427  161.6    80.2   778.6 - 858.8   -58.1
17g    17e with BUFx12f balance strings             197/16,555  110.9    56.7   790.1 - 846.7   -43.4
17h    17e with branch-point buffers at 0 um        201/16,437  110.9    50.1   784.6 - 834.7   -54.1
17i    17e without the branch-point option          428/15,563  144.5    48.5   766.4 - 814.9   -64.5
=====  ===========================================  ==========  =======  =====  ==============  =======

17b stopped with a Tcl error because ``cts.tcl`` was edited while its session still read it. The
option for branch-point buffers turns them on at any value (17h and 17i); without it the subtree
roots drive 16 branch buffers again (17i: 144.5 ps on such a net). The trunk runs to the partition
muxes removed their inputs from the worst list (161 ps in 17, a tap net 58 by 117 um with both rows'
muxes on it). The builder's own clusters halved the skew and took the core's east stretch from
182 to 106 ps. The flow now has 17e's settings. What is left over 60 ps on the estimate is H-tree
nets with 11 to 17 pins over about 50 um and the balance strings' last buffer, which drives the
wire to a subtree's root from the root's mux (108 ps; a BUFx12f string, 17g, gained 10 ps there
and cost 6.6 ps of skew, so the strings stay BUFx4f). The hold left after repair is on the
``credit`` inputs at the merge end, as in the trial of t15's placement above. None of this has
been routed: the next top build is to show the clock slew on its extraction.

t17: the reworked tree routed
-----------------------------

t17 is the first top built with 17e's settings (``runs/top_route.rst``). On its routed
extraction at TT, as the ECO's clock split reads it (``eco_clock.tcl``), 222 clock pins on 37 nets
are over 50 ps, the worst at 88.2 ps; the same reading of t16's route gave 496 pins on 59 nets and
123.5 ps (the own check on t16h, after its ECO: 134.7 ps at worst, 276 tree pins over 60 ps).
The split took 36 of the 37 nets; the one left is ``register_clock``, 54.5 ps, driven by the
register port's clock mux. The price is latency: the core reads 691.4 to 767.7 ps at SS routed
(t16: 622 to 709), and the scan roots' balance strings are longer (``runs/top_route.rst``). The
routed tree after the split is judged by t17's sign-off, not yet run.

The own check on t17's final database (``make -f scripts/layout_checks.mk check-clock-top-func-TT
check-clock-top-shift-TT LAYOUT_OUT=build/checks_layout_t17``, repository at ``852be9a``): in func
5 of 16,537 clock pins are over 60 ps at TT, the worst 85.9 ps at the input of a split trunk copy
(``clock_trunk_clk_20_split/A``; t16h: 276 pins, 134.7 ps); in shift 28 of 17,415, the worst
183.2 ps at the balance strings ahead of partition 4's and partition 2's tap-6 muxes
(``clock_balance_partition4_tap6A1_031088/A``), which carry only the test clocks, so the split,
which reads the functional mode, never saw them. Both fail the 60 ps limit; the split is to read
the test modes too.


t18a: the tree's slew settings
------------------------------

t17's routed tree read 222 clock pins over 50 ps at TT before the ECO split them, and the splits
widened the core skew from 76 to 118 ps (``runs/top_eco.rst``), so the next tree was to meet the
slew limit itself. A trial top on p18's views (``build/top_t18a``, repository at ``0fa7bd6`` with
``1c5ca5a``'s floorplan fix, 6 threads) built its tree with the characterization slew at 40 ps and
a buffer every 40 um, and a second tree stage on the same stitched placement (``build/top_t18b``)
with t17's 50 ps and 50 um. ``scripts/clock_slew_estimate.tcl`` at 36.7 ohm per um read both the
same, to the last pin::

    clock_slew_estimate: build/top_t18a/4_1_cts.odb at 0.0367 kohm/um: worst
      clkbuf_leaf_22_u_clock_core.u_mux_tap7_clock/A 186.664871, 218 of 16593 clock pins over 60 ps at TT
    clock_slew_estimate: build/top_t18b/4_1_cts.odb at 0.0367 kohm/um: worst
      clkbuf_leaf_22_u_clock_core.u_mux_tap7_clock/A 186.664871, 218 of 16593 clock pins over 60 ps at TT

Both trees have 1,809 buffers, core latency 786.8 to 861.2 ps and skew 74.4 ps at SS (t17: 1,766,
789.0 to 865.4 and 76.4). Neither setting reaches the nets that are slow: the worst are H-tree
nets below the core's tap-7 mux, where one BUFx12f drives 11 to 14 branch buffers over 67 to 102
by 9 to 17 um (186.7 ps on ``clknet_4_0_1_u_clock_core.u_mux_tap7_clock``, 12 pins over 74.1 by
14.9 um), and the balance strings' last BUFx4f ahead of a partition mux (121.1 ps over 58.5 by
49.4 um). The settings were put back (``git log flow/top/settings.tcl``). What is left to try is
the split of such nets at the tree stage, before balancing, so that the balance strings absorb
the latency it adds instead of the routed tree's skew, and wider clock wires (a non-default rule
at the tree stage), which cut the resistance that these nets are limited by.


t19s: a split at the tree stage
-------------------------------

``flow/top/clock_split.tcl`` holds the ECO's split (``eco_clock.tcl``) as two procedures, and
``cts.tcl`` now calls them right after the tree builder, with the functional and test clocks
defined and propagated, on the placement estimate at 36.7 ohm per um: each net with a pin over
55 ps at SS (the session has SS and FF) is cut in two, or gets a repeater if it has one load, in
up to two passes, and only then are the roots balanced. A trial on t18a's stitched placement with
p18's views (``build/top_t19s``, 3 threads, repository at ``8bb8776``'s scripts):

=====  ==========================================  ============  =======  =====  ==============  =======
trial  change                                      pins > 60     worst    skew   latency         hold
=====  ==========================================  ============  =======  =====  ==============  =======
18a    t17's settings (as 18b)                     218/16,593    186.7    74.4   786.8 - 861.2   -61.8
19s    18a with the split before balancing         11/16,791     119.4    37.9   790.1 - 828.0   -53.4
=====  ==========================================  ============  =======  =====  ==============  =======

The split's report (``reports/cts_split.txt``): the first pass found 584 clock pins over 55 ps at
SS on 150 nets and split 91 of them, the second 151 pins on 102 nets and split 43; 104 pins on 86
nets stay over at SS, on nets that the split leaves alone (each tap mux's output, which the
balance strings then drive, the partitions' ``clock_out`` nets and the clock ports). The worst
nets that it split were buffered long wires that the builder's own repair left on the test
clocks' routes (up to 244.6 ps at SS). The estimate at TT afterwards (``scripts/clock_slew_estimate.tcl``)
reads 11 pins over 60 ps: the last BUFx4f of two balance strings (119.4 and 118.5 ps over 58 by
49 um), a trunk run's net of 105 um and its split copy (117.6 ps), the ``reg_clk`` port's net
(96.2 ps) and the ends of three trunk runs (66.6 to 81.4 ps). ``reg_clk``'s latency rose from 511.7
to 558.9 ps at SS. t19 is the first top built with the split.
