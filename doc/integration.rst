Integration notes
=================

The mirror is delivered as one hard macro, ``mirror_top``, that holds eight placed and routed copies of
``mirror_partition``. This note says what chip integration must provide and what it can rely on. Port
behaviour is specified in ``interface.rst``.

Views
-----

``make views`` writes the hand-off views of both levels under ``build/views/``:

=========================  =========================================================
view                       contents
=========================  =========================================================
GDS                        ``mirror_partition.gds``, ``mirror_top.gds``
LEF                        abstracts of both levels, with the partitions' reserved M6 bands open
Liberty                    timing models at SS, TT and FF, each written in its own session
netlist                    scan-inserted Verilog of both levels, with the chain definitions
SPEF                       extracted parasitics at each corner
SDC                        constraints for the modes ``func``, ``shift`` and ``capture``
=========================  =========================================================

Placement and routing
---------------------

The die is about 882 x 332 um. Tap and verdict pins of pipes 0 to 3 are on the north edge, each
group directly above its partition, and those of pipes 4 to 7 on the south edge. The write ports and
credit returns are on the east edge, the register port, resets and scan pins on the west edge, and the
clock pins at the middle of the north edge, between the first and second column of partitions. Each
pipe must be placed next to its partition's edge, because the tap and verdict budget of 450 ps leaves
little for chip-level wire.

The mirror routes up to M7. Over each partition three horizontal M6 bands of about 11.5 um are free
of partition wires and straps, so the chip's egress buses can cross the mirror rows in M6 there.

Power
-----

The mirror's supply enters from bumps at a 50 um pitch on M9 and runs through its own M8 and M9 mesh.
The static IR drop inside the mirror is at most 2.0% in the top and 1.0% in a partition at 1.25 times
the sustained workload's power, which leaves the chip's own share of the 3% budget to the bumps.

Clocks and test
---------------

``clk`` and ``reg_clk`` are asynchronous. In the test modes ``test_mode`` is 1 and static, and the scan
clocks replace both. ``scan_clk0`` to ``scan_clk3`` run at 200 MHz with rising edges 1.25 ns apart, and
each drives two partitions. Every scan chain holds at most 300 flops and stays inside one partition or
the top, so the tester can shift each phase's chains on its own clock.

Buffer manager
--------------

The buffer manager must keep at least 2,048 shared-buffer cells for the mirror and must never have
more than 16 unused credits on a port, counted as credits sent minus writes seen. It must take back
the addresses it gave the mirror when the mirror's core reset is asserted. When it sees two last cells
for one analyzer queue in one cycle, it appends port 0's copy first.

Software
--------

After the core reset the partitions clear their session tables in 64 cycles. Software then writes the
descriptors of the sessions it uses, through the broadcast address 0x8000 where every pipe takes the
same sessions. A session is enabled by a non-zero sample period, so a frame can start using it in the
cycle after the write. The status counters of each partition show frames seen, copies sampled,
admitted, refused, cut, released and dropped, and cells sent.
