Egress mirror and sampler
=========================

The mirror takes copies of selected frames from the eight egress pipes of a 3.2 Tb/s cut-through
switch and writes them into the shared packet buffer for the analyzer queues. In cut-through a frame
is already leaving its port before the ingress MAC has checked its FCS, so a copy is cut from the
egress stream while it passes and held until the pipe's late verdict. A good copy is released, and a
bad one is dropped or released with its last cell marked bad, as its session says.

The block is built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). It has eight copies of
one hardened partition, ``mirror_partition``, one per egress pipe, and a top level, ``mirror_top``, that
merges the partitions' links into two 512-bit shared-buffer write ports and hosts the register port.
The ports, registers and protocols are specified in ``interface.rst``. This document explains how the
design meets them, and derives its sizes and margins.

Partition
---------

Each cycle the partition takes one 576-bit beat from its pipe: 512 data bits and 64 sideband bits
with start, end, byte count, a 16-bit frame tag and two session slots. A frame can belong to one
session in each of two tables, so it can give two copies, each with its own truncation, analyzer
queue, sample period and policy.

Beat pipeline
~~~~~~~~~~~~~

Every port is registered at the pin. We count stages from that register:

=====  ==================================================================================
stage  work
=====  ==================================================================================
P0     tap and verdict registered at the pins
P1     start beat: the two session numbers address both descriptor macros and both
       sampler read ports
P2     descriptors and sampler words arrive; 1-in-N decision per slot, with forwarding of the
       word written in the cycle before; admission (a reserved cell and a free tracker entry);
       sampler word written back
P3     the beat takes its reserved cell and reserves a successor when a copy continues; staging
       write of 512 bits, link-table write of the next pointer, reference count set
=====  ==================================================================================

The staging macros store the beat at the edge that ends P3, four edges after the port register, so a
beat is in the staging buffer one cycle inside the five allowed. The pipe may give a verdict six
cycles after a frame's end beat. The end beat updates its copies' tracker entries at the end of P3,
and the verdict is compared in the cycle after its own port register, so every entry has seen its
frame's end two cycles before the earliest verdict can match it.

Memories
~~~~~~~~

Nine macros serve each partition, 72 in the block. Each sits behind a wrapper in ``rtl/common``, and
simulation uses the project's own macro models in ``models/``, because the platform's models OR each
write into the old word and its 64x64 register-file model has a single port.

==========================  ==================  =====  ===========================================
function                    macro               count  use
==========================  ==================  =====  ===========================================
staging buffer              fakeram_256x128     4      one cell is one address in all four; S0
                                                       holds bits 127:0, S1 383:256, S2 255:128,
                                                       S3 511:384
cell link table             fakeram7_256x34     1      next cell in bits 7:0, other bits 0
session descriptors         fakeram7_64x28      2      one per slot, single port
sampler words               fakeregfile_64x64   2      one per slot, one read and one write port
==========================  ==================  =====  ===========================================

Writes from the tap have priority on every macro because the tap cannot be stalled. Register
accesses and chain walks use the cycles that the tap leaves. A macro's output does not hold across an
idle cycle or another access, so a value that is needed later is registered.

The staging buffer and link table are written once for each kept beat, in the same cycle. The next
pointer is known then because the successor cell is reserved from the prefetch queue in that cycle.

Cells and reference counts
~~~~~~~~~~~~~~~~~~~~~~~~~~

A 256-bit free bitmap and two bits of reference count per cell are flops. The bitmap is searched a
group at a time into a small prefetch queue, so allocation takes a cell from the queue head and never
waits on a 256-bit search. The queue refills one cell per cycle, as fast as the tap can take them.

A cell that two copies cover is stored once with a count of two. Each sent or dropped reference
lowers the count. A released copy's send and a dropped copy's walk can meet on one cell in one
cycle, so a count can fall by two at once. The cell returns to the bitmap at zero.

Copy tracker
~~~~~~~~~~~~

The tracker has ``TRACKER_DEPTH`` entries. An entry is allocated at a copy's start beat, and only when
a cell is reserved for that beat, and every field is written then: tag, slot, queue, policy, head and
last cell, last-cell byte count, cut flag and state. The copy's end, its last byte count and its bad
mark always come from the entry. The link table cannot hold them because two copies of one frame with
different truncations share cells.

``TRACKER_DEPTH`` was set after the first synthesis. At 32 entries the partition synthesized to
54,866 instances and at 16 to 49,192, against an estimate of 25,000 and a ceiling of 50,000, so the
design uses 16, the accepted value nearest the estimate. Sixteen entries are ample because a copy
leaves the tracker at its verdict: with verdicts six cycles after the end beat, only the copies of
the current frame and of the last few frames wait in it.

The registered verdict is compared with the tag of every entry in one cycle. A match sends the copy
to the release queue (a good verdict, or a bad one under the mark policy) or to the drop queue (a bad
verdict under the drop policy). In the next cycle the matching entries join the tracker's order queue
for that destination, slot 0 first. Each of the two order queues moves up to two copies a cycle from
its head and frees their entries, so both copies of a verdict leave together and only copies that
still await a verdict occupy the tracker. The release queue holds 64 copies. A copy whose queue is
full keeps its entry and holds up only the copies behind it that are bound for the same queue.

Release engine and link
~~~~~~~~~~~~~~~~~~~~~~~

The release engine takes copies from the release queue in order and walks each chain from head to
last cell. In each cycle without a tap write, and with an output FIFO slot free, it reads the link
table and the four staging macros at one address. When the previous cycle read this walk's cell,
the next address comes straight from the link table's output, so a walk reads one cell per cycle.
After an interruption the walk restarts from the pointer that was registered after the last read.
The drop walk reads only the link table and shares its port under the same rule, except at a copy's
last cell: when that cell's address comes from a register (the head of a one-cell copy, or the pointer
saved after an interrupted walk), its next pointer is not needed, so the walk frees it without a read
and takes no port cycle, beside a tap write or a release read. Dropped copies wait in a drop queue of
eight copies. Both queues take up to two copies a cycle from the tracker. The release walk has the link
table first, unless six or more copies wait to be dropped, so that dropped copies cannot hold tracker
entries for long while the link is busy.

Released cells wait in an output FIFO of six cells. Each is announced to the top, which answers with
a credit, and is sent as two 256-bit beats. A FIFO slot is held for eleven cycles from its read to its
second beat (the loop table in ``interface.rst``). At one cell per two cycles, six slots keep the link
busy, so a partition alone sends 500 cells per 1,000 cycles, above the 490 required.

Under load the link table's one port, not the FIFO, sets the release rate. With a third of the tap
beats kept as one-cell copies and three of four of them dropped, tap writes take a third of the
cycles and a release at one cell per two cycles takes half. If the drop walk read every dropped cell
it would take another quarter, 13/12 of the port in all: the bench's long copy under that load was
released at 450 cells per 1,000 cycles with six, seven or eight FIFO cells alike. A dropped copy of
*n* cells takes *n* - 1 port cycles, so one-cell drops take none, and the port carries a third for
writes and a half for the release (501 cells per 1,000 cycles in that run). In the long run every
stored cell leaves by a release or a drop, so walks need no more of the port than writes do.

Session lookup and sampler
~~~~~~~~~~~~~~~~~~~~~~~~~~

``mirror_session`` owns both descriptor macros and both sampler macros. A start beat reads them in P1 and
decides in P2. Start beats of one session can follow each other in consecutive cycles, while the word
of the first is still being written back, so the word written in the previous cycle is forwarded into
the decision. A register write to a sampler word joins the same forwarding. It is applied in a cycle
without a tap update on that table, or merged into an update of the same session. After a core reset
the unit clears all four tables in 64 cycles.

Protocol models
---------------

Two Murphi models, run by ``make model`` outside CI, check the two protocols at the smallest sizes at
which requests collide. ``murphi/link_merge.m`` holds two links, both write ports, one or two queues
and four or five shared-buffer addresses, and checks the order of every copy's chain, that each
address serves one live cell, the credit counts, one grant per link in two cycles and the absence of
a stuck state. ``murphi/cell_pipeline.m`` runs the partition's cell pipeline cycle by cycle at three
and four cells and two tracker entries, with the free bitmap, prefetch queue, reference counts, link
table, release and drop queues and the output FIFO, and checks that no cell is freed while it is
referenced or leaked, that a walk follows only its own chain and sends its cells in order, and that
the pipeline drains.

=====================  ================================================  ========  =====  ==============
run                    configuration                                     states    time   result
=====================  ================================================  ========  =====  ==============
link_merge             2 links, 1 queue, copies of 1 to 3 cells,         675,868   31 s   pass
                       5 addresses, 2 credits a port
link_merge_queues      2 queues, copies of 1 or 2 cells, 4 addresses     588,220   23 s   pass
link_merge_addresses   4 addresses                                       about     3 s    deadlock, as
                                                                         100,000          required
link_merge_credits     1 credit a port                                   about     0 s    deadlock, as
                                                                         10,000           required
cell_pipeline          3 cells, with the drain check                     26,928    18 s   pass
cell_pipeline_four     4 cells, without the drain check                  396,124   98 s   pass
=====================  ================================================  ========  =====  ==============

The link model fixed two rules of the interface. With N links and copies of at most C cells the
mirror needs N(C - 1) + 1 addresses, not N x C: at four addresses two links each write a first cell
and reserve a successor, and both next cells then need an address that nobody can free. That gives
2,041 for the block, so the required 2,048 holds. The ports' credit limits must also add up to at
least N + 1, because a held turn can otherwise wait for an address while both ports sit at their
limit. With the turn held, no link is passed more than N - 1 times. Without the rule of one grant per
link in two cycles a link is granted while its previous beats are still in flight.

The pipeline model found no fault in the plan. Each of its rules was taken out once to show that it is
needed, and each counterexample is a testbench case: without the pointer register a walk that stalls
one cycle for FIFO room reads a link-table output that no longer holds, so the register serves after
any stall and not only after a tap write; without the decrement by two, mark and drop copies of one
frame with a bad verdict leave a cell held forever; admission without a reserved cell leaves a copy
with no head; and a field not written at allocation is read at the verdict. Writing the model also
fixed these rules: a verdict matches only entries that still await one; copies enter the release
queue in verdict order and a waiting copy is never passed; the tap has first claim on the link table;
a freed cell is in the bitmap at the end of its cycle and in the prefetch queue one cycle later; a
cut ends every copy that would continue and no later beat of that frame is stored. The rule that
frees a dropped copy's last cell without a read (added for the loaded release rate) is in the model
too: with it the walk is still checked to stay on its chain and end at its last cell, and a model
that frees any walk's first cell without a read fails on 'drop walk ended early'.

The models leave out the sampler, descriptors, byte counts, data, reset and the register port. When
both walks want the link table, the pipeline model alternates them and leaves out the release
engine's priority rule. Delays are shortened to the least that keeps every overlap, the top may take
a cell every cycle, and the link model checks for stuck states rather than proving that every cell
is written, because the liveness run did not finish in 31 minutes.

Top
---

The top holds the eight partitions, one link slice for each, the merge scheduler, the address pool,
the two write ports and the register port.

A link slice has two register stages each way between its partition's pins and the scheduler, and the
256-bit register that holds a cell's first half. It runs on its partition's clock in every mode. All
links have the same stages, so a cell is written exactly nine cycles after its grant and every copy's
cells stay in order without a receive buffer.

The merge scheduler keeps a queue of announced cells for each link, as deep as the partition's FIFO.
Each cycle it grants up to two cells, one for each write port with an unused credit, in round-robin
order, and a link at most once in two cycles. Each credit from the buffer manager gives one free
shared-buffer address. A copy's first cell takes its own address and, unless it is also the last, its
successor's, and each later cell reserves its successor's, so every write carries its next pointer and
the last cell can append the whole copy to its queue. Copies therefore interleave freely on both ports
and no queue is held by one link. When the turn reaches a link that lacks only addresses, the turn
stays there until it is served, so a first cell that needs two addresses is not starved by one-cell
copies when credits arrive one at a time.

The register port runs on ``reg_clk``. Its request is a level that crosses into ``clk`` through a
synchronizer while the address and data stay still, and its completion crosses back the same way.
The ``clk`` side performs the access on the partitions' configuration bus, to one partition or to all.

Clocks, modes and resets
------------------------

=========  ============================  ==============  ======================================
mode       clocks                        ``test_mode``   ``scan_en``
=========  ============================  ==============  ======================================
func       ``clk`` 1.0 ns, ``reg_clk``   0               0
           10 ns, asynchronous
shift      ``scan_clk0..3`` 5.0 ns,      1               1
           edges at 0, 1.25, 2.5, 3.75
capture    as shift                      1               0
=========  ============================  ==============  ======================================

In the test modes, clock muxes at the top drive each partition from one scan phase: partitions 0 and
6 from phase 0, 1 and 7 from phase 1, 2 and 4 from phase 2, 3 and 5 from phase 3. The two partitions
of a phase sit in different rows and columns. The merge scheduler, write ports and register port use
phase 0. Staggering the phases spreads the shift current of about 80,000 flops over four edges per
period.

``rst_n`` and ``reg_rst_n`` are asserted asynchronously and released through a synchronizer on each clock
root. ASAP7 scan flops have no asynchronous reset, so all logic resets synchronously from its
synchronizer's output. Each partition has its own synchronizer, and so does each link slice.

Floorplan
---------

Partition
~~~~~~~~~

The partition is a rectangle of about 2:1 with its tap edge north in its own frame and its spine
edge south. The core is sized for cells and macros to fill 52% of it on the netlist frozen for
layout, and later changes use the 2% that the outline keeps for late fixes. The macros take about
6,640 um2 (four 16.72 x 84 um staging macros, a 8.93 x 42 um link table, two 14.63 x 6 um descriptor
macros and two 8.36 x 28 um sampler macros), and synthesis gives the cell area, which together set
the core. The plan expected about 208 x 104 um. With p17's 13,879 um2 of cells and macros the core
is 230.958 x 115.560 um and the die 233.118 x 117.720 um, because the partition has twice the
estimated cells. The copy tracker's two order queues take the netlist to 14,201 um2, 53.2% of that
core.

The four staging macros form two mirrored pairs, each with its pin edge facing a data lane: S0 (MY)
and S1 (R0) around lane A, S2 (MY) and S3 (R0) around lane B. Lane A carries tap bits 127:0 and
383:256 in and link bits 127:0 out, lane B tap bits 255:128 and 511:384 and link bits 255:128. The tap
pins of a slice sit straight above its lane and its link pins straight below it, so the two-beat link
mux stays inside the lane. Control (session lookup, sampler, tracker, allocator, release) sits between
the pairs, with the five small macros pin side inward and the tracker near the verdict pins.

The partition routes M1 to M6. One third of its M6 tracks, three horizontal bands of about 11.5 um
over the macro rows, carry no partition wire or strap and stay open in its abstract for the chip's
egress buses. Three bands rather than one keep every macro within reach of an M6 strap: one band of
35 um would leave the staging macros' centre about 1% of drop from the nearest strap, the whole
partition share.

Top
~~~

Two rows of four partitions, the upper row R0 with its tap edge on the die's north edge and the lower
row MX with its tap edge south, face a spine between them. The channels between partitions are 10 um,
within the 12 um limit. The spine is sized from the wires that cross it between columns 2 and 3: six
links of 274 wires, configuration and scan, about 1,900. On M4 and M6, the spine's horizontal layers
above the cell rows, 120 um gives about 4,400 tracks, so the crossing uses under half. The die is
therefore about 4 x 208 + 3 x 10 + 20 = 882 um wide and 2 x 104 + 120 + 4 = 332 um tall on the
planned partition, and 983.7 x 359.4 um on the partition as placed (run t2).

The merge scheduler and write-port registers sit at the spine's east end next to the write ports, and
the register port and test pins at its west end. The clock pins enter at the middle of the north edge,
in the channel between columns 1 and 2. Port budgets count from the mean clock arrival at the top's
registers, so the write-port registers must be clocked within about 300 ps of that mean, and the
partitions' registers are balanced to it.

Clock distribution
~~~~~~~~~~~~~~~~~~

The spine holds the registers of nine clock roots side by side. Besides the core's, each link
slice runs on its partition's clock, and its pipeline stretches from the partition to the merge
end: partition 0's 881 slice registers lie anywhere between x = 34 and 790 um. A tree built from
each mux would have to span the spine nine times over.

We therefore lay the functional clock out as one trunk. From the ``clk`` pin it runs down the
channel to the die's centre, and from there as a binary tree of equal branches along the spine's
centre line (240, 120 and 60 um) to eight taps 120 um apart, with a buffer every 60 um, so every
tap sees the same wire and the same twelve buffers. At each tap, every root with registers in that
stretch of spine has its own copy of its AO22 clock mux, with the functional input on the tap and
the test input on the root's scan clock. A copy computes ``test_mode ? scan_clkN : clk`` like the
mux it copies and drives only the registers of its stretch. The partitions' own muxes keep only
the partitions' clock pins and take the nearest tap.

The tree builder then works only below the copies, with a slew target of 50 ps at SS and a buffer
at least every 50 um. Last, every copy and partition mux gets a string of buffers at its output
until its registers arrive with the latest root, where a partition's registers count at its pin
plus the clock-tree path of its view. In the test modes the roots of each scan clock are balanced
the same way, with the strings ahead of the muxes' test inputs so that the functional balance
stays.

The top routes to M7 and uses only M7 over the partitions. The supply comes from bumps at a 50 um pitch
on M9, through an M8 and M9 mesh and M7 straps, down to the partitions' M6 straps.

Budgets
-------

=====================================  =======================================================
item                                   figure
=====================================  =======================================================
instances                              planned: partition about 25,000 (ceiling 50,000), top
                                       about 16,000 (ceiling 32,000); synthesized: partition
                                       49,192, top 36,354
static IR drop at the workload's       partition 0.8%, top 1.6%, so 1.0% and 2.0% at 1.25 times
power                                  that power: 3% in all
Vt mix                                 SLVT at most 32% of cells, LVT free
scan                                   chains of at most 280 flops (the limit is 300), 40 per
                                       partition and 40 for the top
timing                                 SS with 5% OCV for setup, FF for hold, uncertainty 30 ps
                                       setup and 10 ps hold in every mode
throughput                             top 1,960 cells or more per 1,000 cycles under the
                                       sustained workload; a partition alone 490 or more
=====================================  =======================================================

The partition's boundary budgets follow from the top's. A tap or verdict bit reaches the top's port
450 ps after the clock and crosses at most a few micrometres of top wiring to the partition pin
below it, so the partition allows 550 ps. The link and configuration pins face the top's spine
registers, a few tens of micrometres away, and get 400 ps each way. Every partition port is
registered at the pin, so 400 ps leaves about 550 ps for the wire and the top's register.

A top write-port budget of 550 ps at 1.0 GHz leaves 450 ps, less 30 ps of uncertainty, for the
write-port register's clock-to-output and the path to the east edge, so those registers sit next to
the port pins.
