# Egress mirror and sampler

The mirror cuts copies of selected frames out of the eight egress pipes of a 3.2 Tb/s cut-through
switch, holds each copy until the pipe's late FCS verdict, and writes released cells into the shared
packet buffer through two 512-bit write ports. It is built in ASAP7 for 1.0 GHz at SS as eight
hardened copies of `mirror_partition`, one per pipe, and a top level, `mirror_top`, that merges their
links and hosts the register port. `doc/specification.rst` explains the design, `doc/interface.rst`
specifies its ports and registers, and `doc/integration.rst` and `doc/handoff.rst` are the notes for
the chip team.

![mirror_top with its eight partitions, run t16h](runs/top_final_t16h.png)

The partition is signed off: its whole `signoff run` on p17 ends in `SIGNOFF PASS`. The top is
**not signed off**, so release 1.0 is not declared. Its best routed database is t16h, the fixed ECO
stage on t16's route, read by a grouped sign-off run (drc, lvs, slack, clocks, electrical, levels,
parasitics, corners): the router's patches are kept, so the enclosure rules and the GDS's wires that
t16g failed now pass, and setup passes in every mode and corner; hold misses by 3.1 ps (func) and
5.0 ps (shift, capture) at FF, 18 pins are over the slew limit at SS, clock slew is over 60 ps at
TT, and the ECO route leaves spacing markers against the wires that it holds (T17). T17's cause is
found: the router read each held wire as longer than its metal (`runs/top_eco.rst`), and the ECO now
runs in rounds whose marker passes route the markers' nets again until none is left. t17, a new top
build with the reworked tree, the edge-row grid fix and the ECO's clock split, is in its second
ECO round (marker passes running at this commit) and has had no sign-off run. The figures below come
from the repository at `b6ac6f8` and the runs that each row names (`runs/runs.csv` gives each
run's commit).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| partition setup, SS, 5% OCV, 30 ps uncertainty | slack >= 0 at 1.0 ns | +79.2 ps in every mode | p17, whole sign-off run (`e4cba0d`) |
| partition hold | >= 0 | +7.3 ps in every mode | p17, whole sign-off run |
| partition clock tree | slew 60 ps at TT, port registers within 50 ps | tree pins 46.7 ps at worst, port-register skew 15.7 ps | p17 `check-clock-partition`; p13 |
| partition size | die at most 28,000 um2 | 27,443 um2, 55.7% of cells routed, 58,742 instances | p17 |
| partition static IR drop | 0.8% at the workload's power | VDD 0.55%, VSS 0.66% | p17, whole sign-off run |
| partition shift IR drop | 1.0% at 1.25 times an alternating shift | VDD 0.39%, VSS 0.46% | p17 `check-ir-shift-partition` |
| partition release rate, a third of beats kept | 490 cells per 1,000 cycles | 501 | `partition:release_loaded` |
| top write rate, sustained workload | 1,960 cells per 1,000 cycles | 2,000 | `top:workload` |
| top functional setup | slack >= 0 at 1.0 ns | passes at every corner in sign-off; +3.0 ps at SS on the flow's extraction (t16g +11.1 ps, t16 -81.5 ps) | t16h, grouped sign-off run |
| top functional hold | >= 0 | -3.1 ps at FF on one endpoint, a scan input inside link slice 2 (t16g -3.2 ps, t16e -25.0 ps) | t16h, grouped sign-off run |
| top shift and capture | slack >= 0 | setup passes; hold -5.0 ps at FF on 3 scan inputs between shared-buffer registers, in both modes (t16g +2.0 ps; t15 -1,965.4 and -961.8 ps) | t16h, grouped sign-off run |
| top data slew | 320 ps at every corner | 18 pins over at SS, worst 354.9 ps at `sbuf0_data[476]` D (t16g: 72 pins, 380.3 ps; t15: 741 pins) | t16h, grouped sign-off run |
| hold between scan phases | >= 0 | between phases +1,236.5 ps or more; within phase 0 -5.0 ps at FF on 3 endpoints at the top's own registers; capture at SS not run (stopped for memory) | t16h `check-shift-hold` |
| top clock tree | port registers within 50 ps, slew 60 ps at TT | every register within 300 ps of its clock's mean in every mode and corner; clock slew at TT 134.7 ps at a leaf buffer's input, 276 of 15,427 tree pins over 60 ps in func, 167.9 ps and 302 of 16,167 in shift (t16g in sign-off: 128.22 ps on 22 register pins; t15: 287.1 ps on 1,061 pins); sign-off's clocks check on t16h had not reported at landing | t16h `check-clock-top`; t16g, whole sign-off run |
| top detailed route | no violation | the router reports none after the ECO route's second pass on the 4 nets that 5 markers named, but it does not judge the wires that it holds (T17) | t16h |
| top DRC, LVS, grid in sign-off | clean | LVS passes; DRC fails 4 rules along the spine: 320 M2 and 683 M3 corner-spacing markers, 170 M4 and 4 M5 spacing markers in 733 of 3,663 windows, left by the ECO route against its held wires (T17); the lost patches of t16g (42,305 V1 enclosure markers, 7 GDS shapes) are gone; grid passed on t16g | t16h, grouped sign-off run; t16g |
| top size | die at most 360,000 um2 | 359,184 um2 (983.232 x 365.310 um) | t16 |
| top static IR drop | 1.6% at the workload's power | sign-off hangs each partition's current on one node ('tool:' rows, 3.78% and 3.95% on t16g and again on t17); `check-top-ir` at 1.25 times: VDD 0.969%, VSS 1.435% (t16g: 1.489% and 1.879% on the edge rows whose rails lacked via stacks, T15) | t17's first ECO database, `--only power,ir` and `check-top-ir-func` (`74f30e8`) |
| top shift IR drop | 2.0% at 1.25 times an alternating shift | VDD 0.372%, VSS 0.485% (t16e: 0.386% and 0.491%; t15: 0.816% and 0.848%) | t17's first ECO database, `check-top-ir-shift` |
| combined IR drop, both levels | 3% at 1.25 times | func VDD 1.66%, VSS 2.25%; shift 0.77% and 0.95% | p17 (functional figures times 1.25) with t17's first ECO database |
| flat timing, top with partitions | slack >= 0 | setup -58.5 ps (36 endpoints), hold -25.0 ps at FF (25 endpoints), every miss in the top's own registers and none inside the partitions (t15: -72.1 and -201.0 ps, 2,480 hold misses inside the partitions); on t16h the check was stopped by the kernel's memory handler | t16e `check-flat-timing` |
| scan chains | at most 300 flops (280 aimed) | partition 40 of 261 or 262; top 40, longest 294 | p17, t16 |
| scan shift simulation | every chain, all four phases | 360 chains, 73,081 bits compared, none wrong, every `scan_out` 0 once `scan_en` falls | p17, t16 `check-scan-top` |
| four-state reset simulation | no unknown control output | both levels' RTL and final netlists pass | p17, t15 |
| bench coverage and mutants | 90% lines and branches; 85% of 30 and 70% of 20 mutants | pass on both levels, with survivors listed below | CI |
| CI time | about 20 minutes | 12 min 52 s in a clean clone of `6bd2ab9`, beside the top's ECO route | `runs/ci.rst` |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` signs a
level off. It also uses Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout's Python module and the OpenROAD flow scripts' ASAP7 platform in `$FLOW_HOME/platforms/asap7`,
used in place. `make model` needs Debian's `rumur`. `.ci/run` installs the Debian packages it uses.

## Building

| command | what it does |
|---|---|
| `make ci` | the test command of CI: function checks of both levels, the partition flow through global placement, `signoff --early` on both levels and the floorplan rules |
| `make signoff` | both levels from a clean checkout to GDS, the whole `signoff run` of each, the own checks and the hand-off views (outside CI, more than ten hours) |
| `make handoff` | the hand-off views of both levels from their final databases under `build/handoff`; `make handoff-check` reads them back and `make handoff-check-bad` shows each read-back rejecting its bad case |
| `make partition-place`, `partition-stitch`, `partition-cts`, `partition-route`, `partition-final`, `partition-views` | the partition's stages |
| `make -f flow/top.mk top-place`, `top-stitch`, `top-cts`, `top-route`, `top-eco`, `top-final` | the top's stages; `top-eco` repairs on the routed database's extraction and routes only what it changed, keeping every other wire (`TOP_ECO=0` skips it) |
| `make -f scripts/sim_checks.mk check-scan-partition check-scan-top check-sim-bad` | the shift simulation from the chain-definition files, and the simulations' bad cases; `check-reset-*` are the four-state reset simulations |
| `make -f scripts/layout_checks.mk check-layout check-layout-bad` | cells, Vt mix and flops per phase, clock tree, flat timing, shift IR drop, hold between scan phases, and their bad cases |
| `make check-top-ir check-top-ir-bad` | the top's static IR drop with each partition's current along its straps, standing in for sign-off's IR items |
| `make model` | both Murphi models |

Each stage saves a database under `build/` and runs again only when its inputs' content changes. A
trial build takes other folders, for example `make -f flow/top.mk top-place TOP_BUILD=build/top_t17
TOP_PARTITION_BUILD=build/partition_p17 TOP_PARTITION_VIEWS=build/views_p17`, and the sign-off
configurations take `-D build=...` (the top's also `partition_build` and `partition_views`).

## Closed

- The partition signs off at p17, with its own checks passing (reset simulation, shift simulation,
  cells, clock tree, shift IR drop). Its loaded release rate was fixed in the RTL (`a95653f`, the
  one change after the freeze) and its IR drop in the floorplan (`d2fac36`).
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
- Hand-off: `make handoff` writes both levels' views and chain definitions, and reads them back.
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

- No whole sign-off run has finished on the top since t15; t16h was read by a grouped run beside
  t17's route, whose `clocks` check was stopped after 2 hours 10 minutes in its SDC audits to free
  the machine (`runs/top_signoff.rst`). `levels` passes on t16h with p17's whole run.
- DRC after the ECO (T17): t16h reads 1,177 spacing markers along the spine that the ECO route's own
  report does not show. The route holds each kept net as special boxes, and the router read a box of
  shape type NONE as a path reaching half its width past each end, so it judged corner spacing and
  end-of-line rules against a model of each held wire that was longer than its metal
  (`scripts/eco_held_probe.py`: 85 of 133 corner-spacing markers seen in a window, 133 with the
  boxes as COREWIRE, `c1085c4`). The router still misses end-of-line rules at held line ends (26 of
  184 markers in that window), so the ECO now runs in rounds (`flow/top/eco_round.sh`) whose marker
  passes route the nets of `eco_drc.py`'s markers again until none is left on the ECO's nets. A
  pass with the old boxes took t17's 2,272 markers to 1,367 and does not converge. t17's second
  round's first route, with the new boxes, left 1,137 markers on the ECO's nets (296 corner spacing
  against 1,564 with the old boxes; the 663 end-of-line markers are at held line ends); its first
  marker pass (885 nets) left 300, and the second was running at this commit. No ECO'd top has
  passed DRC.
- Top hold and slew after the ECO: -3.1 ps (func) and -5.0 ps (shift, capture) at FF on scan inputs
  in the spine, and 18 slew pins at SS on nets that the reroute lengthened past the repair's
  estimate; a second ECO round on the routed extraction is the next step.
- Clock slew at TT: t16's tree reads 134.7 ps at worst on t16h (276 pins over 60 ps). The ECO stage
  now splits every clock net with a pin over 50 ps at TT on its extraction (`eco_clock.tcl`, T16).
  t17's reworked tree routed reads 222 pins over 50 ps on 37 nets at 88.2 ps at worst (t16: 496
  on 59 at 123.5 ps), and 36 were split. After the split the own check reads 5 pins over 60 ps at
  TT in func (85.9 ps at worst) and 28 in shift (183.2 ps, on the balance strings ahead of the
  partition muxes' test inputs, which the split, reading the functional mode, never saw). Each
  ECO round now splits in func and then in shift: t17's second round split 14 of 18 nets over 50 ps
  in shift (183.9 ps at worst); nets of one load get a repeater from `aca5211` on.
  The reworked tree costs latency (core about 110 ps longer than t16's at the tree stage), its
  test-mode roots balance to 877 ps against t16's 652, which cost 11,768 hold buffers in shift and
  capture against 1,595, and t17's core skew after the ECO is 98.4 ps at SS.
- t17 after its ECO: setup +4.5 ps, hold -16.9 ps (func) and -17.9 ps (shift, capture) at FF on
  the flow's extraction, 29 slew pins at SS; the ECO's hold repair stopped at -27.7 ps on its own
  reading (RSZ-0064).
- The top's static IR drop: sign-off puts each partition's whole current on one node ('tool:' rows,
  tried again with signoff 1.6d on t16g and on t17's first ECO database, with the same figures).
  `check-top-ir` stands in and passes on t17 (VDD 0.969%, VSS 1.435%); both levels together stay
  within 3% (1.66% and 2.25%). Shift on t17: 0.372% and 0.485% against 2.0%.
- Flat timing: t15's 2,480 hold misses inside the partitions are gone on t16e, whose trunk tree
  delivers the clock to the partitions balanced (`runs/top_flat_timing.rst`); its 36 setup and 25
  hold misses were all in the top's own registers. On t16h the check was stopped for memory.
- `make signoff` has not been run from a clean checkout. The top's global route now repairs in
  the reroute mode that t16 and t17 used, with a route floor of -120 ps (t17: -109.3 ps on `rst_n`,
  closed by the ECO), by default (`b96cc54`); t17's route needed no `TOP_ROUTE_ALLOW_DRC`.
- The top's 40 chains: 32 hold more than the 280 aimed for (limit 300).
- Mutant survivors. Partition (p17): `u_tracker.release_push` stuck at 1 in the release queue's
  tail store, a slot that nothing reads while it is written. Top (t16 run): `write_valid[1]` stuck
  at 1 in `u_write_counters`' copy count, which a legal run cannot expose, and `!drop_free` stuck at
  1 in `u_partition3.u_release.drop_reads`. By reasoning, that mutant only adds a link-table read
  when a dropped copy's last cell is freed without one, which costs release rate but changes no
  data, and the top bench does not measure the partition's loaded release rate.
- In capture mode the reset synchronizers are bypassed and the top runs on the 5 ns scan clock, so
  the 8-cycle minimum reset does not flush the write port's field pipeline there; the interface gives
  no minimum per mode.
- The partition holds about twice its estimated cells (about 7,000 registers with enables), and the
  top synthesizes to 37,040 instances against the plan's 32,000.
- Known weaknesses of the verification: the `exhaust` run reaches an empty pool with a margin of two
  refused copies at a tracker depth of 16; the top bench switches `test_mode` once, under both resets.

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
