Partition sign-off, first full run
==================================

``signoff run signoff/mirror_partition.toml`` ran every check of ``mirror_partition`` in the three
modes on the final database and GDS of run p8 (configuration of commit ``0f70979``, 6 cores, about
66 minutes). It ended in ``SIGNOFF FAIL`` with 24 checks passed::

    FAIL  structure    5 of 6 items passed, 66 s
            fail unread_input: 25 unread inputs not listed under [[allow]] what = "unread_input": tap_sideband[39], ...
    FAIL  clocks       12 of 15 items passed, 3513 s
            fail slew/func/TT: 77.924 ps (at most 60), u_allocator.reference[59]$_SDFFE_PN0P_/CLK; 16 of 10443 pins over
    FAIL  ir           0 of 2 items passed, 3721 s
            fail drop/VDD: 2.1364 % (at most 0.8), 15 mV at u_session.u_slot0.u_sampler_ram.u_macro (70.7, 30.816)
            fail drop/VSS: 1.7636 % (at most 0.8), 12.3 mV at u_session.u_slot0.u_sampler_ram.u_macro (70.7, 30.816)
    OPEN  goals        1 of 2 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mirror_partition: run once with --record, and commit it

Setup, hold, pulse width and the port budgets pass in every mode (+80.0 ps setup, +3.3 ps hold), as
do bench, coverage, mutants (one survivor, listed in the README), gate-level simulation, equivalence,
the RTL match, crossings, placement, grid, routing, DRC (on 58 of 288 windows, drawn at random),
LVS, parasitics, electrical, SDC, constrained paths and exceptions. Antenna and levels do not apply.

What each miss needs
--------------------

=================  =========================  ==================================================
check              figure                     cause and fix
=================  =========================  ==================================================
structure          25 unread inputs           The reserved sideband bits 63:39, which the
                                              interface says are ignored. Listed under
                                              ``[[allow]]`` in commit ``5bc244f``.
clocks             77.9 ps clock slew at TT,  The own check finds the inputs of clkbuf_leaf_269
                   16 of 10,443 pins (60)     to 273 at 106 to 108.5 ps, so one branch above them
                                              switches slowly. The tree had no slew target at SS.
                                              Needs a rerun from the tree.
ir                 2.14% VDD, 1.76% VSS       The drop sits on the small macros' own pins (map
                   (0.8%)                     below), so the macro grid's M4-to-M5 connections are
                                              the suspected cause. Needs a rerun from the
                                              floorplan.
goals              417 of 490                 Unchanged, see ``signoff/pending``.
record             no row                     Written by the second run (``--record``).
=================  =========================  ==================================================

The own shift-mode IR script (``make -f scripts/layout_checks.mk check-ir-shift-partition``) had read
0.94% on VDD at 1.25 times an alternating shift on an earlier final database. It feeds the grid differently
from signoff, so the two figures are not comparable, and the lower one proves nothing.

.. image:: partition_ir_vdd.png

Worst VDD drop per pixel over the partition in p8 (blue low, red 15 mV; the picture now shows p11, below), drawn by
``python3 scripts/ir_map.py build/signoff/mirror_partition/ir/VDD.voltage.csv --supply 0.7``.

Second run
----------

After the ``[[allow]]`` entry, a second full run with ``--record`` (commit ``5bc244f``, same
database) ended in ``SIGNOFF FAIL`` with 25 checks passed; ir and clocks fail with the same figures,
the release goal is open, and the run wrote its 19 figures to ``runs/signoff.csv``.

.. image:: partition_final.png

The routed partition of run p8.

Third run, p11
--------------

Run p11 is the partition rebuilt from a clean checkout with the scripts of ``6aa8199`` (M5 straps at
2.7 um, each ``scan_out`` gated by ``scan_en``, branch drivers moved to their loads, a buffer for
each macro clock pin; ``runs/partition_route.rst``). ``signoff run signoff/mirror_partition.toml
--record -j 5`` on its final database and GDS (configuration of ``1cd2ef0``) took 18 minutes beside
the top's flow and ended in ``SIGNOFF FAIL`` with 23 checks passed::

    FAIL   slack        48 of 54 items passed, 372 s
            fail hold/func/SS: -0.021055 ns (at least 0), scan_in[33] to u_ingress.p2_data[418]$_DFF_P_/SI; 2 of 21811 endpoints miss
            fail hold/func/TT: -0.005296 ns (at least 0), scan_in[33] to u_ingress.p2_data[418]$_DFF_P_/SI; 1 of 21811 endpoints miss
            (the same in shift and capture)
    FAIL   clocks       14 of 18 items passed, 1067 s
            fail port_skew/func/SS/clk: 0.053738 ns (at most 0.05), tap_data_q[435]$_DFF_P_/CLK at 0.2808, mean 0.227; 10 of 957 port registers over
            fail pending/slew/func/TT: nothing fails under the pending row mirror_partition:clocks:slew/func/TT: remove the row
            (and the rows of shift and capture)
    FAIL   electrical   16 of 19 items passed, 370 s
            fail slew/func/SS: 4 pins over; worst _78290_/A 0.3207 ns (at most 0.32), _78402_/A 0.3207 ns (at most 0.32)
            (the same in shift and capture)
    OPEN   ir           0 of 2 items passed, 859 s
            fail drop/VDD: 0.94214 % (at most 0.8), 6.59 mV at u_session.u_slot0.u_sampler_ram.u_macro (70.7, 30.816)
            fail drop/VSS: 0.91343 % (at most 0.8), 6.39 mV at u_session.u_slot1.u_descriptor_ram.u_macro (159.391, 51.6)
    OPEN   goals        1 of 2 items passed, 0 s

The clock slew at TT passes (27.5 ps at the worst register clock pin, 77.9 in p8), and the rows
that carried it were removed from ``signoff/pending``. The static drop fell from 2.14% to 0.94% on
VDD and from 1.76% to 0.91% on VSS with the denser M5 straps, still at the small macros' pins.
Setup is +86.7 ps at SS; every other check passes, DRC on 58 of 288 windows. The new misses:

=================  =========================  ==================================================
check              figure                     cause and fix
=================  =========================  ==================================================
slack (hold)       -21.1 ps at SS, -5.3 at    Two scan inputs. Their budget is referenced to an
                   TT, 2 endpoints            early leaf (199.5 ps in the flow) and the chain's
                                              first flop is on a late one (294.8 ps); the route
                                              stage read +0.5 ps on its estimate, extraction
                                              -30.1 in the flow. Fix: a delay cell on each by ECO
                                              on the routed database.
clocks             53.7 ps port skew at SS    Ten tap registers on the tree's longest branches.
                   (50), 10 of 957            TT reads 32.4 and FF 20.9 ps. Fix: port registers
                                              on leaves of their own, from the tree.
electrical         320.7 ps slew at SS        One BUFx2 from placement repair drives 23 inputs
                   (320), 4 pins              over 24 by 52 um; the flow repairs to Liberty's
                                              limit without margin. Fix: a slew margin.
ir                 0.94% VDD, 0.91% VSS       The small macros' M4 pins (map below). Fix: a
                   (0.8%)                     macro grid of their own, from the floorplan.
=================  =========================  ==================================================

The run wrote its figures to ``runs/signoff.csv`` with ``--record``.

.. image:: partition_ir_vdd.png

Worst VDD drop per pixel over p11 (blue low, red 6.59 mV), drawn by ``python3 scripts/ir_map.py
build/signoff/mirror_partition_r3/ir/VDD.voltage.csv --supply 0.7``. Only four nodes read more than
0.8%: the supply nodes of the two slots' sampler and descriptor macros (6.4 to 6.6 mV), each
reported at one node at the macro's centre, as the analysis reports each partition at the top. The worst standard cell reads 0.46% on VDD (a filler at 158.4, 57.0 um) and 0.58% on VSS
(a hold buffer at 43.6, 86.4 um), both under 0.8%.

p12 and p13
-----------

p12 and p13 rerun only the final stage on p11's routed database (``runs/partition_route.rst``): the
threshold swap for hold no longer touches the clock tree, and p13 gives the one net over the slew
limit an SLVT driver. ``signoff run signoff/mirror_partition.toml -D build=build/partition_p12``
(``-j 5``, 18 minutes) passed hold and the port-register skew and failed only on the pending rows
that they had left behind and on the recorded figures. ``signoff run signoff/mirror_partition.toml
-D build=build/partition_p13 --record -j 5`` (commit ``2817b47`` with this ``signoff/pending``, 21
minutes beside the top's detailed route) ended in ``SIGNOFF OPEN`` with 26 checks passed::

    OPEN  ir           0 of 2 items passed, 832 s
            fail drop/VDD: 0.94214 % (at most 0.8), 6.59 mV at u_session.u_slot0.u_sampler_ram.u_macro (70.7, 30.816)
            fail drop/VSS: 0.91343 % (at most 0.8), 6.39 mV at u_session.u_slot1.u_descriptor_ram.u_macro (159.391, 51.6)
    OPEN  goals        1 of 2 items passed, 0 s
            fail bench_release_loaded_cells_per_kcycle: 450 (at least 490)
    SIGNOFF OPEN mirror_partition (not signed off): 26 passed; open: ir, goals

Setup +77.8 ps and hold +2.7 ps in every mode, clock skew 29.0 ps and port-register skew 15.7 ps at
SS (p11: 78.5 and 53.7), clock slew 27.5 ps at TT, power 71.6 mW on the workload; DRC on 58 of
288 windows, LVS, equivalence, the RTL match, gate-level simulation, mutants and coverage pass. What
stands between p13 and ``SIGNOFF PASS`` is the static drop at the slots' four macros and the loaded
release rate. Its figures are in ``runs/signoff.csv``.

p15
---

p15 is a clean build with the release engine of ``a95653f`` and the floorplan of ``d2fac36``, whose
final stage and views were made again under the SDC of ``6847dfb`` (``runs/partition_route.rst``).
``signoff run signoff/mirror_partition.toml -D build=build/partition_p15 --record -j 5`` (17
minutes, beside the top's placement and a CI clone) ended in ``SIGNOFF FAIL`` with 27 checks
passed and one failing::

    FAIL  slack        51 of 54 items passed, 412 s
            fail hold/func/FF: -0.004151 ns (at least 0), scan_in[2] to lnk_data[90]$_DFF_P_/SI; 1 of 21827 endpoints miss, by 0.004151 ns in all
            fail hold/shift/FF: -0.004151 ns (at least 0), scan_in[2] to lnk_data[90]$_DFF_P_/SI; 1 of 21817 endpoints miss, by 0.004151 ns in all
            fail hold/capture/FF: -0.004151 ns (at least 0), scan_in[2] to lnk_data[90]$_DFF_P_/SI; 1 of 21828 endpoints miss, by 0.004151 ns in all
    PASS  ir           2 of 2 items passed, 895 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL mirror_partition (not signed off): 27 passed; failed: slack

The static drop with the small macros' own M5 straps is 3.87 mV on VDD and 4.59 mV on VSS (0.55%
and 0.66% against 0.8%; p13 0.942% and 0.913%), so the IR rows left ``signoff/pending``. The loaded
release rate reads 501, and the die is 27,443 um2 against the 28,000 now locked. DRC, LVS,
routing, equivalence, gate-level simulation, crossings, mutants and coverage pass.

The one hold miss is a scan input into its chain's first flop: ``scan_in[2]`` through its port
buffer (``input5917``, BUFx2 RVT) to ``lnk_data[90]/SI``. The route stage's hold repair left it at
+0.1 ps at FF against its 15 ps margin, the routed wires took 5.8 ps, and the final stage's threshold
swap found no LVT cell on it. The route stage now gives each endpoint still under the margin after
global route a delay cell ahead of its pin (``8decbf7``); p17 rebuilds the partition with it.

=====  =======================  ==========  ==========  =============  ==================
run    ir VDD / VSS             hold FF ps  setup ps    release rate   result
=====  =======================  ==========  ==========  =============  ==================
p13    0.942% / 0.913%          +2.7        +77.8       450            OPEN (ir, goals)
p15    0.55% / 0.66%            -4.2        +81.3       501            FAIL (slack)
=====  =======================  ==========  ==========  =============  ==================

p17: SIGNOFF PASS
-----------------

``signoff run signoff/mirror_partition.toml -D build=build/partition_p17 --record -j 6`` on p17
(``runs/partition_route.rst``; repository at ``e4cba0d``, with the hold rows removed from
``signoff/pending``, 16 minutes beside the top's detailed route) ends::

    SIGNOFF PASS mirror_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +79.2 ps and hold +7.3 ps in every mode, static IR 0.55% on VDD and 0.66% on VSS, power 71.4 mW on
the workload, the loaded release rate 501 and the die 27,443 um2. A first run on p17 (without the
rows removed) had failed only on the three pending hold rows, which nothing failed under. Its
figures are in ``runs/signoff.csv``; its reports are in ``build/signoff/mirror_partition``, which
the top's ``levels`` check reads.

=====  =======================  ==========  ==========  =============  ==================
run    ir VDD / VSS             hold ps     setup ps    release rate   result
=====  =======================  ==========  ==========  =============  ==================
p17    0.55% / 0.66%            +7.3        +79.2       501            PASS
=====  =======================  ==========  ==========  =============  ==================

p19: the tracker's mend
-----------------------

``signoff run signoff/mirror_partition.toml -j 10`` on p19 (``runs/partition_route.rst``,
repository at ``1c5ca5a`` and its successors up to the run, 23 minutes beside the partition's own
checks) ends::

    FAIL  record       18 of 21 items passed, 0 s
            fail cell_area_um2: 8431.4, recorded as 8113.1 (within 162)
            fail synth_cells: 51667, recorded as 48801 (within 976)
            fail wire_length_um: 3.5815e+05, recorded as 3.3574e+05 (within 6.71e+03)
    SIGNOFF FAIL mirror_partition (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passes: setup +70.9 ps at SS in func, hold +6.8 ps at FF in every mode, static
IR 0.530% on VDD and 0.747% on VSS (the worst at hold buffers near x 213 um, against p17's 0.66%),
power 71.8 mW on the workload, the die 27,443 um2, the release rates 500 and 501, and drc, lvs,
clocks and the sdc items. The record check holds the main figures within 2% of
``runs/signoff.csv``, which p17's run wrote; the tracker's two order queues add 3,000 cells
(6%), 318 um2 of cells and 7% of wire, so the figures are recorded again with ``--record`` on the
same database, as the command's help asks after a change that moves them. That run
(``signoff run signoff/mirror_partition.toml --record -j 12``, 20 minutes) ends::

    SIGNOFF PASS mirror_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote p19's figures into ``runs/signoff.csv``.

=====  =======================  ==========  ==========  =============  ==================
run    ir VDD / VSS             hold ps     setup ps    release rate   result
=====  =======================  ==========  ==========  =============  ==================
p19    0.530% / 0.747%          +6.8        +70.9       501            PASS (recorded)
=====  =======================  ==========  ==========  =============  ==================
