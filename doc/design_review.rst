Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and who read only the
requirements and the plan. Each row gives a case that failed on the plan, the fix now in the design,
and the test or run that covers it. Rows 14 to 17 come from a second reading of the plan and the
requirements. Bench runs are named as ``partition:RUN`` (``tb/mirror_partition_tb.sv``) and ``top:RUN``
(``tb/mirror_top_tb.sv``); Murphi models are in ``murphi/``.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With a queue owned by one link until its copy's last write, two first cells for one queue in
       one cycle interleave two copies, the hand-over idles the queue for about nine cycles (646 to
       1,488 cells per 1,000 cycles for short copies, about 100 with one queue), and a stalled owner
       blocks the others.
     - serious
     - No ownership. The top builds each copy's chain with addresses from the credits, every write
       carries its next pointer, and the last cell appends the whole copy to its queue.
     - ``murphi/link_merge.m``; ``top:workload``, ``top:one_queue``, ``top:one_cell``, ``top:spread``
       at 1,960 cells per 1,000 cycles or more
   * - 2
     - An output FIFO of five cells is held 11 to 13 cycles a slot, so one partition sends only
       385 to 455 cells per 1,000 cycles against 490.
     - serious
     - Six cells, with the loop counted edge by edge in the interface specification, and the
       top's queue of announced cells as deep.
     - ``partition:release`` (``release_peak_cells_per_kcycle``); ``top:one_partition``
   * - 3
     - A chain walk that addresses its next read from the link table's output follows another
       chain after a tap write or an idle cycle in between, because the output does not hold.
     - serious
     - Every read's pointer is saved in a register, and a read after an interruption is addressed
       from that register.
     - ``partition:release_loaded``; ``murphi/cell_pipeline.m`` with lost macro cycles
   * - 4
     - With the free pool empty, a tracker entry allocated without a cell keeps its last copy's
       head and frees another copy's cells on a drop, and a cell taken without a successor orphans
       the rest of its copy. The sustained workload empties the pool in ordinary operation.
     - serious
     - A copy is admitted only with a cell reserved for its first beat, every entry field is
       written at allocation, and a copy without a successor ends at the last stored beat, marked
       bad and counted.
     - ``partition:exhaust``; ``murphi/cell_pipeline.m`` at four cells
   * - 5
     - With the whole top on scan phase 0, that phase shifts about 23,500 flops against 16,000 on
       the others, which defeats the staggering.
     - serious
     - Each link slice runs on its partition's clock. Only the merge scheduler, the write ports and
       the register port use phase 0.
     - scan script's flops per phase; shift simulation on all four phases
   * - 6
     - With the clock entering on the west edge, an 850 um trunk puts the east write-port
       registers 130 to 420 ps late against the 550 ps output budget.
     - serious
     - Clock pins at the middle of the north edge, the top's tree rooted at the die's centre, the
       write-port registers within about 300 ps of the mean arrival and the partitions balanced to it.
     - sign-off timing of ``sbuf*`` and ``tap*`` at SS and FF; own skew script
   * - 7
     - Two credits to one link in consecutive cycles overlap its beats on ``lnk_data`` and in the
       first-half register.
     - minor
     - At most one credit per link every two cycles.
     - assertion in ``mirror_link_transmitter``; ``partition:smoke`` credit checks
   * - 8
     - Two copies of one frame with different truncations share cells, so a per-cell end flag,
       byte count or bad mark describes only one of them.
     - minor
     - A copy's end, last byte count and bad mark come from its tracker entry.
     - ``partition:verdicts``
   * - 9
     - A released and a dropped copy of one frame can each drop a reference to one cell in the
       same cycle. A single decrement then holds the cell forever.
     - minor
     - A count falls by 0, 1 or 2 in one cycle.
     - ``partition:verdicts``; ``murphi/cell_pipeline.m``
   * - 10
     - A register write to a sampler word between a counter read and its write-back is overwritten
       by the tap's update.
     - minor
     - Register writes join the counter forwarding compare, or merge into the same session's
       update.
     - ``partition:config``
   * - 11
     - A link is 274 wires, not 272, so the spine was sized on the wrong figure.
     - minor
     - Corrected, and 120 um still holds.
     - top floorplan run (global route overflow)
   * - 12
     - The reserved third of M6 as one 35 um band over the staging macros leaves their centre
       about 1% of IR drop from an M6 strap.
     - minor
     - Three bands of about 11.5 um.
     - partition IR in func and shift; ``scripts/check_floorplan.py``
   * - 13
     - The platform's fakeram models OR each write into the old word and its 64x64 register-file
       model has one port, so a reused cell reads back wrong.
     - minor
     - Own macro models in ``models/``, used by the wrappers in simulation.
     - every partition run reuses cells; ``partition:workload`` reuses each at least twice
   * - 14
     - A released copy keeps its tracker entry until its last cell is sent. Behind one 141-cell copy
       (282 cycles), 64-byte frames with every third kept fill 32 entries in 93 cycles, and about 60
       copies are refused while only three await a verdict.
     - serious
     - A released copy moves to a release queue of 64 copies and frees its entry at once. The entry
       waits only while that queue is full.
     - ``partition:release_loaded``
   * - 15
     - Partly written copies can hold every shared-buffer address. With 1,024 cells for the mirror
       and eight links on 141-cell copies, 127 cells each take all addresses and nothing finishes.
     - serious
     - The interface requires at least 2,048 cells for the mirror (the model gives 2,041 as the least) and at
       most 16 unused credits per port, matched to the top's pool of 32.
     - ``murphi/link_merge.m``; ``top:min_pool``
   * - 16
     - A chain walk that reads only from the saved pointer reads one cell every two cycles, so with
       a third of beats kept the walk gets 333 cells per 1,000 cycles, not 500.
     - serious
     - When the previous cycle read this walk's cell, the next read is addressed from the link
       table's output. The saved pointer serves only after an interruption.
     - ``partition:release_loaded`` (``release_loaded_cells_per_kcycle``)
   * - 17
     - With one credit per cycle and an empty pool, a first cell that needs two addresses is passed
       over every cycle by one-cell copies, so its link starves.
     - serious
     - When the turn reaches a link that lacks only addresses, the turn stays there and the arriving
       addresses are kept for it.
     - ``murphi/link_merge.m``; ``top:trickle``

Findings of the first full pass
-------------------------------

The first builds of both levels (partition p11 to p13, top t15) and their whole sign-off runs left
these findings. Each row gives the fix and the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 36 34 26

   * - #
     - finding
     - fix
     - covered by
   * - P1
     - The partition releases 450 cells per 1,000 cycles under a third-kept tap load, against 490.
       Six, seven and eight FIFO cells give the same figure: the link table's one port carries tap
       writes (a third of the cycles), the release (half) and the drop walk's reads (a quarter).
     - A dropped copy's last cell is freed without a link-table read when its address comes from a
       register, beside a tap write or a release read.
     - ``partition:release_loaded`` (501); ``murphi/cell_pipeline.m`` with the same rule
   * - P2
     - p13's static drop at the slots' small macros reads 0.94% against 0.8%, and p14, with their
       own M5 straps, stopped on one M4 short at ``u_stage2``'s pins, 0.194 um from a pair of the
       core's M5 straps.
     - The core's M5 offset is set for the flush staging macros' pin edges, and every other macro
       moves to the middle of a gap between pairs.
     - ``check_floorplan`` (0.45 um at every pin edge) and its bad case ``strap_edge``; p15's whole
       run (ir 0.55% and 0.66%, routing with no violation)
   * - P3
     - p11's final stage had swapped seven clock buffers, so the signing run must be a full build.
     - p15 and p17 are clean builds from synthesis.
     - ``runs/partition_route.rst``
   * - P4
     - The partition's whole run must pass and the top's ``levels`` must read it.
     - p15 failed only hold by 4.2 ps on ``scan_in[2]``; the route stage now mends endpoints that
       repair leaves under its margin (p17).
     - the whole run on p17, ``SIGNOFF PASS`` (``runs/partition_signoff.rst``); the top's
       ``levels`` waits for the top's next whole run
   * - T1
     - The top's tree is a stock build: core latency 752 to 1,117 ps, skew 364.7 ps, clock slew
       287.1 ps at TT, 12,838 hold buffers, port skew 164.4 ps.
     - One trunk along the spine, a mux copy per root and stretch, one balance string per stretch,
       and the scan clocks balanced ahead of the muxes' test inputs.
     - ``runs/top_clock_tree.rst`` (trial on t15's placement); t16; t16g's whole run: every port
       register within its skew budget in every mode (clock slew is T13)
   * - T2
     - The routed-database ECO routes every net again.
     - A routed database keeps its first guides, and a fresh session's router routes every guided
       net. ``eco_route.py`` holds every kept net as special wires and routes only the changed
       nets, those over changed cells and, in a second pass, the nets of any marker left.
     - p17 test (30 nets, every kept wire unchanged); t16e and t16f (``runs/top_eco.rst``)
   * - T3
     - Functional hold misses come from the scan inputs' 50 ps budget.
     - The interface states that the chip holds ``scan_in`` at 0 while ``test_mode`` is 0, and the SDC
       takes that as case analysis.
     - ``signoff --early`` sdc items; t16g's whole run (no functional hold miss on a scan input)
   * - T4
     - Shift output setup -1,965.4 ps at ``scan_out[357]``.
     - Each top chain's ports are timed on the phase of its chain's registers, read from the
       netlist, with the tester's budgets from each scan clock's mean arrival.
     - the same path on t15's tree database (+2,702.8 ps); t16g's whole run (every sdc item and
       test-mode slack item passes)
   * - T5
     - Static IR 4.34% and 4.38%, one node per partition.
     - A limit of the command ('tool:' rows). ``check-top-ir`` spreads each partition's current
       along its straps, and the M8/M9 mesh now reaches the south and west edges.
     - ``runs/top_ir.rst``; ``check-top-ir`` and ``check-top-ir-bad``
   * - T6
     - LVS shorts, routing shorts and DRC at the die's edges, where ports touch the core grid.
     - The M5 straps clear both edges and pdngen keeps off the port shapes (``a13a454``).
     - ``check_pin_clearance`` and ``top-floorplan-check-bad``; t16's routing and LVS in sign-off
       find no short (``runs/top_signoff.rst``); t16g's DRC has none of t15's edge rules
   * - T7
     - Flat timing misses hold on 2,480 partition endpoints.
     - Explained: the derates over the top's tree at the tap and verdict registers. A 50 ps margin in
       the partition cost 21.9 ps of setup on the tap inputs and was withdrawn. On t16e, with the
       trunk tree of T1, no flat miss is left inside the partitions.
     - ``runs/top_flat_timing.rst``; ``check-flat-timing`` on t16e (25 hold misses, all in the top)
   * - T8
     - A stale crossing entry names t13's chain end.
     - Removed.
     - t16g's whole run: crossings pass
   * - T9
     - The top's own M6 straps run through the channels at the reserved bands' heights, so a chip
       bus cannot cross a whole row in M6 (140 segments in t16).
     - The bands are blocked across the whole die width before the grid is built.
     - floorplan trial ``build/top_fp17`` (no top M6 supply shape in a band, no M6 port in one);
       t17 is built with it (no sign-off run yet)
   * - T10
     - The M9 mesh straps and supply pins overhang the die by 9 nm at the north and south edges, so
       the GDS is taller than the LEF.
     - Supply shapes are cut back to the die after pdngen and at the final stage.
     - ``handoff-check`` (failed on t16), t16e's final stage (550 shapes cut)
   * - T11
     - The partitions' ``scan_out`` bits miss the 50 ps functional output budget (t16: -50.2 ps),
       though each is gated to 0 by ``scan_en`` inside its partition, which the timing model cannot
       show.
     - Functional setup to ``scan_out[319:0]`` is false, hold stays.
     - the shift simulation's gate check on both levels and its bad case ``scan_small_ungated``
   * - T12
     - After the ECO the worst functional paths run from the write port's select registers to the
       shared-buffer output registers, whose clocks arrive about 110 ps earlier at SS, and hold
       misses between shared-buffer registers whose clocks spread by about 90 ps at FF.
     - The ECO stage repairs setup to a 35 ps margin, since the nets that it adds carry no wire
       until the reroute, and setup to ``scan_out`` no longer stops it (T11). On t16g the flow's
       routed timing reads +10.0 ps of functional setup and -3.2 ps of hold, the one miss between
       two shared-buffer registers 88 ps apart at FF. The tree's skew itself (110.3 ps at SS) is
       open.
     - t16e, t16g, ``timing.tcl`` (``runs/top_eco.rst``); t16g's whole sign-off run
   * - T13
     - Clock slew at TT on the routed top is 173.0 ps on 267 of 15,427 clock pins (t16e), where
       t16's tree stage read 104 ps at worst on its estimate: the worst are the 16 branch buffers
       that one root buffer under a mux copy drives over a net 49 by 28 um.
     - Cause found, fix open: the tree estimates clock wire as M5 (19.3 ohm/um), while t16e's
       extraction gives 36.7 ohm per um of driver-to-load distance, a fit of 431 ohm per connection
       (the via stack down to each pin) plus 15.7 ohm/um; at that figure t16's tree reads 147 ps on
       those buffers. The tree now estimates clock wire at the measured figure, each partition's
       mux is fed by a run of trunk buffers from its tap, and the tree builder chooses its own sink
       clusters: on tree trials of t15's placement at the measured figure, 201 clock pins over 60
       ps (worst 111 ps) against 449 (161 ps), and skew 50.1 ps at SS against 72.4. Open until a
       routed top shows it.
     - ``scripts/clock_rc.py`` on t16e's extraction; tree trials (``runs/top_clock_tree.rst``);
       ``check-clock-top`` on the next top build
   * - T14
     - The ECO stage's databases have lost the router's patches: t16's route held 116,440 in
       57,630 nets, t16e's first repair session none, and sign-off's DRC of t16g read 42,305 V1
       enclosure markers on M2 and corner-spacing markers on M2 and M3 in a fifth of the die.
     - Each repair session extracted the parasitics that it repairs on and then wrote its
       database, and an extraction drops every patch (the partition's route and final stages
       already write first). Each repair session now reads the SPEF of an extraction session
       that writes no database (``eco_extract.tcl``), and the stage ends with
       ``eco_patches.py``, which fails when a kept net has lost a patch.
     - ``eco_patches.py`` on t16h's repair (116,440 kept) and on t16e (43,662 kept nets lost
       theirs); ``make -f flow/top.mk top-eco-patches-bad``; sign-off of t16h: V1.M2.EN.2,
       V1.S.3, M2.S.2 and both gds/wires items pass (t16g: 42,305 markers, 7 shapes). On t16h's
       route the check failed on 3 nets with one patch fewer, among the 341 that the route had
       routed again on their old paths; it now reads only the nets that the route held
   * - T15
     - The top's worst functional VSS drop (1.879% on t16g, limit 1.6%) lies on the row at the die's
       south edge, and VDD's worst (1.489%) on its mirror at the north edge.
     - An M5 strap ends at a port's keep-out, which reaches 0.5 um into the die, so the rails at
       0.27 and 0.54 um (and at the north edge) had no via stack wherever a tap port stood in the
       strap's column: 49 of 182 columns. Rows now keep clear of that reach, and
       ``check_rail_stacks`` holds every rail of every row to a stack within 6 um.
     - ``check_rail_stacks`` fails on t16g's final database and on ``top-floorplan-rails-bad``;
       the trial floorplan ``top_fp18`` and t17's floorplan pass (182 stacks on every edge rail);
       ``check-top-ir`` on the next routed top
   * - T16
     - The tree stage sizes clock nets on an estimate, and the routed wire differs net by net:
       on t16's routed extraction 496 clock pins on 59 nets are over 50 ps at TT.
     - The ECO stage splits each such net on its extraction (``eco_clock.tcl``): the far half of
       its loads goes to a copy of its driver, half way to them, so both halves keep their level.
     - t16's routed database: 59 nets split, the placement estimate at 36.7 ohm/um falls from 481
       to 221 pins over 60 ps; t17's routed extraction: 222 pins over 50 ps on 37 nets, 36 split;
       the own check after it still read 28 pins over 60 ps in shift, on balance strings that the
       functional split never read, so each ECO round splits in func and then in shift
       (``eco_round.sh``; t17's second round: 14 of 18 nets in shift); sign-off's clock slew on
       t17 (not yet run)
   * - T17
     - The ECO route leaves spacing markers against the wires that it holds: sign-off's DRC of t16h
       reads 320 M2 and 683 M3 corner-spacing markers, 170 M4 and 4 M5 spacing markers along the
       spine (most at x 690 to 795 um, where the ECO's buffers are densest), while the router's own
       report after its passes counts none.
     - The route holds each kept net as special boxes, and the router reads a special box of shape
       type NONE as a path whose ends reach half its width past the box: its model of a held wire
       is longer than the metal, so corner spacing and end-of-line rules were judged against
       corners and ends where there is none. ``eco_route.py`` now gives the boxes the shape type
       COREWIRE, which the router reads as they are. It still does not judge end-of-line rules at
       a held wire's line end (26 of the window's 184 markers on the ECO's nets, against 67 as
       NONE), so ``eco_drc.py`` checks the restored database and ``eco_round.sh`` routes its
       markers' nets again until none is left on the ECO's nets.
     - ``scripts/eco_held_probe.py`` in 30 by 25 um of t17's first marker pass: the restored
       database has 133 corner-spacing markers, the nets held as NONE show 85, as COREWIRE 133;
       t17's marker pass with NONE took 1,367 markers from 2,272 (``runs/top_eco.rst``); sign-off
       DRC of t16h (``runs/top_signoff.rst``); the ECO round r2 on t17 and its sign-off DRC
   * - T18
     - Flat timing of t17's first ECO database reads hold at the link-slice inputs fed by the
       partitions' ``lnk_data`` 8.0 to 8.7 ps worse than the top's timing on the partition views
       (-23.4 against -15.1 ps at ``lnk_data[214]``).
     - ``write_timing_model`` writes each clock-to-output arc from the partition's late analysis:
       p17 alone at FF reads the path to ``lnk_data[214]`` at 177.3 ps late and 166.8 ps early,
       and the view's arc matches the late one. The top reads hold with it, about 10 ps too long
       on every partition-launched path. The ECO repairs hold with 10 ps of margin on the views'
       reading, and flat timing judges the result.
     - ``runs/top_flat_timing.rst`` (t17); ``check-flat-timing`` on t17's round r2 final database
   * - T19
     - Twelve one-beat frames a cycle, each sampled on both slots, with good verdicts one a cycle:
       3 of 24 copies refused for want of a tracker entry with at most 14 awaiting a verdict (11
       of 40 with 20 frames). A dropped copy behind a full release queue kept its entry until the
       link returned, and released copies behind a full drop queue kept theirs.
     - The tracker's one order queue moved one copy a cycle to whichever queue its head was bound
       for. Each outcome now has its own order queue, which moves up to two copies a cycle into
       its queue, and the release and drop queues take two copies a cycle.
     - ``partition:verdict_pairs``, ``partition:outcome_queues`` and ``partition:tracker`` (failed
       before the change, pass after it)
   * - T20
     - The top's functional SDC bounded ``rst_n`` and ``reg_rst_n`` by two core periods with the
       clock latency ignored, so a reset could reach a synchronizer one edge late and act in the
       fourth cycle after it reached the pin, against the interface's two to three.
     - Each reset is bounded by one period of its clock with the capture latency counted (at the
       top from the pin, in the partition with the spine's input budget), which is the clocked
       check that the interface's figure rests on.
     - sign-off's sdc, constrained and slack items; p18's whole sign-off run
   * - T21
     - The partition's timing models carried no on-chip variation on their input checks, so the
       top and the chip timed setup and hold at the partition inputs without the partition's 5%.
     - ``write_timing_model`` leaves set_timing_derate out. The model sessions measure what the
       level's derates cost each input's setup and hold slack and add it to that pin's tables
       (``flow/model_ocv.tcl``, ``flow/model_ocv.py``).
     - ``make model-ocv-check`` and its bad case; the costs of p18's models (``runs/models.rst``)
   * - T22
     - The ECO's test-mode hold repair cut hold from every input port, so it could not repair a
       test-mode hold miss at the credit, register-port or top scan inputs, which sign-off checks.
     - The ECO keeps only the nets into the partitions out of repair, as the tree stage does.
     - trial t19e, one round's repairs on t19's routed database: shift and capture hold +10.0 ps
       on the sessions' reading with no input-port exclusion (``runs/top_eco.rst``); no ECO
       route has run with it
   * - T23
     - The top's tree builder leaves H-tree nets that are slow on the routed wire: on the estimate
       at the measured clock wire resistance t18a's tree read 186.7 ps at TT (218 clock pins over
       60 ps, one BUFx12f driving 11 to 14 branch buffers over 67 to 102 um), and its slew and
       buffer-distance settings built the same tree. The ECO's splits on the routed tree then
       widened the core skew (t17: 76.3 to 118.5 ps at SS).
     - The tree stage splits each clock net with a pin over 55 ps at SS on the estimate, in two
       passes and before the roots are balanced (``flow/top/clock_split.tcl``, shared with the
       ECO's split), so that the balance strings take up the latency that the split adds.
     - trial t19s on t18a's placement (11 clock pins over 60 ps at TT on the estimate, core skew
       37.9 ps at SS against 74.4, ``runs/top_clock_tree.rst``); t19's tree stage (skew 47.8 ps)
   * - T24
     - The ECO's repairs stopped on nets that they could not change: with the edge channels' cells
       left as routed, the functional hold repair picked the port net ``verdict6_tag[11]``, whose
       only load is its input buffer in the channel over partition 6, and stopped on RSZ-3009; the
       hold mend then stopped on RSZ-3017 at ``u_partition6/verdict_tag[11]``.
     - Each repair session marks every net whose loads are all kept cells or partition pins as
       don't-touch (``keep_nets_of_kept_loads``) and leaves their partition pins out of the mend's
       search, lifting that exclusion before its summaries (``kept_partition_pins``).
     - trial t19e ran through all three modes (27,683 nets and 5,103 pins kept on t19)
