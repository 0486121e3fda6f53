Interface specification
=======================

The mirror cuts copies out of eight egress streams, holds each copy until the pipe's late FCS verdict,
and writes the released cells into the shared packet buffer. This document specifies what is seen at
the ports and registers of both levels, ``mirror_partition`` and ``mirror_top``, fully enough to build
a testbench from. All times are in cycles of ``clk`` unless another clock is named. A signal is sampled
at the rising edge of its clock, and "in cycle *t*" means the value presented before edge *t*.

Partition ports
---------------

Every port of ``mirror_partition`` is synchronous to ``clk`` and registered at the pin, so no path runs
combinationally through the partition.

==================  =====  =====  ==================================================
port                dir    width  function
==================  =====  =====  ==================================================
``clk``             in     1      core clock, 1.0 GHz in functional mode
``rst_n``           in     1      core reset, active low
``tap_valid``       in     1      a beat is present
``tap_data``        in     512    beat data, byte 0 in bits 7:0
``tap_sideband``    in     64     beat sideband (layout below)
``verdict_valid``   in     1      a verdict is present
``verdict_tag``     in     16     frame tag of the verdict
``verdict_good``    in     1      1 for a good FCS, 0 for a bad one
``lnk_req``         out    1      announces one cell held in the output FIFO
``lnk_req_queue``   out    5      analyzer queue of the announced cell's copy
``lnk_req_first``   out    1      the announced cell is its copy's first
``lnk_req_last``    out    1      the announced cell is its copy's last
``lnk_credit``      in     1      permission to send the oldest announced cell
``lnk_valid``       out    1      a cell beat is on ``lnk_data``
``lnk_data``        out    256    cell beat, bits 255:0 then 511:256
``lnk_bytes``       out    7      valid bytes of the cell, 1 to 64
``lnk_bad``         out    1      the cell is marked bad
``cfg_valid``       in     1      configuration access, one cycle
``cfg_write``       in     1      1 for a write
``cfg_addr``        in     10     word address
``cfg_wdata``       in     32     write data
``cfg_done``        out    1      access complete, one cycle
``cfg_rdata``       out    32     read data, valid with ``cfg_done``
``test_mode``       in     1      static, 1 in the test modes
``scan_en``         in     1      1 while scan chains shift
``scan_in``         in     40     scan chain inputs
``scan_out``        out    40     scan chain outputs, 0 while ``scan_en`` is 0
==================  =====  =====  ==================================================

Top ports
---------

==========================  ======  =====  ==============  =============================================
port                        dir     width  clock           function
==========================  ======  =====  ==============  =============================================
``clk``                     in      1      .               core clock
``reg_clk``                 in      1      .               register-port clock, 100 MHz, asynchronous
``scan_clk0`` .. ``3``      in      1      .               scan clocks, 200 MHz, edges 1.25 ns apart
``rst_n``                   in      1      async           core reset, active low
``reg_rst_n``               in      1      async           register-port reset, active low
``test_mode``               in      1      static          selects the scan clocks
``scan_en``                 in      1      scan            shift enable
``scan_in``, ``scan_out``   in/out  360    scan            chains; bits 40p+39:40p are partition p's
``tapP_valid``              in      1      ``clk``         tap of pipe P = 0..7, as ``tap_valid``
``tapP_data``               in      512    ``clk``         as ``tap_data``
``tapP_sideband``           in      64     ``clk``         as ``tap_sideband``
``verdictP_valid``          in      1      ``clk``         verdict of pipe P
``verdictP_tag``            in      16     ``clk``         .
``verdictP_good``           in      1      ``clk``         .
``sbufK_valid``             out     1      ``clk``         write on shared-buffer port K = 0, 1
``sbufK_addr``              out     16     ``clk``         address of the cell
``sbufK_data``              out     512    ``clk``         cell data
``sbufK_next``              out     16     ``clk``         address of the copy's next cell, 0 on the last
``sbufK_last``              out     1      ``clk``         the cell is its copy's last
``sbufK_bytes``             out     7      ``clk``         valid bytes of the cell, 1 to 64
``sbufK_bad``               out     1      ``clk``         the cell is marked bad
``sbufK_queue``             out     5      ``clk``         the copy's analyzer queue
``sbufK_head``              out     16     ``clk``         address of the copy's first cell
``creditK_valid``           in      1      ``clk``         credit on port K
``creditK_addr``            in      16     ``clk``         a free shared-buffer address
``csr_req``                 in      1      ``reg_clk``     register request
``csr_write``               in      1      ``reg_clk``     1 for a write
``csr_addr``                in      16     ``reg_clk``     register address
``csr_wdata``               in      32     ``reg_clk``     write data
``csr_ack``                 out     1      ``reg_clk``     register acknowledge
``csr_rdata``               out     32     ``reg_clk``     read data, valid while ``csr_ack`` is 1
==========================  ======  =====  ==============  =============================================

The top passes ``tapP_*`` and ``verdictP_*`` straight to partition P, so their timing at the top
ports is the timing at the partition ports.

Tap
---

A frame arrives as one or more beats with ``tap_valid`` high. Cycles with ``tap_valid`` low may fall
between beats and are ignored. Every beat but the last of a frame carries 64 bytes. Frames never
interleave: after a start beat, the next start beat comes only after the end beat.

=========  =================  ==================================================
bits       field              meaning
=========  =================  ==================================================
0          ``start``          first beat of a frame
1          ``end``            last beat of a frame (a one-beat frame has both)
8:2        ``bytes``          valid bytes in the beat, 1 to 64, read on the end beat only
24:9       ``tag``            frame tag, read on the start beat only
25         ``slot0_valid``    the frame belongs to a session of table 0
31:26      ``slot0_session``  session number in table 0
32         ``slot1_valid``    the frame belongs to a session of table 1
38:33      ``slot1_session``  session number in table 1
63:39      reserved           ignored
=========  =================  ==================================================

The tag of a frame must not be reused by the pipe until that frame's verdict has been given. A start
beat may carry the tag from the cycle of that verdict on.

Sessions and sampling
---------------------

Each slot has its own table of 64 sessions. A session's descriptor is a 28-bit word:

=======  =============  =====================================================
bits     field          meaning
=======  =============  =====================================================
13:0     ``truncate``   copy length in bytes, 0 for the whole frame
18:14    ``queue``      analyzer queue, 0 to 31
26:19    ``period``     keep one frame in ``period``; 0 disables the session
27       ``policy``     on a bad verdict: 0 drops the copy, 1 marks it bad
=======  =============  =====================================================

Each session also has a 64-bit sampler word:

=======  ============  =====================================================
bits     field         meaning
=======  ============  =====================================================
7:0      ``count``     frames still to pass before the next one is kept
35:8     ``seen``      frames seen by the session, wrapping
63:36    ``sampled``   frames chosen by the sampler, wrapping
=======  ============  =====================================================

For every start beat and every slot whose valid bit is set and whose session has a non-zero period,
the sampler makes one decision. If ``count`` is 0 the frame is sampled and ``count`` is loaded with
``period - 1``, otherwise ``count`` falls by one. ``seen`` rises by one, and ``sampled`` rises when the
frame is sampled. With ``period`` 3 and ``count`` 0, frames 1, 4, 7 and so on of the session are kept.
The decision never depends on whether the copy is admitted later. Each frame start is one atomic update
of the word, applied in the order of the frames, and no update is ever lost.

A sampled frame gives one copy for that slot, so a frame can give two copies. A copy covers beat *k*
(counted from 0) when ``truncate`` is 0 or 64 *k* is less than ``truncate``, and only beats that
some copy covers are stored. The copy's last cell is its last covered beat. Its byte count is the
smaller of the end beat's ``bytes`` (when the frame ends on that beat) and ``truncate - 64k`` (when
``truncate`` is not 0). Every other cell carries 64 bytes.

Admission, cells and cuts
-------------------------

The staging buffer holds 256 cells of 64 bytes. A cell that two copies cover is stored once and
shared. A copy is admitted at its frame's start beat only if a cell is free for that beat and a copy
tracker entry is free. Slot 0 is served first, so with one tracker entry free, slot 0's copy is
admitted and slot 1's is refused. A refused copy is counted (``REFUSED_CELL`` when no cell is free,
otherwise ``REFUSED_TRACKER``) and never appears on the link.

When a beat is stored and some copy covers the following beat, a successor cell is reserved for it.
If none is free, every copy that would continue is cut: it ends at the beat just stored, it is marked
bad whatever its verdict, and it is counted in ``COPIES_CUT``. No later beat of that frame is stored.
A frame longer than the free cells is therefore cut, never dropped silently.

A stored beat is in the staging buffer at most four cycles after it is at the tap port.

Verdict
-------

``verdict_valid`` carries one verdict for the frame with tag ``verdict_tag``, at most one per cycle.
It must come at least six cycles after the cycle of the frame's end beat, and every frame gets
exactly one verdict. The verdict applies to every admitted copy of that frame, in the cycle after it
reaches the port. A verdict matches only copies that still await one, so a copy of an older frame with
the same tag is never released twice. A verdict that matches no copy is ignored.

============  =========  ===================================================
verdict       policy     outcome
============  =========  ===================================================
good          any        the copy is released, marked bad only if it was cut
bad           mark (1)   the copy is released with its last cell marked bad
bad           drop (0)   the copy is dropped and its cells are freed
============  =========  ===================================================

Released copies are sent in the order in which their verdicts arrived. For two copies of one frame
released by one verdict, slot 0's copy goes first. A copy that waits for room in the release queue is
never passed by a copy of a later verdict. A released copy leaves the tracker at once and waits
in a release queue of 64 copies, which it leaves when its last cell has been read. The tracker
therefore holds only copies that await a verdict. While the release queue is full, a released copy
keeps its tracker entry until there is room. A dropped copy likewise leaves the tracker at once and
waits in a drop queue of eight copies until its cells are freed. While that queue is full it keeps
its tracker entry. The full tap rate is kept while fewer than ``TRACKER_DEPTH`` copies await a
verdict and cells are free.

Link between partition and top
------------------------------

The partition sends each released copy's cells in order. A cell is announced with a one-cycle
``lnk_req`` pulse, together with ``lnk_req_queue``, ``lnk_req_first`` and ``lnk_req_last``, once its data
is in the partition's output FIFO of six cells. At most six cells are announced and not yet credited.

The top answers each announcement, in order, with a one-cycle ``lnk_credit`` pulse. Credits to one
partition are at least two cycles apart, and the top never sends more credits than announcements.
When ``lnk_credit`` is high in cycle *c*, the partition drives the oldest announced cell with
``lnk_valid`` high in cycles *c* + 2 (bits 255:0) and *c* + 3 (bits 511:256). ``lnk_bytes`` and
``lnk_bad`` are valid in both cycles. ``lnk_bad`` is set on the last cell of a copy that is cut or
that a bad verdict marked, and never on another cell.

Inside the top every link has two register stages each way between the partition pins and the
merge scheduler. The loop of one output FIFO slot, counted from the release engine's read, is:

=======  =====================================================
cycle    event
=======  =====================================================
0        staging and link-table read issued
1        read data at the macro outputs, written into the FIFO
2        ``lnk_req`` at the partition pin
3, 4     request in the top's spine stages
5        request in the scheduler's queue, granted at the earliest
6        credit register
7, 8     credit in the spine stages, at the partition pin in 8
9        credit registered in the partition
10, 11   both beats at the partition pins, slot free after 11
=======  =====================================================

A slot is held for eleven cycles and the link carries one cell every two cycles, so six slots keep
the link busy. A partition with nothing else to do releases 500 cells per 1,000 cycles.

Shared-buffer write ports
-------------------------

Each write on ``sbufK`` stores one cell at ``sbufK_addr``. Every field is valid while ``sbufK_valid``
is 1. ``sbufK_head`` and ``sbufK_queue`` are those of the cell's copy on every write, and
``sbufK_next`` is the address of the copy's next cell, or 0 on the last cell. On the last cell the
buffer manager appends the whole copy, from ``sbufK_head``, to the chain of queue ``sbufK_queue``. When
last cells for one queue are written on both ports in one cycle, port 0's copy is appended first.
A copy's cells may be split over both ports and interleaved with other copies. Each copy's cells are
written in order, so a cell is never written before the cell whose ``sbufK_next`` names it.

Each ``creditK_valid`` pulse allows one write on port K and gives the mirror one free address,
``creditK_addr``. The top pools the addresses of both ports. The buffer manager must follow two rules:

* Credits sent on port K minus writes seen on port K must never exceed 16, so the top holds at most
  32 unused addresses. The manager gives each port 16 credits after reset and one more for each write
  on that port, in the cycle after it sees the write. Each open copy keeps one address reserved for its
  next cell, so a manager that allowed fewer than nine unused credits in all could leave eight open
  copies with no address between them, and full rate needs the whole 16 on each port.
* It must keep at least 2,048 shared-buffer cells for the mirror, counting those in the top, those
  written, and those not yet returned by the analyzers. A copy is at most 256 cells and each of the
  eight links builds at most one copy at a time. An open copy that still needs an address holds at
  most 255 (its written cells and its reserved successor), so with 8 x 255 = 2,040 cells or fewer
  every address can be held by open copies, none of which can finish. The least pool that never
  hangs is 2,041 cells, and 2,048 leaves a small margin.
* It must keep sending credits while it is below its limit and has free addresses. The two ports'
  limits must add up to at least nine (one more than the links), or a held turn can wait for an
  address that no credit will bring.

The merge scheduler grants up to two cells per cycle, one for each port that holds an unused credit,
in round-robin order over the eight links, and a link at most once in two cycles. A grant takes the
addresses that its cell needs: two for a copy's first cell that is not its last (its own and its
successor's), one for a one-cell copy, one for a middle cell (its successor's), and none for a
last cell, whose own address was reserved by its predecessor. When the round-robin turn reaches a
link that lacks only addresses, the turn stays there and no other link takes addresses until that
link is granted, so a copy that needs two addresses cannot be starved by copies that need one.
Under full load the two ports carry 2,000 cells per 1,000 cycles shared equally by the links that
have cells to send.

Register port
-------------

The register port is a four-phase request and acknowledge port on ``reg_clk``. The host raises
``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata`` stable. The top raises ``csr_ack`` when the
access is complete, with ``csr_rdata`` valid for a read (0 for a write). The host then lowers ``csr_req``,
and the top lowers ``csr_ack``. The host may raise the next request once ``csr_ack`` is low. The request
crosses into ``clk`` through synchronizers, is performed on the partitions' configuration bus, and the
completion crosses back, so an access takes several ``reg_clk`` cycles.

=============  ======================================================
``csr_addr``   target
=============  ======================================================
0x0000-0x03FF  partition 0, ``cfg_addr`` = ``csr_addr[9:0]``
0x1000-0x73FF  partition 1 to 7 in the same way (``csr_addr[15:12]``)
0x8000-0x83FF  all partitions: a write goes to all eight, a read returns partition 0's word
0xF000-0xF007  top registers
other          reads give 0, writes are ignored, and the access is acknowledged
=============  ======================================================

Partition registers, by ``cfg_addr``:

===========  ====================  ====  =============================================================
address      name                  acc   contents
===========  ====================  ====  =============================================================
0x000+s      ``DESC0[s]``          RW    table 0 descriptor of session s, bits 27:0
0x040+s      ``DESC1[s]``          RW    table 1 descriptor
0x080+2s     ``SAMPLE0_LO[s]``     RW    table 0 sampler word bits 31:0
0x081+2s     ``SAMPLE0_HI[s]``     RW    table 0 sampler word bits 63:32
0x100+2s     ``SAMPLE1_LO[s]``     RW    table 1 sampler word bits 31:0
0x101+2s     ``SAMPLE1_HI[s]``     RW    table 1 sampler word bits 63:32
0x180        ``FRAMES``            RO    start beats seen
0x181        ``COPIES_SAMPLED``    RO    copies chosen by the sampler, both slots
0x182        ``COPIES_ADMITTED``   RO    copies admitted
0x183        ``REFUSED_CELL``      RO    copies refused for want of a cell
0x184        ``REFUSED_TRACKER``   RO    copies refused for want of a tracker entry
0x185        ``COPIES_CUT``        RO    copies cut for want of a successor cell
0x186        ``COPIES_RELEASED``   RO    copies put in the release queue
0x187        ``COPIES_DROPPED``    RO    copies dropped on a bad verdict
0x188        ``CELLS_SENT``        RO    cells sent on the link
0x189        ``FREE_CELLS``        RO    cells free now, 0 to 256
0x18A        ``STATE``             RO    bit 0 init done, 15:8 tracker entries in use, 23:16 release queue
0x18B        ``CONFIG``            RO    7:0 ``TRACKER_DEPTH``, 15:8 release queue depth, 19:16 FIFO cells
===========  ====================  ====  =============================================================

Unlisted partition addresses read 0 and ignore writes. The counters are 32 bits, wrap, are cleared by
the core reset and ignore writes. Descriptor bits 31:28 read 0.

Top registers, by ``csr_addr[3:0]`` at 0xF000:

=======  ===================  ====  ===============================================
address  name                 acc   contents
=======  ===================  ====  ===============================================
0x0      ``ID``               RO    0x4D495231
0x1      ``SCRATCH``          RW    32 bits, cleared by the core reset
0x2      ``CELLS_WRITTEN0``   RO    writes on port 0
0x3      ``CELLS_WRITTEN1``   RO    writes on port 1
0x4      ``COPIES_WRITTEN``   RO    last cells written on both ports
0x5      ``ADDRESSES_HELD``   RO    addresses in the top's pool
0x6      ``CREDITS0``         RO    unused credits of port 0
0x7      ``CREDITS1``         RO    unused credits of port 1
=======  ===================  ====  ===============================================

Configuration bus
~~~~~~~~~~~~~~~~~

The top sends one access at a time. ``cfg_valid`` is a one-cycle pulse with ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` valid in that cycle. The partition answers with a one-cycle ``cfg_done`` pulse at least two
cycles later, with ``cfg_rdata`` valid in that cycle (0 for a write).

Where requests meet
-------------------

Descriptor table
    The tap reads a table on a start beat of a frame with that slot valid. A register access to the
    table takes the first cycle in which the tap does not read it. A frame whose lookup comes before
    the write uses the old descriptor, and every later frame the new one.
Sampler word
    The table's write port is used by the tap's update of each frame start of an enabled session
    (period not 0). Frames of a disabled session update nothing. A register write to a
    sampler half is applied in the first cycle in which the tap does not update that table, or in a
    cycle in which the tap updates the same session; then the frame's update is applied first and the
    register write's half replaces that half of the result. A frame start after that sees the written
    value, and none of its updates are lost. A register read gives the word after every update
    applied before it.
Both cases
    A register access can wait as long as every cycle brings a start beat to that table. On a real
    pipe a start beat comes at most every other cycle on average, so the wait is a few cycles.
Two copies of one frame
    Both share the frame's cells. Each cell's reference count is the number of copies covering it,
    and the cell is freed when every copy has been sent or dropped.
Two last cells for one queue
    Port 0's copy is appended first.
Verdict and frame end
    The verdict must come at least six cycles after the end beat; the tracker has seen the end by then.

Resets
------

``rst_n`` resets the core logic of every partition and of the top, and ``reg_rst_n`` the register port's
``reg_clk`` side. Each is released through a synchronizer on each clock root, and all logic resets
synchronously, so a reset acts two to three cycles after it reaches the pin.

=============  ===========================  =======================================================
reset          minimum length               effect
=============  ===========================  =======================================================
``rst_n``      8 cycles of ``clk``, and in  all copies, cells, credits and addresses in the mirror
               the test modes 8 cycles of   are discarded; counters clear; the session tables are
               the scan clocks              cleared by an init walk after the reset ends
``reg_rst_n``  4 cycles of ``reg_clk``,     ``csr_ack`` falls and the register port is idle
               and in the test modes 4
               cycles of ``scan_clk0``
=============  ===========================  =======================================================

After ``rst_n`` rises, each partition clears both descriptor tables and both sampler tables in an init
walk of 64 cycles, so every session is disabled and every sampler word is 0. ``STATE`` bit 0 reads 1
once this is done. A frame whose start beat reaches the port within 64 cycles after ``rst_n`` rises is
not mirrored and its verdict is ignored, because the walk starts two or three cycles after the rise. Every frame from the 80th cycle on is mirrored, and one in
between may be either.

While its logic is in reset no port accepts a transfer: taps and verdicts are ignored, no credit is
taken from ``creditK`` and no cell is written, and the register port does not acknowledge. A register
access that a core reset interrupts, or that arrives during a core reset, is performed after the init
walk. A register-port reset does not stop an access that has already crossed into ``clk``, so a write
may or may not be performed; reading it back tells which. After ``reg_rst_n`` rises, the port takes a
new request once that access is complete. A core reset discards the addresses and credits in the top,
so the buffer manager must take back, at its own reset or by its own accounting, the addresses it had
given to the mirror.

Test modes
----------

``test_mode`` is 0 in functional mode and 1 in the shift and capture modes, and is held static. It
changes only while both resets are asserted. The test modes serve scan test only, and the mirror's
function is specified in functional mode. With ``test_mode`` set, clock muxes at the top drive
partitions 0 and 6 from ``scan_clk0``, 1 and 7 from ``scan_clk1``, 2 and 4 from ``scan_clk2``, and 3
and 5 from ``scan_clk3``. The top's link slice for partition P runs on
partition P's clock, and the merge scheduler, write ports and register port run on ``scan_clk0``.
``scan_en`` high shifts every chain by one flop per clock edge. While ``scan_en`` is 1 no macro is enabled,
so shift never writes a memory. Each chain holds at most 300 flops and stays within one partition or
the top, so within one clock. ``scan_out`` is the chain's last flop gated by ``scan_en``: it is 0
while ``scan_en`` is 0, so in functional mode, in capture and after a reset, whatever the chain's
last flop holds. The tester reads ``scan_out`` only while shifting. While ``test_mode`` is 0 the chip
must hold every ``scan_in`` bit at 0, so the chains' first flops see a constant on their scan inputs in
functional mode and those inputs are not timed there. The gates are added with the
chains after placement; from the partition's scan netlist of run p9 and the top's of the run after
t13 on.
