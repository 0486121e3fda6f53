Flat timing of t15: hold at the partitions' tap registers
==========================================================

The project's flat timing (``check-flat-timing``) times ``mirror_top`` of run t15 with all eight
copies of partition p11 read from their own netlist and parasitics. At FF it read hold -201.0 ps on
2,835 endpoints, 2,480 of them inside the partitions. p11 alone and t15 on p11's Liberty views
show no such miss. To find out why, we reran the FF session with every miss written out, and timed
the same paths in p11 alone and in t15 on p11's FF view. Each session used plain ``sta`` with
4 threads, and the flat one needed about 7 GB and 250 s. The scripts and reports are in
``build/flat_trial``.

The rerun read the top SDC of ``f76579c``, in which the scan inputs are constant in functional
mode. The top's own part therefore reads -160.2 ps on 328 endpoints, where the check on t15 read
-201.0 ps on 355 (on ``scan_in``). The partitions' part is unchanged, with the same 2,480 endpoints and the same
count in every copy::

    hold FF wns_ps -160.2 tns_ps -29157.6 violating_endpoints 2808
    flat mean default 4.757e-10 over 94593 registers
    top registers 10977 mean_ps 502.6 min_ps 421.1 max_ps 684.0
    u_partition0 registers 10452 mean_ps 483.8 min_ps 469.5 max_ps 507.4
    u_partition1 registers 10452 mean_ps 462.0 min_ps 447.7 max_ps 485.5

What misses
-----------

Every one of the 2,480 endpoints is a port register of a partition (``tap_data_q``,
``tap_sideband_q``, ``tap_valid_q``, ``u_tracker.verdict_*``), and every path starts at the top's
matching ``tapP_*`` or ``verdictP_*`` input. In partition 0 all 570 port registers miss (512 data,
the 39 sideband bits in use, valid and 18 verdict bits). No path inside a partition misses. Neither
do the paths from the link slices or the configuration bus into the partitions. The opposite
crossing shows the same effect with the other sign. 19 endpoints in ``u_link_slice2``, fed from
partition 2's ``lnk_data``, ``lnk_bytes`` and ``lnk_req*``, miss by up to 12.0 ps, and the
script counts them as top endpoints.

Misses at FF in flat timing of t15 with p11. The pin arrival is from ``check-clock-top`` on t15.
The offset is the mean arrival at the copy's registers minus the mean over all 94,593 registers
(475.7 ps).

=========  ======  ======  ====  ========  =====  =======  =====  ========  ========
partition  pin ps  offset  data  sideband  valid  verdict  all    worst ps  TNS ps
=========  ======  ======  ====  ========  =====  =======  =====  ========  ========
0          356.2   +8.1    512   39        1      18       570    -15.7     -4,927.4
1          334.3   -13.7   91    3         0      0        94     -12.3     -414.0
2          339.8   -8.4    197   14        1      9        221    -17.4     -1,190.1
3          347.2   -0.8    455   39        1      18       513    -24.8     -4,240.2
4          347.3   -0.8    8     0         0      0        8      -2.4      -10.2
5          350.9   +2.8    507   39        1      18       565    -25.0     -6,194.3
6          339.8   -8.4    198   14        1      6        219    -17.0     -1,182.9
7          341.3   -6.8    256   17        1      17       291    -18.8     -1,627.4
=========  ======  ======  ====  ========  =====  =======  =====  ========  ========

The count follows the copy's offset. Partitions 0 and 4 also carry top-level hold buffers on their
tap and verdict inputs (360 and 545 of 595 ports, up to two in series). This is why partition 4,
whose offset equals partition 3's, misses on only 8 endpoints. Its worst path has 35.9 ps from the
port to the partition pin, against 12.4 ps elsewhere.

Arrivals on one path
--------------------

We took ``tap0_data[507]`` into ``u_partition0/tap_data_q[507]`` at FF and read it three ways.
The input's minimum delay is 0 in every case, counted from the early clock arrival at the
register nearest the mean (``at_mean_arrival``). What changes is which registers make up that
mean.

=======================================  ===============  ==================  =================
item, ps                                 p11 alone        t15 on p11's view   flat, t15 and p11
=======================================  ===============  ==================  =================
mean that the budget counts from         134.7 (p11's)    502.5 (top's)       475.7 (all)
reference register, early arrival        124.3            467.6               442.9
data at the partition pin                126.2            480.7               455.3
data at ``tap_data_q[507]/D``            201.4            inside the view     531.9
capture clock, late, at the register     160.2            380.0 at the pin    532.7
required (with 10 ps uncertainty)        175.1            462.1 (arc 72.1)    547.6
slack                                    +26.3            +18.7               -15.7
=======================================  ===============  ==================  =================

The reference registers are ``u_transmitter.slot_data[2107]`` in p11 alone,
``u_write_port.write_port[1].delay_fields[19]`` in the top and
``u_partition3/u_transmitter.slot_data[3071]`` in flat.

From p11 alone to flat the path loses 42.0 ps. In p11 alone the reference's early arrival lies
10.4 ps below the mean and the capture register's late arrival 25.5 ps above it. In flat these are
32.8 and 57.0 ps, which costs 22.4 and 31.5 ps. The top's port buffer gives 11.9 ps back. The
growth comes from the clock's early and late arrivals, which differ by about 13% of the arrival
(336.1 against 384.6 ps at partition 0's root buffer). The partition saw this only over its own
135 ps of tree, and flat timing sees it over the whole 475 ps. The reference register sits on
another branch, sharing only the clock port and the top's first root buffer (about 50 ps), and the
report gives no reconvergence credit ("clock reconvergence pessimism 0.0"). Partition 0's
registers also lie 8.1 ps after the flat mean.

From the view to flat the path loses 34.4 ps. The reference moves from the mean of the top's own
registers (502.5 ps) to the mean of all registers (475.7 ps), which costs 24.7 ps at the early edge.
The partitions hold 88% of the registers, and t15's tree clocks them 12 to 34 ps before the
top's registers at FF, so the top's view counts the tap budget from a point that is later than
the flat analysis uses. The view's hold arc (72.1 ps) is also 8.9 ps short of what flat timing
needs inside the partition (155.0 + 4.9 - 76.6 = 83.3 ps). The model SDC has no derates and an
ideal edge at ``clk``, and the root buffer is 6 ps slower behind the top's wire.

Candidates that do not explain it
---------------------------------

- Views written with several corners. ``partition_model.tcl`` writes one corner a session. The
  clock-tree path of the FF view is 109.8 to 154.1 ps (SS 176.9 to 269.9), and ``lnk_req`` at
  1.44 fF reads 179.2 ps at FF against 310.6 ps at SS.
- The top's clock slew at the pin. The eight root buffer inputs see 21.8 to 22.7 ps at FF in flat,
  against 18.6 ps from the SDC's driving cell in p11 alone. The registers of a copy spread over
  37.9 ps (partition 0, 469.5 to 507.4) against 35.8 ps alone, and no internal path misses.
- Parasitics. p11's three SPEF files are identical (ASAP7 has one RC set), so reading
  ``final_ss.spef`` at FF, as the check does, changes nothing.

Cause
-----

The partition budgets its tap and verdict inputs with a minimum delay of 0 from its own mean and
repairs hold against a clock that starts at its pin. It therefore leaves 6.5 to 40.3 ps of hold at
FF on these 570 registers (p11 alone, worst ``tap_data_q[419]``). Flat timing counts the same budget
from the mean over the whole chip. It applies the early and late derates to the whole insertion,
on two branches that part at the clock root. At equal offset, flat timing reads these registers 32
to 34 ps worse than p11 alone (partitions 0, 1, 2 and 7: flat slack = own slack - 33 ps -
offset). t15's tree then spreads the pins over 21.9 ps at FF, so the late copies (0 and 5) lose
up to 8 ps more. The top's view cannot see any of this because its reference is the top's
later mean and its arcs carry no derate.

Proposed fix
------------

A latency target alone cannot close it, because the partitions make up most of the mean and
cannot all sit before it. Two changes are needed.

The top's tree must put every partition's registers at the top registers' mean. The partition's
insertion from its clock pin (p11) is 214, 159 and 128 ps at SS, TT and FF. This is 210.0, 155.2
and 124.2 ps from the root buffer input (p11 alone, against flat's 123.4 ps at FF), plus about
4 ps of wire from the pin in t15. The target at each pin is the top's mean minus that insertion.
On t15's tree (means 782.0, 602.5 and 502.6 ps) this gives the following.

======  ==============  ===========  ========================  ==================
corner  top's mean ps   target ps    allowed at every pin ps   t15 pins ps
======  ==============  ===========  ========================  ==================
SS      782.0           568          558 to 578                544.0 to 581.7
TT      602.5           443          433 to 453                410.9 to 433.7
FF      502.6           374          364 to 384                334.3 to 356.2
======  ==============  ===========  ========================  ==================

The allowed spread is 10 ps either side of the target at every corner. With p13's port-register
skew of 15.7 ps, the partition's port registers then stay within the 50 ps port window. A new
tree changes the top's mean, so the target must be taken again from that tree's own mean. At FF,
t15's pins are 18 to 40 ps early. This is also why partition 2's link outputs miss at
``u_link_slice2``, and moving its pin to the target gives those paths about 34 ps.

The partition's tap and verdict inputs need a hold margin of 50 ps, as ``set_input_delay -min -50``
in ``mirror_partition.sdc`` in place of 0. At the target, flat timing reads these registers about
34 ps worse than p11 alone. The added 27 ps of insertion at FF widens the early-to-late window by
about 3.5 ps, and a pin 10 ps late costs 10 ps more, which comes to 47.5 ps. The repair goes in the
partition because the top keeps these nets out of its own repair (``keep_partition_port_nets``),
and the top's view-based timing would not see a shortfall. One change then covers all eight copies,
and the partition's own sign-off checks it. On p11's slacks this is about 1,400 more BUFx2 a
partition (12.5 ps each), 2.4% of its 59,399 cells.

Writing the model with the partition's derates would let the top's view show the 8.9 ps found
above. It has not been tried, and whether ``write_timing_model`` applies derates was not
checked.

Not run or not checked
----------------------

- Nothing was rebuilt. The figures under the fix are predictions from the linear relation above,
  fitted on four copies of t15 with p11.
- Flat setup at SS and flat hold at SS and TT were not rerun. Sign-off checks the partition's hold
  at SS, and p11 alone reads -21.1 ps there on ``scan_in[33]``, which is unrelated to this path.
- The SS and TT targets assume the same 4 ps from pin to root buffer that was measured at FF.
- Setup at the tap registers with the extra 50 ps of delay was not timed.
- The top's 328 misses in the rerun (configuration returns, credit addresses, write-port data)
  are outside this record. The rerun's top figures follow the SDC of ``f76579c`` and differ from
  the check on t15.

t16e
----

``check-flat-timing`` on t16e's final database with p17 inside (546,524 instances, ``sta`` with both
netlists and their extractions, one corner a session)::

    setup SS wns_ps -58.5 tns_ps -829.9 violating_endpoints 36
      36 violating endpoints in top
    hold FF wns_ps -25.0 tns_ps -172.2 violating_endpoints 25
      25 violating endpoints in top

No miss is left inside the partitions (t15: 2,480 hold misses at the tap and verdict registers).
t16 delivers the clock through one trunk along the spine with a balanced tap per partition (T1), so
the early and late derates over the top's tree no longer cost the partitions' input registers their
hold. The misses left are the top's own, at the write port, and match the flow's figures exactly.

t17, first ECO database
-----------------------

``check-flat-timing`` on t17's first ECO database (``build/top_t17/final_v1.odb``, its extraction
from ``check-clock-top``) with p17 inside, 557,998 instances, 3 threads, 6 minutes and 6.9 GB a
corner, repository at ``3dcc5a1``::

    setup SS wns_ps -7.4 tns_ps -11.1 violating_endpoints 3
      3 violating endpoints in top
    hold FF wns_ps -23.4 tns_ps -305.3 violating_endpoints 35
      35 violating endpoints in top

No miss is inside the partitions with t17's reworked tree either. The setup misses are three
shared-buffer outputs (``sbuf0_data[327]`` -7.4 ps). The worst hold misses are link-slice input
registers fed from the partitions' ``lnk_data`` outputs (partition 5 from -23.4 ps, partition 1
from -11.0 ps) and write-port scan inputs (``cell_data[2363]`` to ``cell_data[2348]``, -16.9 ps,
the flow's worst on its own extraction too). The flow, timing the partitions by their views, read
-16.9 ps at worst on this database, so flat timing reads the ``lnk_data`` paths worse than the
views do. A session of the top on the views at FF alone (the same database and extraction, the
top's SDC) reads the 16 partition-launched endpoints of the flat list 8.0 to 8.7 ps better than
flat timing does (``lnk_data[214]``: -15.1 against -23.4 ps). On that path the view's arc from
``u_partition5/clk`` to ``lnk_data[214]`` is 174.1 ps; the flat path from the same pin to the
output is 165.0 ps (114.1 ps of the partition's tree, then the flop, an inverter and the output
buffer). The top's early derate does reach the view's arc: with ``set_timing_derate -early
-cell_delay 0.5`` the arc reads 91.6 ps, so its own value is 183.2 ps, against 173.7 ps for the
flat path before its 0.95. The FF view's clock-to-output is thus about 9.5 ps longer than the
partition's own path, about 5% of it. The model SDC (``flow/top/partition_model.sdc``) sets no
derate. A session of p17 alone at FF with that SDC (FF loaded alone, its extraction, an output
delay of 0 on the port) reads the path to ``lnk_data[214]`` at 177.3 ps as a late path (126.9 ps
of tree, QN rising) and at 166.8 ps as an early one (119.9 ps of tree, QN falling), both at the
port's own load. The view's arc, 183.2 ps at the top's 6.6 fF, matches the late path with the
load's cost of the output buffer, so ``write_timing_model`` writes each clock-to-output arc from
the late analysis and the top reads hold with that arc. At the top this is about 10 ps of hold
that the views hide on every partition-launched path, in every copy. Until the views carry an
early arc, the top must repair hold on those paths with at least 10 ps of margin on the views'
reading, or read them flat. The ECO's second round (r2) repairs
hold to a margin of 10 ps on the views' reading, which covers that gap; its final database is to be
read by the same check.
