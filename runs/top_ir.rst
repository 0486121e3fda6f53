Top static IR drop with the partitions' current on their pins (t15)
===================================================================

Where sign-off puts a partition's current
-----------------------------------------

The whole sign-off run on t15 read 4.338% on VDD and 4.383% on VSS, at one node of partitions 6
and 4. That node is not in the layout. OpenROAD's solver gives each instance pin one node of its
own (on M1, at the instance's centre) and ties it with a 1 mOhm link to the middle of every shape
of the pin. The partition's VDD pin is its 16 M6 straps (VSS has 15), each 231 um long, so the
whole 71.64 mW of the partition enters the top's grid at 16 points on M6, all on the partition's
centre line. From there it runs along the 0.288 um straps to the nearest M6-M7 via.

The sign-off files of t15 show it. ``ir/VDD.voltage.csv`` has one row per partition::

    u_partition6,VDD,M1,613.4130,64.1730,0.669636
    u_partition5,VDD,M1,370.1970,64.1730,0.694226

and in ``ir/VDD.current.csv`` the 32 M6 segments that leave x = 613.413 inside partition 6 carry
102.34 mA between them, which is the partition's whole current at 0.7 V::

    M6,607.8880,72.2730,M6,613.4130,72.2730,3.583e-03
    M6,613.4130,72.2730,M6,618.6880,72.2730,3.714e-03

The top's M7 straps repeat every 10.8 um, and the column step of 243.216 um is 22.52 of those
pitches. So in columns 0 and 2 the centre line falls between two VDD straps (5.1 to 5.3 um from
the nearest), and in columns 1 and 3 almost on one (0.1 to 0.3 um). At 0.38 Ohm a square, 5.4 um of
M6 strap is about 7 Ohm, and 3.7 mA each way along it gives most of the 21 to 25 mV that
separate partitions 0, 2, 4 and 6 (3.8 to 4.3% on VDD) from 1, 3, 5 and 7 (0.7 to 1.3%).
Orientation plays no part of its own. The lower row (MX) reads 4 mV more than the upper row
(R0), which is the south edge's doing (below).

The layout and the abstract are as intended. ``build/views/mirror_partition.lef`` (p11) gives VDD
and VSS as the M6 straps, the same as ``build/views_p13``, and t15's final database has an M6-M7
via array at every crossing of a top M7 strap of the net with a partition strap:

=================  ==============  ==================  ==================
partitions         M7 straps over  M6-M7 vias on VDD   M6-M7 vias on VSS
=================  ==============  ==================  ==================
0, 2, 4, 6         22              352 (16 x 22)       330 (15 x 22)
1, 3, 5, 7         21              336 (16 x 21)       315 (15 x 21)
=================  ==============  ==================  ==================

The sign-off command has no setting that spreads a hardened block's current (``power.macro_mw``
sets only its total), so its ``ir`` items on the top measure where the solver hangs the current,
not the grid. The project's own shift check (``scripts/shift_ir.tcl``) hangs it the same way and
read 2.179% and 2.475% on t15 for the same reason.

Own check with the current on the pins
--------------------------------------

``scripts/top_ir_spread.tcl`` (``make -f scripts/top_ir.mk check-top-ir``) cuts each partition
strap into pieces of one partition M5 pitch (2.7 um, 86 a strap) and makes each piece the pin of a
tap cell that draws the partition's current in proportion to its length. The partition's own
supply pins are disconnected, so the pieces carry exactly the strap metal. Everything else is
set up as sign-off's ``ir/VDD.tcl`` does it (only the database read, the kit's resistances per
square and per cut, each cell's power from sign-off's ``power/instances.tsv``, 71.64 mW a
partition), except that the grid is fed from the 273 VDD and 266 VSS bumps of
``build/top/reports/power_sources.toml``, as the specification asks and as the shift check
does. Sign-off fed t15 over the whole length of its 134 and 135 M9 pins instead, because
``signoff/mirror_top.toml`` gives no ``[power]`` sources. Both modes are analysed at 1.25 times
their power (767.6 mW in func, 289.1 mW in shift). Functional mode is judged against sign-off's
1.6%, shift against 2.0%, and the sum with the partition's own drop against 3.0%. Sign-off
applies its 1.6% at the workload's power, so our functional judgement is the stricter one, and
t15 misses it either way (2.420% at 1.25 times is 1.936% at the workload's power).

On t15 it ran as::

    make -f scripts/top_ir.mk check-top-ir TOP_IR_SIGNOFF=build/signoff/mirror_top_t15 \
      TOP_IR_PARTITION_SIGNOFF=build/signoff/mirror_partition_r3

Results on t15, in percent of 0.7 V:

=====  =====  ===================  ================  ==========  =====
net    mode   current on one node  current on pins   partition   limit
=====  =====  ===================  ================  ==========  =====
VDD    func   4.338 (sign-off)     2.420             1.178       1.6
VSS    func   4.383 (sign-off)     2.522             1.142       1.6
VDD    shift  2.179 (shift_ir)     0.816             0.416       2.0
VSS    shift  2.475 (shift_ir)     0.848             0.512       2.0
=====  =====  ===================  ================  ==========  =====

Sign-off's figures are at the workload's power, the others at 1.25 times it. The partition column
is the partition's own drop at 1.25 times (its whole sign-off run r3 on p11, 0.942% and 0.913%, and
its shift check on p11). The two levels add up to 3.700% in func, over the 3.0% of the
specification, and to 1.360% in shift.

Per partition, on t15:

============  ==========  ==========  ==========  ==========
partition     func VDD    func VSS    shift VDD   shift VSS
============  ==========  ==========  ==========  ==========
0             1.075       0.789       0.364       0.270
1             0.929       0.681       0.315       0.239
2             0.926       0.508       0.313       0.173
3             0.935       0.649       0.317       0.224
4             2.408       2.522       0.814       0.848
5             2.401       2.500       0.814       0.845
6             2.405       2.380       0.810       0.806
7             2.420       2.467       0.816       0.834
top cells     2.408       2.452       0.775       0.802
============  ==========  ==========  ==========  ==========

The south edge
--------------

With the current on its pins, every partition of the lower row reads its worst drop on its
southernmost strap (y = 7.47 um on VDD, 7.86 um on VSS), and the top's cells along the south edge
read as much. The M8 and M9 mesh starts at half a bump pitch less half a strap (24.2 um), so its
lowest M8 straps run at 24.2 um (VSS) and 27.8 um (VDD), while at the north edge the last ones lie
within 5 um of the die. The lower row's four southern M6 straps and the south edge's cells are
therefore fed along M7 alone for up to 20 um. The partitions of the upper row read at most 1.075%.

A trial on a copy of t15's final database added three M8 straps of each net on the same lattice
below the lowest ones (down to 2.8 um and 6.3 um), with their vias to every M7 and M9 strap
(675 on VDD, 678 on VSS):

=====  =====  ==========  ==========================
net    mode   t15         t15 with the south straps
=====  =====  ==========  ==========================
VDD    func   2.420       1.075 (partition 0, north)
VSS    func   2.522       1.571 (partition 4, south)
=====  =====  ==========  ==========================

The lower row then reads 0.556 to 0.589% on VDD and 1.295 to 1.571% on VSS, whose nearest bump
row lies at y = 50 um. Both levels add up to 2.749%, within the 3.0%. The check passes on this
database (VSS with 0.03 points to spare), so the functional miss of t15 comes from the mesh and
not from the partitions.

The fix for the next top run is in ``flow/top/floorplan.tcl``: start the mesh on the same lattice
at the die's edge, so that the bumps keep their straps::

    set mesh_offset [expr {fmod($bump_pitch / 2.0 - $mesh_strap_width / 2.0, $mesh_pitch)}]

which gives 2.771 um for M8 and M9 alike, and adds the three lowest M8 straps and the three
westernmost M9 straps of each net.

t17: the edge rows with via stacks (T15)
----------------------------------------

t16g's worst drops sat on the rows at the die's north and south edges, whose rails had no via
stack wherever a tap port stood in an M5 strap's column. t17's floorplan keeps its rows clear of
the ports' keep-out (``check_rail_stacks``). On t17's first ECO database (``final_v1.odb``, the
layout of ``runs/top_eco.rst``'s first ECO), sign-off's power (``signoff run
signoff/mirror_top.toml --only power,ir -D build=build/top_t17 ... --out
build/signoff/t17v1_power -j 3``, repository at ``74f30e8``, 11.5 minutes for power) read
620.2 mW, and its ``ir`` items read 3.7783% and 3.9541% at the same partition nodes as on t16g
(the 'tool:' rows). ``make -f scripts/top_ir.mk check-top-ir-func TOP_IR_DB=build/top_t17/final_v1.odb
TOP_IR_SIGNOFF=build/signoff/t17v1_power ...`` (3 threads, 22 minutes) at 1.25 times that power:

=====  ==========  =================================================  ================
net    worst       where                                              t16g
=====  ==========  =================================================  ================
VDD    0.969%      a hold buffer at (105.9, 364.2) um, north edge     1.489%
VSS    1.435%      partition 4's strap tap at (28.9, 7.9) um          1.879%
=====  ==========  =================================================  ================

Both pass 1.6%. With p17's own drops at 1.25 times (VDD 0.69%, VSS 0.82%), both levels add up to
1.66% and 2.25% against 3%. The worst VSS drop is still along the south edge, west of x = 105 um,
where the partitions' straps meet the edge rows:

.. image:: ir_top_func_vss_t17.png

Functional VSS drop on t17 (``scripts/ir_map.py --supply 0.7 --ground``, red at 10.04 mV).

``check-top-ir-shift`` on the same database, with the extraction of the clock check
(``build/checks_layout_t17/top/extract.spef``) and p17's shift check, at 1.25 times 231.4 mW
(the top's cells 36.0 mW, each partition 24.4 mW): VDD 0.372% and VSS 0.485% against 2.0%
(t16e: 0.386% and 0.491%); with p17's shift drops both levels add up to 0.77% and 0.95%.

What was not run
----------------

The solver's node per pin cannot be changed from sign-off's configuration, so the ``ir`` items of
the top stay open on a ``tool:`` reason with this check as their stand-in. Each partition's
current is spread evenly along its straps. The partition's own map is not used, because its
sign-off analysis feeds the straps as ideal sources. No run compared the bumps with sign-off's
feed over the whole M9 pins on the same current. The shift power of the top's cells comes from
the shift check's activity (36.27 mW, every flop toggling). The trial ran in func only, without
the west edge's M9 straps, and its straps and vias were not checked against the deck.

Each mode needs up to 18 GB. One functional run on t15 was stopped by the kernel for memory after
its VDD solve, and ``check-top-ir-func`` reported it as failed. The bad case
(``make -f scripts/top_ir.mk check-top-ir-bad``, shift on VDD against 0.5%) is rejected on the
drop itself::

    check-top-ir-bad: rejected as expected: top_ir: FAIL VDD drops 5.71 mV, 0.816%, at
    u_partition7_ir_tap_VDD_40 (849.9110, 7.4730), limit 0.5%
