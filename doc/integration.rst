Integration notes
=================

The mirror takes copies of selected frames from the eight egress pipes of the switch, holds each copy
until its pipe's late FCS verdict, and writes the released cells into the shared packet buffer. It is
delivered as one hard macro, ``mirror_top``, built in ASAP7 for 1.0 GHz at SS. The macro holds eight
placed and routed copies of ``mirror_partition``, one per pipe, in two rows around a spine whose merge
logic drives the two 512-bit shared-buffer write ports and hosts the register port.

Port behaviour and registers are specified in ``interface.rst``. The partition is signed off (run
p19), with timing that is an estimate on typical-only memory models (Port budgets). The top is not
yet, and ``README.md`` lists what is still open. Sizes marked t16 are those of every top build
since, t19 included.
They follow the partition's size, which the top's floorplan reads from its abstract.

Clocks
------

=============  =======  ===================  ===============  ===============================================
clock          period   rising, falling      modes            drives
=============  =======  ===================  ===============  ===============================================
``clk``        1.0 ns   0, 0.5 ns            func             every partition and link slice, the merge logic
                                                              and the register port's ``clk`` side
``reg_clk``    10 ns    0, 5 ns              func             the register port's ``reg_clk`` side
``scan_clk0``  5.0 ns   0, 2.5 ns            shift, capture   partitions 0 and 6, the merge logic, the write
                                                              ports and the register port
``scan_clk1``  5.0 ns   1.25, 3.75 ns        shift, capture   partitions 1 and 7
``scan_clk2``  5.0 ns   2.5, 5.0 ns          shift, capture   partitions 2 and 4
``scan_clk3``  5.0 ns   3.75, 6.25 ns        shift, capture   partitions 3 and 5
=============  =======  ===================  ===============  ===============================================

``clk`` and ``reg_clk`` are asynchronous. The register port crosses between them through two-flop
synchronizers, and the SDC bounds each crossing at one ``clk`` period with no hold check. A clock
mux at the top (``mirror_clock_mux``, one AO22 cell) selects the scan clock for each root when
``test_mode`` is 1. Each partition's link slice in the spine always runs on its partition's clock.
The four scan clocks come from one tester at one period, a quarter period apart, and the two
partitions of a phase sit in different rows and columns, so the shift current is spread over four
edges a period.

The scan ports ``scan_in[40p+39:40p]`` and ``scan_out[40p+39:40p]`` carry partition p's 40 chains
(265 or 266 flops each in p19). Bits 359 to 320 are the top's own 40 chains. Each stays within one
clock root, and stitching decides which bits each root takes, so the chain-definition file is the
reference. In t19, as in t16, they are:

=============  =============  ===============================================  ======  =======
scan bits      clock          registers                                        chains  longest
=============  =============  ===============================================  ======  =======
320 to 339     ``scan_clk0``  merge logic, write ports, the register port's    20      285
                              ``clk`` side, link slices 0 and 6
340 to 346     ``scan_clk1``  link slices 1 and 7                              7       252
347 to 352     ``scan_clk2``  link slices 2 and 4                              6       294
353 to 358     ``scan_clk3``  link slices 3 and 5                              6       294
359            ``scan_clk0``  the register port's ``reg_clk`` side             1       94
=============  =============  ===============================================  ======  =======

The specification aims at 280 flops a chain. The top's flop counts per clock force 32 of its 40
chains past that, all within the limit of 300.

Modes
-----

=========  ===============  =============  ========================  ===========================
mode       ``test_mode``    ``scan_en``    clocks                    ``scan_in``
=========  ===============  =============  ========================  ===========================
func       0                0              ``clk``, ``reg_clk``      held at 0 by the chip
shift      1                1              ``scan_clk0`` to ``3``    tester
capture    1                0              ``scan_clk0`` to ``3``    tester
=========  ===============  =============  ========================  ===========================

``test_mode`` is static and may change only while ``rst_n`` and ``reg_rst_n`` are both asserted. The
chip must hold every ``scan_in`` bit at 0 while ``test_mode`` is 0, because the top's SDC takes those
inputs as constants in functional mode and leaves them untimed. ``scan_out`` is each chain's last flop gated
by ``scan_en``, so it reads 0 whenever ``scan_en`` is 0. No memory is enabled while ``scan_en`` is 1,
so shifting never writes a macro.

Resets
------

=============  ==============  ===================================================  ===================
reset          clock           synchronizers (two flops each)                       minimum assertion
=============  ==============  ===================================================  ===================
``rst_n``      ``clk``         one in every partition, every link slice and the     8 cycles of ``clk``
                               merge logic, 17 in all
``reg_rst_n``  ``reg_clk``     one at the register port                             4 cycles of
                                                                                    ``reg_clk``
=============  ==============  ===================================================  ===================

Both resets may be asserted at any time, but every register resets synchronously from its
synchronizer's output, because ASAP7 scan flops have no asynchronous reset. ``clk`` must therefore
run while ``rst_n`` is asserted, and ``reg_clk`` while ``reg_rst_n`` is. A reset takes effect two to
three cycles after it reaches the pin, and no port accepts a transfer while the logic behind it is in
reset.

After ``rst_n`` rises, each partition clears its session tables in 64 cycles and then sets ``STATE``
bit 0. A frame whose start beat arrives within 64 cycles after the rise is not mirrored, and every
frame from the 80th cycle on is. Software then writes the descriptors of its sessions, through the broadcast
address 0x8000 when every pipe takes the same ones.

The lengths above hold in functional mode. In the test modes ``test_mode`` bypasses the
synchronizers and the logic runs on the 5 ns scan clocks, so 8 ns of ``rst_n`` would not flush the
write port's field pipeline in capture. A tester pattern must hold ``rst_n`` for the test modes'
minimum, which the interface's reset table gives.

Buffer manager
--------------

The shared buffer's manager returns free cell addresses as credits (``creditK_valid`` with
``creditK_addr``) and receives one write per cell on ``sbufK``. The top pools the addresses of both
ports. The manager must keep these rules:

* It gives each port 16 credits after reset and one more for each write on that port, in the cycle
  after it sees the write. Credits sent on a port minus writes seen on it must never exceed 16, so the
  top holds at most 32 unused addresses. Full rate needs the whole 16 on each port.
* It keeps sending credits while it is below its limit and has free addresses. The two ports'
  limits must add up to at least nine (one more than the links), or the merge scheduler can wait for
  an address that no credit will bring.
* It keeps at least 2,048 shared-buffer cells for the mirror, counting those held in the top, those
  written and those not yet returned by the analyzers. Each of the eight links builds at most one copy
  at a time, and an open copy can hold 255 addresses, so the least pool that never hangs is
  8 x 255 + 1 = 2,041 cells.
* A copy's cells arrive in order, possibly split over both ports and interleaved with other copies.
  On the copy's last cell (``sbufK_last``) it appends the whole copy, from ``sbufK_head``, to the chain
  of queue ``sbufK_queue``. When both ports write a last cell for one queue in the same cycle, port 0's
  copy is appended first.
* The mirror ignores credits while its logic is in reset, which begins two to three cycles after
  ``rst_n`` falls and ends two to three cycles after it rises. Writes may still appear in the first
  three cycles. The manager therefore sends no credit from the cycle after ``rst_n`` falls to the
  third cycle after it rises. It must take back every address it had given the mirror, at its own
  reset or by its own accounting, and then starts again at 16 credits a port.

Port budgets
------------

Every budget counts from the mean clock arrival at the registers of the level being timed, not from
its clock pin. Minimum delays are 0 throughout. Every input is driven by a ``BUFx4_ASAP7_75t_L`` and
every output drives 4 fF. Setup uses 30 ps of uncertainty and hold 10 ps, with a 5% derate on cells
and wires.

Every memory's Liberty view is the platform's typical one (TT, 0.7 V, 25 C) and serves SS and FF
alike. The only stand-in for the missing corners is a 10% cell-delay derate on the memories, twice
that of the other cells, in the partition's SDC and in the flat timing of both levels. The
partition's timing at SS and FF, its views at those corners and every top figure that includes them
are therefore estimates.

``mirror_top``, from ``constraints/mirror_top.sdc`` and ``signoff/mirror_top.limits.toml``:

.. list-table::
   :header-rows: 1
   :widths: 34 8 26 32

   * - ports
     - dir
     - func
     - shift and capture
   * - ``tapP_*``, ``verdictP_*``
     - in
     - 450 ps on ``clk``
     - 2,000 ps on partition P's scan clock
   * - ``creditK_*``
     - in
     - 500 ps on ``clk``
     - 2,000 ps on ``scan_clk0``
   * - ``sbufK_*``
     - out
     - 550 ps on ``clk``
     - 2,000 ps on ``scan_clk0``
   * - ``csr_req``, ``csr_write``, ``csr_addr``, ``csr_wdata``
     - in
     - 4,000 ps (40%) on ``reg_clk``
     - 2,000 ps on ``scan_clk0``
   * - ``csr_ack``, ``csr_rdata``
     - out
     - 4,000 ps (40%) on ``reg_clk``
     - 2,000 ps on ``scan_clk0``
   * - ``scan_in[319:0]``, ``scan_out[319:0]``
     - in, out
     - inputs constant 0, outputs 50 ps
     - 2,000 ps on the partition's scan clock
   * - ``scan_in[359:320]``, ``scan_out[359:320]``
     - in, out
     - inputs constant 0, outputs 50 ps
     - 2,000 ps on the clock of the chain's registers
   * - ``rst_n``, ``reg_rst_n``
     - in
     - 0 ps, so one period to each synchronizer's first stage, no hold check
     - at most 2,500 ps to every endpoint, no hold check
   * - ``test_mode``, ``scan_en``
     - in
     - constant
     - constant

``mirror_partition``, from ``constraints/mirror_partition.sdc`` and ``signoff/mirror_partition.toml``.
Its ``clk`` has a period of 1.0 ns in functional mode and 5.0 ns in the test modes, and its budgets
are the same in every mode unless a row says otherwise:

.. list-table::
   :header-rows: 1
   :widths: 50 8 42

   * - ports
     - dir
     - budget
   * - ``tap_valid``, ``tap_data``, ``tap_sideband``, ``verdict_valid``, ``verdict_tag``,
       ``verdict_good``
     - in
     - 550 ps
   * - ``lnk_credit``, ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 400 ps
   * - ``lnk_req``, ``lnk_req_queue``, ``lnk_req_first``, ``lnk_req_last``, ``lnk_valid``,
       ``lnk_data``, ``lnk_bytes``, ``lnk_bad``, ``cfg_done``, ``cfg_rdata``
     - out
     - 400 ps
   * - ``scan_in``, ``scan_out``
     - in, out
     - 400 ps in func, 2,000 ps in shift and capture
   * - ``rst_n``
     - in
     - 400 ps, with no hold check in func
   * - ``test_mode``, ``scan_en``
     - in
     - constant in each mode

The partition's tap and verdict budget of 550 ps is the top's 450 ps plus an allowance for the few
micrometres of top wiring between each top pin and the partition pin below it. Each pipe must be
placed against its partition's edge, because 450 ps leaves little for chip-level wire.

Floorplan and pins
------------------

The die is 983.232 x 365.310 um in t16, and each partition 233.118 x 117.720 um. The specification
derives 882 x 332 um from the planned 208 x 104 um partition, which grew to hold twice its
estimated cells. Partitions 0 to 3 form the upper row with their tap edge north (R0), 4 to 7 the lower
row with their tap edge south (MX). The channels between them are 10.1 um and the spine 119.6 um.

=========  ======  =====  ===========  =====================  ===============
partition  column  row    orientation  origin (um, t16)       scan clock
=========  ======  =====  ===========  =====================  ===============
0          0       upper  R0           10.368, 242.460        ``scan_clk0``
1          1       upper  R0           253.584, 242.460       ``scan_clk1``
2          2       upper  R0           496.800, 242.460       ``scan_clk2``
3          3       upper  R0           740.016, 242.460       ``scan_clk3``
4          0       lower  MX           10.368, 5.130          ``scan_clk2``
5          1       lower  MX           253.584, 5.130         ``scan_clk3``
6          2       lower  MX           496.800, 5.130         ``scan_clk0``
7          3       lower  MX           740.016, 5.130         ``scan_clk1``
=========  ======  =====  ===========  =====================  ===============

The tap and verdict pins of pipes 0 to 3 are on the north edge and those of pipes 4 to 7 on the south
edge, on M5, each straight over the partition pin that it feeds. The six clock pins are on M5 at the
middle of the north edge, 1.008 um apart in the channel between columns 1 and 2 (around x = 491.8 um).
The east edge carries ``credit0``, ``sbuf0``, ``sbuf1`` and ``credit1``, spread over the spine's
height. The west edge carries, from north to south, the upper partitions' scan bits 0 to 159, the
register port, the resets and test controls, and scan bits 160 to 359. Side pins alternate between
M4 and M6 and are 0.4 um deep.

Abstract and routing layers
---------------------------

The partition routes M2 to M6 and has its pins on M5. Its abstract blocks M1 to M5 over the whole
partition and M6 outside three horizontal bands, which hold no partition wire or strap. The bands
take a third of the partition's height and are centred at one sixth, one half and five sixths of the
staging macros' 84 um. Each is 204 M6 tracks of 0.064 um, 13.056 um wide. The specification gives
about 11.5 um, on the planned partition height of 104 um.

=====  ===========================  ========================  ========================
band   partition frame, y (um)      upper row, die y (t16)    lower row, die y (t16)
=====  ===========================  ========================  ========================
1      24.371 to 37.427             266.831 to 279.887        85.423 to 98.479
2      52.368 to 65.424             294.828 to 307.884        57.426 to 70.482
3      80.365 to 93.421             322.825 to 335.881        29.429 to 42.485
=====  ===========================  ========================  ========================

The bands are for the chip's egress buses, which cross the mirror rows east to west in M6. The top
blocks them as well, so over the partitions nothing of the mirror runs in them. Note that they are
open only over the partitions. In the channels between partitions and in the margins at the east and
west edges, the top's own M6 straps (0.288 um every 5.4 um) run at the same heights in t16, so a bus
that crosses a whole row meets them there.

The top routes signals on M2 to M7 and clocks on M5 to M7. Over the partitions it uses only M7. Its
grid has M1 and M2 rails, straps on M5, M6 and M7, and a mesh on M8 and M9 over the whole die.

Power grid and bumps
--------------------

=========  ==========  ========  ==========  ==================================================
layer      direction   width     pitch       use
=========  ==========  ========  ==========  ==================================================
M9         vertical    1.6 um    7.143 um    mesh, VDD and VSS alternating from 2.771 um off
                                             the west edge, where the bumps land
M8         horizontal  1.6 um    7.143 um    mesh, alternating from 2.771 um off the south edge
M7         vertical    0.544 um  10.8 um     straps, with vias to every partition M6 strap
                                             that they cross
=========  ==========  ========  ==========  ==================================================

The mesh pitch is the bump pitch over seven. The chip must provide a bump of each net every 50 um in
both directions, VDD at (25 + 50i, 25 + 50j) um and VSS at (50 + 50i, 50 + 50j) um from the die's
south-west corner, each a 16 um pad over the M9 straps of its net. t16's die takes 140 VDD and 133
VSS bumps.

The static IR drop within the mirror is budgeted at 3% on each net at 1.25 times the sustained
workload's power, 1.0% in a partition and 2.0% in the top (0.8% and 1.6% at the workload's power in
sign-off). The top's own analysis (``check-top-ir``) takes every bump as an ideal source at the
nominal 0.7 V, so the chip must deliver that supply at the bumps, and any drop in the package and
bumps is outside this budget. For
the whole mirror, the analyses of run t15 used 767.6 mW in functional mode and 289.1 mW in shift,
both at 1.25 times the measured power. The partition reads 0.530% on VDD and 0.747% on VSS at the
workload's power (p19, whole sign-off run). The top's drop is still open (``runs/top_ir.rst``).

Hand-off views
--------------

``make handoff`` writes the views of each level, ``mirror_partition`` under
``build/handoff/partition/`` and ``mirror_top`` under ``build/handoff/top/``. For a level named
``<level>`` they are:

==================================  ========================================================
file                                contents
==================================  ========================================================
``<level>.gds``                     layout, the top's with the partitions' layout merged
``<level>.lef``                     abstract, with the partitions' M6 bands open
``<level>_ss.lib``                  timing model at SS, 0.63 V, 100 C, an estimate on
                                    typical-only memory models (Port budgets)
``<level>_tt.lib``                  timing model at TT, 0.70 V, 25 C
``<level>_ff.lib``                  timing model at FF, 0.77 V, 0 C, an estimate on
                                    typical-only memory models
``<level>.v``                       scan-inserted netlist
``<level>_ss.spef``, ``_tt``,       extracted parasitics for each corner
``_ff``
``<level>_func.sdc``, ``_shift``,   constraints for each mode
``_capture``
``<level>.chains``                  scan chain definitions of the netlist
==================================  ========================================================

Each Liberty model is written in a session of its own, because with several corners loaded every
model took the slow corner's clock-to-output. The partition's models carry its clock-tree path on
the clock pin (``min_clock_tree_path`` and ``max_clock_tree_path``). ASAP7 has one set of extraction
rules, so the three SPEF files of a level hold the same extraction.

The writer leaves the SDC's derates out of every arc, so the flow adds each level's on-chip
variation to its models' setup and hold tables: for every input it measures the setup and hold
slack at input delay 0 without and with the level's derates (5% on cells and wires, 10% on the
memories) and raises that pin's tables by the difference (``flow/model_ocv.tcl``). The
clock-to-output arcs are written without derates, and the level that reads a model derates them
as cell delays, as the top's SDC does.

Each clock-to-output arc of a model is its level's late path at that corner: the writer has one
table for an arc and fills it from the late analysis. On p17 at FF the path to ``lnk_data[214]``
is 177.3 ps late and 166.8 ps early, so hold read through the FF model is about 10 ps better than
the layout has. Give paths launched inside a partition that margin at the top, or time them flat
with the partition's netlist and SPEF.
