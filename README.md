# Egress mirror and sampler

The mirror cuts copies of selected frames out of the eight egress pipes of a 3.2 Tb/s cut-through
switch, holds each copy until the pipe's late FCS verdict, and writes released cells into the shared
packet buffer through two 512-bit write ports. It is built in ASAP7 for 1.0 GHz at SS as eight
hardened copies of `mirror_partition`, one per pipe, and a top level, `mirror_top`, that merges their
links and hosts the register port. `doc/specification.rst` explains the design, `doc/interface.rst`
specifies its ports and registers, and `doc/integration.rst` and `doc/handoff.rst` are the notes for
the chip team.

![mirror_top with its eight partitions, run t19](runs/top_final_t19.png)

The partition's copy tracker was mended after p17 (each verdict's outcomes now leave the tracker at
once, T19), and the partition was laid out again as p19 on p17's outline: its whole `signoff run`
ends in `SIGNOFF PASS` (`runs/partition_signoff.rst`), with timing that is an estimate on
typical-only memory models, as is every top timing figure below. The top was laid out again on p19's
views as t19, a clean build of `8bb8776` with the tree stage's clock split (T23), and routed with no
violation left in the router. The top is **not signed off**, so release 1.0 is not declared. On the
router's extraction t19 misses functional setup by 113.0 ps on 111 endpoints, the shared-buffer
output registers, where 95.5 ps of the worst path is skew from the write port's select registers,
and test-mode hold by 22.2 ps at FF on 29 scan inputs between shared-buffer registers
(`runs/top_route.rst`). These are the misses that the ECO stage repairs. Both levels were built
again on a new machine from the same inputs, and every figure of p19's and t19's stages came out the
same (`runs/partition_route.rst`, `runs/top_route.rst`). On that build the ECO stage's round r1
routed its changes: on the extraction of its first route the top misses functional setup by 12.9 ps
on 2 endpoints and hold by 10.5 ps at FF on 4, with 6 pins over the slew limit, and the check of the
restored database found 965 markers on the ECO's nets, 233 after the first marker pass; that pass,
which routes for DRC alone, took setup back to -54.8 ps on 81 endpoints, and the round was stopped
in its second pass to give the machine to a whole sign-off run of t19 (`runs/top_eco.rst`). t19's
whole sign-off run, in `make signoff` at `bfccb0b`, passed DRC in the deck's 733 windows, LVS,
grid, power, parasitics, corners, routing, SDC, exceptions, every clock item and every function
check; its
slack, slew and IR items fail, each in `signoff/pending` with its figure (`runs/top_signoff.rst`).
The top's
figures come from the repository at `8bb8776` (t19, built again by `make signoff` at `bfccb0b` and
`2d0abd9`; its ECO round r1 at `cc25ca7`) unless a row names an
earlier run (t16h at `b6ac6f8`, t17 at `a3deaad`), the partition's from `1c5ca5a` (p19), and
`runs/runs.csv` gives each run's commit.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| partition setup, SS, 5% OCV, 30 ps uncertainty | slack >= 0 at 1.0 ns | +70.9 ps in func, over 2.6 ns in shift and capture (estimate; p17: +79.2 ps) | p19, whole sign-off run (`1c5ca5a`) |
| partition hold | >= 0 | +6.8 ps at FF in every mode (estimate; p17: +7.3 ps) | p19, whole sign-off run |
| partition clock tree | slew 60 ps at TT, port registers within 50 ps | tree pins 49.3 ps at worst, none of 11,988 over 60 ps; port-register skew 15.7 ps (p13) | p19 `check-clock-partition`; p13 |
| partition size | die at most 28,000 um2 | 27,443 um2 on p17's outline, 56.9% of the core routed, 61,522 instances (p18, sized on its own netlist: 28,072 um2) | p19 |
| partition static IR drop | 0.8% at the workload's power | VDD 0.530%, VSS 0.747% at 71.8 mW (p17: 0.55% and 0.66%) | p19, whole sign-off run |
| partition shift IR drop | 1.0% at 1.25 times an alternating shift | VDD 0.364%, VSS 0.592% | p19 `check-ir-shift-partition` |
| partition release rate, a third of beats kept | 490 cells per 1,000 cycles | 501 | `partition:release_loaded` |
| top write rate, sustained workload | 1,960 cells per 1,000 cycles | 2,000 | `top:workload` |
| top functional setup | slack >= 0 at 1.0 ns | t19, no ECO: -113.0 ps at SS on 110 endpoints in sign-off (111 on the router's extraction), the shared-buffer output registers, and -24.9 ps at 3 of their ports (flat timing with p19 inside: -113.0 ps on 116); t19e's repairs, unrouted: +15.8 ps; t16h passed at every corner in sign-off (t17 round r2: -34.1 ps), all estimates | t19 whole run, route and `check-flat-timing`; t19e; t16h and t17 grouped runs |
| top functional hold | >= 0 | t19: -0.5 ps at FF on one endpoint in sign-off, a scan input of link slice 7's reset synchronizer; flat timing -2.5 ps on 8 endpoints, 7 of them partition-launched paths into link slices 1 and 7 (T18); t19e's repairs +10.0 ps; t16h -3.1 ps, all estimates | t19 whole run and `check-flat-timing`; t19e; t16h |
| top shift and capture | slack >= 0 | t19 in sign-off: setup passes; hold -31.5 ps at SS, -25.7 at TT and -22.2 ps at FF (19, 30 and 63 endpoints) on scan inputs between shared-buffer registers, and -7.4 ps at FF on 13 register-port outputs (`csr_rdata`), the same in both modes; t19e's repairs +10.0 ps (t17 round r2: -18.6 ps; t16h -5.0 ps), all estimates | t19 whole run; t19e |
| top data slew | 320 ps at every corner | t19, no ECO: 700 pins over at SS, worst 491.6 ps at `sbuf1_data[325]` D, 2 at TT, none at FF, in every mode; the ECO's repair on t19e buffered 864 nets (t16h: 18 pins at SS; t17 round r2: 40 pins, 505.8 ps) | t19 whole run; t19e |
| hold between scan phases | >= 0 | between phases +1,065.2 ps or more; within phases, the same in shift and capture: phase 0 -31.5 ps at SS (17 endpoints) and -22.2 ps at FF (56) between shared-buffer registers, phase 1 -12.5 ps, phase 3 -4.8 ps at FF (link slices into the merge registers), all estimates | t19 `check-shift-hold` |
| top clock tree | port registers within 50 ps, slew 60 ps at TT | every register within 300 ps of its clock's mean in every mode and corner; clock slew at TT 75.9 ps in func (2 of 16,675 tree pins over 60 ps) and 101.9 ps in shift (8 of 17,659), at split copies (t17 round r2: 81.0 ps and 5 pins, 110.7 ps and 23) | t19 `check-clock-top` |
| top detailed route | no violation | t19: none left after nine iterations (24,066 at the first), no antenna violation; no ECO route has run on it (t17 round r2: 60 of the router's own and 135 markers on the ECO's nets) | t19 |
| top DRC, LVS, grid in sign-off | clean | t19: DRC passes in the deck's 733 of 3,663 windows, LVS passes (metal traced to the cells' pins), grid passes (t17 round r2: 21 markers and 7 shorts; t16h: 1,177 spacing markers) | t19 whole sign-off run |
| top size | die at most 360,000 um2 | 359,184 um2 (983.232 x 365.310 um) | t16 to t19 |
| top static IR drop | 1.6% at the workload's power | sign-off hangs each partition's whole current on one node ('tool:' rows: VDD 3.80%, VSS 3.98% on t19); `check-top-ir`, which spreads each partition's current along its straps and stands in for them, has not read t19 (t17's first ECO database at 1.25 times: VDD 0.969%, VSS 1.435%) | t19 whole run; t17 `check-top-ir-func` |
| top shift IR drop | 2.0% at 1.25 times an alternating shift | **miss**: VDD 2.122% (14.85 mV) at `u_partition2`, VSS 2.430% (17.01 mV) at `u_partition4`, with each partition's shift current on one node; `check-top-ir-shift`, which spreads it along the straps, has not read t19 (t17's first ECO database: 0.372% and 0.485%) | t19 `check-ir-shift-top` (`make signoff` at `bfccb0b`); t17 `check-top-ir-shift` |
| combined IR drop, both levels | 3% at 1.25 times | shift: **miss**, VSS 3.022% (top 2.430%, partition 0.592%), VDD 2.486% (2.122% and 0.364%); func: the partition's share VDD 0.663%, VSS 0.934% (p19's 0.530% and 0.747% at 1.25 times), the top's not read on t19 (with t17's figures 1.63% and 2.37%) | t19 `check-ir-shift-top`, p19 `check-ir-shift-partition` and whole run; t17 `check-top-ir-func` |
| flat timing, top with partitions | slack >= 0 | t19: setup -113.0 ps at SS (116 endpoints, all in the top), hold -2.5 ps at FF (8), none inside the partitions (t17's first ECO: -7.4 and -23.4 ps; t15: -72.1 and -201.0 ps with 2,480 hold misses inside the partitions), all estimates | t19 `check-flat-timing` |
| scan chains | at most 300 flops (280 aimed) | partition 40 of 265 or 266; top 40, longest 294 | p19, t19 |
| scan shift simulation | every chain, all four phases | partition 40 chains, 6,895 bits compared (p19); top 360 chains, 71,689 bits (t19); none wrong, every `scan_out` 0 once `scan_en` falls | p19 `check-scan-partition`, t19 `check-scan-top` |
| four-state reset simulation | no unknown control output | both levels' RTL and final netlists pass | p19, t19 `check-reset-top-netlist` |
| bench coverage and mutants | 90% lines and branches; 85% of 30 and 70% of 20 mutants | pass on both levels, with survivors listed below | CI |
| CI time | about 20 minutes | 12 min 52 s in a clean clone of `6bd2ab9`, beside the top's ECO route | `runs/ci.rst` |

Every memory's Liberty view is the platform's typical one (TT, 0.7 V, 25 C) and serves SS and FF
alike, with a stand-in derate (Integration notes, Port budgets). The partition's timing, every top
figure that includes it and the hand-off views at SS and FF are therefore estimates, and the table
marks them.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` signs a
level off. It also uses Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout's Python module and the OpenROAD flow scripts' ASAP7 platform in `$FLOW_HOME/platforms/asap7`,
used in place. `make model` needs Debian's `rumur`. `.ci/run` installs the Debian packages it uses.

## Building

| command | what it does |
|---|---|
| `make ci` | the test command of CI: function checks of both levels, the partition flow through global placement, `signoff --early` on both levels, the floorplan rules and the global route overflow check's cases |
| `make signoff` | both levels from a clean checkout to GDS, the whole `signoff run` of each, the own checks and the hand-off views, then `build/signoff/summary.txt`, which lists every step as passed, as a miss whose row in `signoff/pending` gives its figure, or as failed (`scripts/signoff_all.sh`; outside CI). The top's own checks, its IR checks last, run beside its whole run, and an IR check that fails while the kernel ends a process for memory runs again after it. At `2d0abd9`, on 15 cores at 2.0 GHz from an empty build folder, the partition's flow took 2 h 10 min and the top's 5 h 10 min; the top's whole run took 5 h 5 min at `bfccb0b` on an earlier machine; `SIGNOFF_RECORD=mirror_top` records that level's figures in `runs/signoff.csv` after a change that moves them |
| `make handoff` | the hand-off views of both levels from their final databases under `build/handoff`; `make handoff-check` reads them back and `make handoff-check-bad` shows each read-back rejecting its bad case, and `make handoff-top-lef-bad` the abstract's band guard (needs the top's final database) |
| `make partition-place`, `partition-stitch`, `partition-cts`, `partition-route`, `partition-final`, `partition-views` | the partition's stages |
| `make -f flow/top.mk top-place`, `top-stitch`, `top-cts`, `top-global-route`, `top-route`, `top-eco`, `top-final` | the top's stages, each at the thread count that t19 was built with (12 to the scan stitch, 11 for the tree, 14 from the global route on; `TOP_THREADS` sets one count for all, which gives another layout); the global route goes on past the overflow that its repair leaves (`TOP_ROUTE_ALLOW_CONGESTION=0` stops it there), and `make check-top-global-route` judges that overflow; `top-eco` repairs on the routed database's extraction and routes only what it changed, keeping every other wire, and `top-final` reads its output with `TOP_ECO=1` (off by default, as t19 was built) |
| `make -f scripts/sim_checks.mk check-scan-partition check-scan-top check-sim-bad` | the shift simulation from the chain-definition files, and the simulations' bad cases; `check-reset-*` are the four-state reset simulations |
| `make -f scripts/layout_checks.mk check-layout check-layout-bad` | cells, Vt mix and flops per phase, clock tree, flat timing, shift IR drop, hold between scan phases, and their bad cases |
| `make check-top-ir check-top-ir-bad` | the top's static IR drop with each partition's current along its straps, standing in for sign-off's IR items |
| `make model-ocv-check` | the timing models' OCV step (`flow/model_ocv.py`) on a small model, and its bad case, a pin without a cost |
| `make model` | both Murphi models |

Each stage saves a database under `build/` and runs again only when its inputs' content changes. A
trial build takes other folders, for example `make -f flow/top.mk top-place TOP_BUILD=build/top_t17
TOP_PARTITION_BUILD=build/partition_p17 TOP_PARTITION_VIEWS=build/views_p17`, and the sign-off
configurations take `-D build=...` (the top's also `partition_build` and `partition_views`). A trial of one ECO round's
repairs without its routes runs `flow/top/eco_round.sh` with `TOP_ECO_REPAIR_ONLY=1` and the
variables that `flow/top.mk` exports (`runs/top_eco.rst`, t19e).

## Closed

- The partition signed off at p17, with its own checks passing (reset simulation, shift simulation,
  cells, clock tree, shift IR drop). Its loaded release rate was fixed in the RTL (`a95653f`, the
  first change after the freeze) and its IR drop in the floorplan (`d2fac36`). p19, with the copy
  tracker's mend on p17's outline, signs off: its whole run ends in `SIGNOFF PASS` once its figures,
  which the tracker's cells moved, are recorded again, and every own check passes.
- The copy tracker's outcomes (T19): both copies of a verdict leave the tracker at once, and a copy
  waiting for a full release or drop queue holds up only copies bound for that queue
  (`partition:tracker`, which failed on the old tracker).
- The resets' bound (T20): one period of their clock from the pin to every synchronizer's first
  stage with the capture latency counted, which is the interface's two to three cycles.
- The timing models carry each level's OCV on their setup and hold tables (T21,
  `runs/models.rst`), and the ECO's test-mode hold repair leaves out only the nets into the
  partitions (T22).
- The top is laid out again on p19's views (t19, a clean build of `8bb8776`), so its netlist and
  views hold the copy tracker's mend, the resets' one-period bound and the models' OCV, with its
  slow clock nets split at the tree stage before the roots are balanced (T23): routed with no
  violation left in the router, core skew 73.6 ps at SS (t17: 76.3 ps at its route).
- The ECO's repair sessions no longer stop on a net whose loads are all kept cells or partition
  pins (T24); the trial of one round's repairs on t19 (t19e) runs through all three modes, with the
  test modes' hold repair reaching every input port but those into the partitions (T22).
- The top's routed-database ECO (`flow/top/eco_repair.tcl`, `flow/top/eco_route.py`) routes only the
  nets that it changed and those over changed cells, holding every other wire (`runs/top_eco.rst`).
  On t15 it had taken up every net again. Its second round on t16e (t16g) closed functional setup
  (+11.1 ps in sign-off) and the test modes.
- The top's port layout (`a13a454`): t16g's DRC has none of t15's edge rules.
- The scan ports in functional mode: the chip holds `scan_in` at 0, and setup to the partitions'
  `scan_out` is left out because each is gated to 0 inside its partition, which the shift simulation
  checks (`6252eab`).
- The top's test-mode budgets count from each scan clock's mean arrival, and each top chain's ports
  are timed on its own phase (t15's -1,965 ps in shift is gone): t16g's sign-off passes every sdc
  item and every port register's skew budget in every mode.
- Hand-off: `make handoff` writes both levels' views and chain definitions, and reads them back: on p19 and t19 `handoff-check` passes (the top's abstract needed the band guard mended for the die-wide bands).
- The top's M9 straps no longer overhang the die (`cc9d016`), and the reserved M6 bands are blocked
  across the whole die width (`c54748e`), built into t17.
- The ECO stage keeps the router's patches (T14): its repair sessions read the SPEF of a session that
  writes nothing, and t16h's sign-off passes the enclosure rules and the GDS's wires that t16g failed.
- The rows at the die's north and south edges lacked via stacks wherever a tap port stood in an M5
  strap's column (T15); rows now keep clear of the ports' keep-out and `check_rail_stacks` holds every
  rail to a stack within 6 um (fails on t16g, passes on t17's floorplan). On t17's first ECO
  database `check-top-ir-func` reads VDD 0.969% and VSS 1.435% against 1.6% (t16g: 1.489% and
  1.879%).

## Open

Every miss of a sign-off check stands in `signoff/pending` with its figure, run and cause.

- t19, the top on p19's views, has no finished ECO stage. Its routed database misses functional
  setup by 113.0 ps on the shared-buffer output registers, test-mode hold by 22.2 ps on scan inputs
  between them, and has 700 pins over the data slew limit in the flow's report. The ECO stage's
  round r1 (one round, `TOP_ECO_ROUNDS=1`) routed its changes on the rebuilt t19: after its first
  route, functional setup -12.9 ps on 2 endpoints, hold -10.5 ps at FF on 4 and 6 slew pins over
  (shift hold -18.7 ps), and 965 markers on the ECO's nets, 233 after the first marker pass. That
  pass routed 895 nets for DRC alone and took setup to -54.8 ps on 81 endpoints and the slew
  misses to 41 pins; which nets lengthened was not traced. The round was stopped in its second
  pass, so no ECO'd t19 has a final database, a GDS or a sign-off run.
- t19's whole sign-off run, in `make signoff` at `bfccb0b`, ended `SIGNOFF FAIL` on three `clocks`
  rows alone, which carried t16g's clock slew and have since been removed; every other item that
  it failed stands in `signoff/pending` with t19's figure.
- DRC after the ECO (T17): the router read each held wire (a special box of shape type NONE) as
  longer than its metal and does not judge end-of-line rules at a held line end, so the ECO runs
  in rounds (`flow/top/eco_round.sh`) whose marker passes route the nets of `eco_drc.py`'s markers
  on the restored database again. On t17's second round they took the markers on the ECO's nets
  from 1,137 to 300 and 135 in two passes; sign-off's deck then reads 21 markers in its windows
  against t16h's 1,177. A third pass that also routed every net within 3 um of a marker made 624
  and was withdrawn. What is left sits in the spine and in the channel over partition 0, where the
  round's setup repair resized a hold buffer to BUFx12f and moved its neighbours in a channel that
  t17's route had left full; the router then ran tap-0 nets on M6 over the partition (2 M6.AUX.3
  markers, 7 LVS shorts). The repairs now leave the cells of those edge channels as routed
  (`edge_channel_cells`, `8d0b6d0`; a trial of the round's repair keeps the channel unchanged and
  reads setup +12.6 ps). No ECO'd top has passed DRC.
- The ECO rounds do not converge on the top's timing. t17's first ECO read setup +4.5 ps and hold
  -16.9 ps (func) and -17.9 ps (test modes); its second round repaired to +29.4 and +10.0 ps and
  routed to setup -34.1 ps, hold -18.6 ps in the test modes and 40 slew pins at SS (505.8 ps). Each
  clock split moves half a net's loads behind a copy, and the core skew rose from 76.3 ps at the
  route to 98.4 and 118.5 ps, which costs the write port's select-to-shared-buffer paths 98 ps of
  skew; and of 16,024 nets that the round routed again with unchanged pins, 145 more than doubled
  in length round held wires. The next build is to meet clock slew at the tree stage on the routed
  wire, so that no split is needed, and to keep the ECO to one round. A full route of every net
  after the repairs (`TOP_ECO_FULL_ROUTE=1`) on round r2's repaired database overflowed the global
  route at the channel over partition 0 only, and its detailed route stayed at 81 to 230
  violations from its fifth to its 26th iteration (stopped in its 27th iteration at 76, so where they
  lie and its timing were not read).
- Clock slew at TT: sign-off's `clocks` check passes t19's clock slew in every mode (`make signoff`
  at `bfccb0b`). The own check `check-clock-top` on t19's tree, split at the tree stage (T23), reads 75.9 ps in func (2 of 16,675
  clock pins over 60 ps, at the split copy of a trunk buffer) and 101.9 ps in shift (8 of 17,659,
  at split copies of the scan roots' buffers), against 81.0 ps and 5 pins, 110.7 ps and 23 pins
  after t17's second ECO round. The ECO's split on t19e took 3 of the 4 functional nets and 7 of
  the 8 shift nets over the target.
- The partition views hide about 10 ps of hold at the top (T18): `write_timing_model` writes each
  clock-to-output arc from the partition's late analysis (p17 at FF: 177.3 ps late, 166.8 ps early
  to `lnk_data[214]`), and the top's timing on the views reads partition-launched hold 8.0 to 8.7
  ps better than flat timing. The ECO repairs hold with 10 ps of margin on the views' reading;
  flat timing judges the result. On t19 without the ECO flat timing reads -2.5 ps on 8 endpoints,
  7 of them such paths.
- The top's static IR drop: sign-off puts each partition's whole current on one node ('tool:' rows,
  tried again with signoff 1.6d on t16g, on t17's first ECO database and on t19, with the same
  node per partition: 3.80% and 3.98% on t19). `check-top-ir` stands in, spreading each
  partition's current along its straps: it passes on t17's first ECO database (VDD 0.969%, VSS
  1.435% against 1.6%) and has not read t19.
- Top shift IR drop, a miss: `check-ir-shift-top` on t19 reads VSS 2.430% at `u_partition4` and
  VDD 2.122% at `u_partition2` against 2.0%, and 3.022% with the partition's 0.592% against 3%.
- Flat timing: t15's 2,480 hold misses inside the partitions are gone on t16e and on t17's first
  ECO database (setup -7.4 ps on 3 endpoints, hold -23.4 ps on 35, all in the top's own registers,
  `runs/top_flat_timing.rst`). It was not run on t17's second round.
- `make signoff` has not reached its summary in any run. The run at `2d0abd9`, from an empty
  build folder on a new machine, built p19 (2 h 10 min) and t19 (5 h 10 min) to their recorded
  figures and passed the partition's whole run (`SIGNOFF PASS`, 29 passed) and each of its own
  checks; when this landed it had just started the top's whole run (5 h 5 min at `bfccb0b` on an
  earlier machine), which the end of its session stops before the top's own checks,
  `handoff-check` and the summary (`runs/top_signoff.rst`). The global route's
  overflow after its repair, 36 over capacity in 24 gcells in the north channel over partition 3,
  does not stop the stage: `check-top-global-route` fails on it, `signoff/pending` lists it, and
  the detailed route leaves no violation.
- The top's 40 chains: 32 hold more than the 280 aimed for (limit 300).
- Mutant survivors. Partition: `u_tracker.release_push[0]` stuck at 1 in the release queue's store,
  which only writes the empty tail place again (or, with the queue full, the head's place, whose
  copy `front_q` already holds), so no run can expose it. Top: `write_valid[1]` stuck at 1 in
  `u_write_counters`' copy count, which a legal run cannot expose, and `!drop_free` stuck at 1 in
  `u_partition3.u_release.drop_reads`. By reasoning, that mutant only adds a link-table read when a
  dropped copy's last cell is freed without one, which costs release rate but changes no data, and
  the top bench does not measure the partition's loaded release rate. The tracker's two order queues
  added a third, `drop_push[1]` inverted in `u_partition4.u_release.drop_store` for place 7 of the
  drop queue under a pop. That store matters only when a pair of drops arrives in the cycle of a pop
  with seven copies queued, and the tracker moves a pair only when the count will be six or less, so
  by reasoning no legal run reaches it (a probe in every partition of the top bench never saw that
  state; no proof was run).
- The partition holds about twice its estimated cells (about 7,000 registers with enables), and the
  top synthesizes to 37,040 instances against the plan's 32,000.
- Known weaknesses of the verification: the `exhaust` run reaches an empty pool with a margin of two
  refused copies at a tracker depth of 16; the top bench switches `test_mode` once, under both resets;
  the top's `verdicts` run sends a released copy ending at cell 128 or above through every tracker
  entry on lane 0 but misses entry 1 on lane 1 in five partitions, and it catches mutant 29 (a last
  cell's bit 7 lost) only by its drain time-out; `partition:outcome_queues` accepts two or three
  entries and released copies in case B, where the mend gives exactly three.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels; `rtl/common` holds the memory, clock-mux and synchronizer wrappers |
| `models/` | behavioural models of the four fakeram macros, used in simulation |
| `tb/` | testbenches and the transaction-level reference model |
| `murphi/` | the link and cell-pipeline protocol models |
| `constraints/` | SDC of both levels, modes `func`, `shift` and `capture` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, their make fragments and the hand-off |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/`, `tests/cases/` | the project's own checks and their bad inputs |
| `doc/` | specification, interface, integration and hand-off notes, design review |
| `runs/` | the table of runs, run records and pictures |

## RTL freeze

The RTL is frozen at commit `7183a24`. One change followed, for a failing locked goal: the
partition's loaded release rate was 450 of 490 cells per 1,000 cycles, because the link table's one
port carried tap writes, the release and the drop walk's reads. In `a95653f` the drop walk frees a
copy's last cell without a read when that cell's address comes from a register, and the loaded
release reads 501; `murphi/cell_pipeline.m` takes the same rule.

A second change mends the copy tracker, whose verdict outcomes did not leave as the interface
states: one order queue moved one copy a cycle, so a verdict for both slots each cycle built a
backlog that refused copies with fewer than `TRACKER_DEPTH` awaiting a verdict, and a copy waiting
for a full release or drop queue held up copies bound for the other. The tracker now has an order
queue per outcome, each moving up to two copies a cycle (`90ceea0` to `b25153e`), and the bench's
`tracker` run, which failed before the change, passes (`verdict_pairs` and `outcome_queues` in
`tb/partition_runs.txt`). The partition was laid out again with it (p18).
