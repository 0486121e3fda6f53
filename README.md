# Egress mirror and sampler

The mirror cuts copies of selected frames out of the eight egress pipes of a 3.2 Tb/s cut-through
switch, holds each copy until the pipe's late FCS verdict, and writes released cells into the shared
packet buffer through two 512-bit write ports. It is built in ASAP7 for 1.0 GHz at SS as eight
hardened copies of `mirror_partition`, one per pipe, and a top level, `mirror_top`, that merges their
links and hosts the register port. `doc/specification.rst` explains the design, `doc/interface.rst`
specifies its ports and registers, and `doc/integration.rst` and `doc/handoff.rst` are the notes for
the chip team.

![mirror_top with its eight partitions, run t16e](runs/top_final_t16e.png)

The partition is signed off: its whole `signoff run` on p17 ends in `SIGNOFF PASS`. The top is
**not signed off**, so release 1.0 is not declared. Its best routed database is t16e, the repair
stage on t16's routed database, which has had no whole sign-off run. The figures below come from the
repository at `ae178a0` and the runs that each row names (`runs/runs.csv` gives each run's commit).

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
| top functional setup | slack >= 0 at 1.0 ns | -58.5 ps on the flow's extraction, at the shared-buffer output registers (t16 -81.5 ps, t15 -51.1 ps in sign-off) | t16e `timing.tcl` |
| top functional hold | >= 0 | -25.0 ps at FF, on scan inputs between shared-buffer registers (t16 -25.0 ps, t15 -200.9 ps in sign-off) | t16e `timing.tcl` |
| top shift and capture | slack >= 0 | setup +267.2 ps, hold -14.0 ps (t15 -1,965.4 and -961.8 ps in sign-off) | t16e `timing.tcl` |
| hold between scan phases | >= 0 | between phases +1,225 ps or more; within one phase -10.5 ps (phase 0) and -14.0 ps (phase 3) at FF, at the top's own registers | t16e `check-shift-hold` |
| top clock tree | port registers within 50 ps, slew 60 ps at TT | core latency 634.0 to 737.5 ps at SS, skew 103.6 ps; clock slew 173.0 ps at TT at the input of a branch buffer under partition 5's mux copy, 267 of 15,427 clock pins over 60 ps in func (t15: skew 340.4 ps, port skew 164.4 ps, slew 287.1 ps on 1,061 pins) | t16e `timing.tcl`, `check-clock-top` |
| top detailed route | no violation | none, after the ECO route's second pass on the 6 nets that 7 markers named | t16e |
| top routing, LVS, grid in sign-off | clean | no short, grid passes; DRC not run since t15 | t16, `signoff --only routing,lvs,grid` |
| top size | die at most 360,000 um2 | 359,184 um2 (983.232 x 365.310 um) | t16 |
| top static IR drop | 1.6% at the workload's power | sign-off hangs each partition's current on one node ('tool:' rows); `check-top-ir` 2.420% VDD and 2.522% VSS on t15 at 1.25 times, 1.075% and 1.571% on a copy of t15 with the mesh fix | t15 |
| top shift IR drop | 2.0% at 1.25 times an alternating shift | VDD 0.386%, VSS 0.491% with the mesh fix (t15: 0.816% and 0.848%) | t16e `check-top-ir-shift` |
| combined IR drop, both levels | 3% at 1.25 times | func VDD 3.11% and VSS 3.34% on t15's grid, 1.77% and 2.39% on a copy of t15 with the mesh fix; shift 0.78% and 0.95% on t16e | p17 (functional figures times 1.25), t15, t16e |
| flat timing, top with partitions | slack >= 0 | setup -58.5 ps (36 endpoints), hold -25.0 ps at FF (25 endpoints), every miss in the top's own registers and none inside the partitions (t15: -72.1 and -201.0 ps, 2,480 hold misses inside the partitions) | t16e `check-flat-timing` |
| scan chains | at most 300 flops (280 aimed) | partition 40 of 261 or 262; top 40, longest 294 | p17, t16 |
| scan shift simulation | every chain, all four phases | 360 chains, 73,081 bits compared, none wrong, every `scan_out` 0 once `scan_en` falls | p17, t16 `check-scan-top` |
| four-state reset simulation | no unknown control output | both levels' RTL and final netlists pass | p17, t15 |
| bench coverage and mutants | 90% lines and branches; 85% of 30 and 70% of 20 mutants | pass on both levels, with survivors listed below | CI |
| CI time | about 20 minutes | 15 min 17 s in a clean clone of `a7b47a5` | `runs/ci.rst` |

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
  On t15 it had taken up every net again.
- The top's port layout (`a13a454`): t16 has no routing or LVS short in sign-off.
- The scan ports in functional mode: the chip holds `scan_in` at 0, and setup to the partitions'
  `scan_out` is left out because each is gated to 0 inside its partition, which the shift simulation
  checks (`6252eab`).
- The top's test-mode budgets count from each scan clock's mean arrival, and each top chain's ports
  are timed on its own phase (t15's -1,965 ps in shift is gone).
- Hand-off: `make handoff` writes both levels' views and chain definitions, and reads them back.
- The top's M9 straps no longer overhang the die (`cc9d016`), and the reserved M6 bands are blocked
  across the whole die width (`c54748e`, floorplan trial only).

## Open

Every miss of a sign-off check stands in `signoff/pending` with its figure, run and cause.

- The top has had no whole sign-off run since t15, because one takes about four hours alone and the
  ECO stage was finished in this round. A first whole run on t16 was killed by the kernel 20 minutes
  in, when an ECO trial beside it grew to 18 GB. The first job of the next round is a whole run on
  t16e. t16f, the same reroute with the clock nets kept, was stopped in its marker rounds
  (`runs/top_eco.rst`), and the make rule that runs the ECO's two route passes has not run end to end.
- Top timing on t16e's extraction: functional setup -58.5 ps at the shared-buffer outputs, whose
  select registers sit on a leaf about 110 ps later than the output registers, and functional hold
  -25.0 ps between shared-buffer registers whose clocks spread by about 90 ps at FF. Both are the
  top clock tree's skew at the write port (103.6 ps at SS), which is where the next tree work goes.
- The top's static IR drop: sign-off puts each partition's whole current on one node ('tool:' rows).
  `check-top-ir` stands in. Its shift run on t16e reads 0.386% and 0.491%; its functional run has
  not been made on t16 or later, because it reads the power of a top sign-off run. The combined drop of both levels in functional mode was 3.34% on t15's grid against
  3%, and 2.39% on a copy of t15 with the mesh fix.
- Flat timing: t15's 2,480 hold misses inside the partitions, from the derates over the top's tree
  at the tap and verdict registers (`runs/top_flat_timing.rst`), are gone on t16e, whose trunk tree
  delivers the clock to the partitions balanced. Its 36 setup and 25 hold misses are all in the top's
  own registers, the write port's skew above.
- The reserved M6 bands: t16 and its ECO databases still carry the top's M6 straps at the bands'
  heights in the channels. The floorplan fix needs a new top build.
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
