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

Worst VDD drop per pixel over the partition (blue low, red 15 mV), drawn by
``python3 scripts/ir_map.py build/signoff/mirror_partition/ir/VDD.voltage.csv --supply 0.7``.

Second run
----------

After the ``[[allow]]`` entry, a second full run with ``--record`` (commit ``5bc244f``, same
database) ended in ``SIGNOFF FAIL`` with 25 checks passed; ir and clocks fail with the same figures,
the release goal is open, and the run wrote its 19 figures to ``runs/signoff.csv``.

.. image:: partition_final.png

The routed partition of run p8.
