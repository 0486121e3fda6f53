# Egress mirror and sampler

The mirror cuts copies of selected frames out of the eight egress pipes of a 3.2 Tb/s cut-through
switch, holds each copy until the pipe's late FCS verdict, and writes released cells into the shared
packet buffer through two 512-bit write ports. It is built in ASAP7 for 1.0 GHz at SS as eight
hardened copies of `mirror_partition`, one per pipe, and a top level, `mirror_top`, that merges their
links and hosts the register port. `doc/specification.rst` explains the design and
`doc/interface.rst` specifies its ports and registers.

![mirror_partition routed, run p8](runs/partition_final.png)

![mirror_top after global placement (run t12)](runs/top_place.png)

The design is **not signed off**. The partition has been carried to GDS and hand-off views (run
p8) and through two full `signoff run`s, which fail only the clock slew at TT and the static IR drop
and leave the loaded release rate open. The top has been placed on the partition's final views
(runs t7 to t12), and one placement (t10) has been taken through scan stitching, the clock tree and
global routing as a first pass of those scripts. The top has no detailed route, GDS or full sign-off
run yet, its placed timing misses by 81 to 529 ps in the register port, and RTL freeze is not
declared.

## Targets and results

Figures come from the runs named in `runs/runs.csv`, each with its commit. The partition's
layout figures come from run p8 (scripts of `8da4bbe`) and its sign-off figures from the full runs
at `5bc244f` (`runs/partition_signoff.rst`). The top's placement figures come from runs t7 to t12
(`runs/top_place.rst`, RTL up to `7183a24`), its tree and global route from t10
(`runs/top_route.rst`), and its bench, coverage and mutant figures from the RTL of `7183a24`.

| target | limit | measured | source |
|---|---|---|---|
| core clock, partition, SS, 5% OCV, 30 ps | 1.0 ns, slack >= 0 | +80.0 ps routed (+80.0 in signoff, every mode) | p8, full signoff run |
| hold, partition | >= 0 | +0.6 ps at FF in the flow, +3.3 ps in signoff | p8, full signoff run |
| core clock, top | 1.0 ns, slack >= 0 | -81.2 ps at best after global placement (t9), -529.1 ps in the latest (t12), all on the register port's read register | t9, t12 |
| hold at FF, top | >= 0 | -106.9 ps after the tree in func (credit address registers at the ports), up to -619 ps at input ports in shift and capture | t10 |
| top clock tree | . | latency 428 to 1,097 ps at SS, skew 308 ps, on the t10 first pass | t10 |
| top global route | no overflow | no overflow, 17% of resources | t10 |
| partition clock tree | clock-pin slew at TT at most 60 ps | latency 178 to 261 ps at SS (skew 82 ps); slew 77.9 ps on 16 of 10,443 register pins (fails) | p7, full signoff run |
| partition instances | about 25,000 (ceiling 50,000) | 49,183 at synthesis, 60,318 routed | signoff size, p8 |
| top instances | about 16,000 (ceiling 32,000) | 37,470 at synthesis (t8), over the plan's ceiling and within sign-off's bar of 1.5 times; 63,854 cells after the tree | t8, t10 |
| partition utilization | 52% | 55.9% routed (52.2% placed) | p8 |
| SLVT share | at most 32% of cells | 7.1% of partition cells | p8, `check-cells-partition` |
| static IR drop, partition | 0.8% at the workload's power | 2.14% VDD, 1.76% VSS, at the small macros' pins (fails) | full signoff run |
| DRC, LVS, antennas, partition | clean | DRC clean on 58 of 288 windows, LVS by trace passes, the kit has no antenna rules | full signoff run |
| top write rate, sustained workload | 1,960 cells per 1,000 cycles | 2,000 | `top:workload` |
| partition release rate, release only | 490 cells per 1,000 cycles | 500 | `partition:release` |
| partition release rate, a third of beats kept | 490 (locked goal) | 417 (open) | `partition:release_loaded` |
| bench coverage | 90% lines and branches | passed on both levels | `signoff --only coverage` |
| mutants | 85% of 30 and 70% of 20 | both levels pass, with survivors (below) | `signoff --only mutants` |
| scan chains | at most 300 flops (280 aimed) | partition 40 chains of 261 or 262; top 40 chains, longest 294 | p4, t10 |
| scan shift simulation | every chain, no error | partition final netlist: 40 chains, 6,757 bits compared, no error; top: all 360 chains on the four phases, on the t5 scan netlist | `check-scan-partition`, `check-scan-top` |
| four-state reset simulation | no unknown control output | RTL of both levels pass; the partition's final netlist leaves 25 of 40 `scan_out` bits unknown (fails) | `scripts/sim_checks.mk` |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` signs a
level off. It also uses Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog and the
OpenROAD flow scripts' ASAP7 platform in `$FLOW_HOME/platforms/asap7`, used in place. `make model`
needs Debian's `rumur`. `.ci/run` installs the Debian packages it uses.

## Building

| command | what it does |
|---|---|
| `make ci` | the test command of CI: function checks (bench, coverage, mutants) of both levels, the partition flow through global placement, `signoff --early` on both levels, and the floorplan rules |
| `make tb-partition`, `make tb-top` | the two testbenches, outside sign-off |
| `make partition-place` | synthesis, scan swap, floorplan, grid and global placement of the partition |
| `make partition-check` | floorplan and scan rules on the placed partition, and the two bad cases that must fail |
| `make top-place` | the top on the partition's views under `build/views` once all four exist (its own abstract before that), through global placement |
| `make partition-stitch`, `partition-cts`, `partition-route`, `partition-final`, `partition-views` | scan chains, clock tree, routing, fill and GDS, and the hand-off views under `build/views` |
| `make -f flow/top.mk top-stitch`, `top-cts`, `top-route`, `top-final` | the same stages at the top |
| `make -f scripts/sim_checks.mk check-reset-partition` (and the other targets there) | the four-state reset and scan shift simulations, and their bad cases |
| `make -f scripts/layout_checks.mk check-layout` (and `check-layout-bad`) | utilization, Vt mix and flops per phase, clock skew, insertion delay and slew at every tree pin, flat timing, shift-mode IR drop, and their bad cases |
| `python3 scripts/ir_map.py NET.voltage.csv --supply 0.7 --out map.png` | a picture of the worst drop per pixel from a static IR analysis |
| `make signoff` | both levels from a clean checkout to GDS and views, the full `signoff run` of each level and the own checks (outside CI, several hours) |
| `make model` | both Murphi models (outside CI, about seven minutes) |

`build/` holds every output. Each flow stage saves a database and reruns only when the content of its
inputs changes.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels; `rtl/common` holds the memory, clock-mux and synchronizer wrappers |
| `models/` | behavioural models of the four fakeram macros, used in simulation |
| `tb/` | testbenches and the transaction-level reference model |
| `murphi/` | the link and cell-pipeline protocol models |
| `constraints/` | SDC of both levels, modes `func`, `shift` and `capture` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make fragments |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/`, `tests/cases/` | the project's own checks (floorplan, reset and scan simulation, layout) and their bad inputs |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs, run records and layout pictures |

## Open items

Every miss of a sign-off check stands in `signoff/pending` with its figure, the run that gave it and
its suspected cause. In short:

- Partition clock slew at TT is 77.9 ps on 16 of 10,443 register clock pins against 60 ps. The own
  check finds the inputs of five leaf buffers at up to 108.5 ps, so one branch above them switches
  slowly. The tree was built with no slew target at SS, and a rebuild from the tree is needed.
- Partition static IR drop is 2.14% on VDD and 1.76% on VSS against 0.8%, at the pins of the small
  macros (`runs/partition_ir_vdd.png`). The macro grid needs more M4-to-M5 connections, which means
  a rerun from the floorplan. The own shift-mode script read 0.94% on an earlier database with its
  own feed model, which does not contradict this.
- The partition's loaded release rate is 417 of 490 cells per 1,000 cycles; the six-cell FIFO's
  eleven-cycle loop is stretched by tap writes.
- The partition's final netlist leaves 25 of 40 `scan_out` bits unknown after reset in the four-state
  simulation, because the stitched chains end on data flops without reset (`reset_netlist_partition`).
  Either the chains end on a reset flop or the interface allows an unknown `scan_out` in functional
  mode; neither is done.
- The top's placed timing misses in the register port's read register: -81.2 ps in t9 and -529.1 ps
  in t12. Runs t9 to t12 show one cause in four forms: the port's `clk` side is placed freely, and
  its read register gathers the top registers from the merge end, the partition returns from along
  the spine and the crossing to `csr_rdata` in the west, so whichever source is cut loose ends up
  across the spine. `runs/top_place.rst` gives the next step (a region for the `clk` side beside the
  `reg_clk` region, with its sources pipelined into it).
- The top's first pass (t10) shows a clock tree with 428 to 1,097 ps of latency and 308 ps of skew,
  hold at FF -106.9 ps at the credit address registers, and up to -619 ps of hold at input ports in
  shift and capture, where the flow leaves input ports out of hold repair. Its repair at global route
  and its detailed route had not finished when this landed; the top has no GDS, no hand-off
  netlist and no full `signoff run`, so flat timing, the top's shift IR and the top's four-state
  netlist simulation have not run either.
- The top's function checks (bench, coverage, mutants) pass on the RTL of `7183a24`. `signoff
  --early` passes with the current constraints on a top netlist of `76797ee` or `1fc7a04` (the
  netlist was rebuilt while that run read it). The functional-mode scan budget is 50 ps, because
  sign-off rejects a zero budget.
- The top's 40 chains cannot all stay within the 280 aimed for: phase 0 needs 20 chains and each
  other phase 7, so six chains on `scan_clk3` hold 293 or 294 flops (limit 300).
- Mutant survivors. Partition: `u_tracker.release_push` stuck at 1 in the release queue's tail
  store, a slot that nothing reads while it is written. Top: `write_valid[1]` stuck at 1 in the copy
  count of `u_write_counters`, which a legal run cannot expose, because the scheduler clears
  `write_last` on every idle cycle and a core reset of the minimum length flushes a last flag in
  flight; and `u_partition7.u_allocator.row_push[1]` stuck at 0, inside a partition, which the
  partition's own bench catches but the top bench does not.
- The top bench's twelve runs take 38 to 44 seconds together on the loaded machine, at the 40-second
  aim. In capture mode the reset synchronizers are bypassed and the top runs on the 5 ns scan clock,
  so the minimum reset length of 8 `clk` cycles does not flush the write port's field pipeline in
  that mode; the interface gives no minimum per mode.
- The partition is twice its estimated size: about 7,000 registers with enables cost a multiplexer
  each, and clock gating them would save about 10,000 cells. The top synthesizes to 37,470 instances
  against the plan's ceiling of 32,000.
- CI took 34 minutes in the last clean clone, over the 20-minute aim, mostly for the partition bench's
  compile and the two mutation checks.
- Known weaknesses of the verification: the `exhaust` run reaches an empty pool with a margin of two
  refused copies at a tracker depth of 16; the top bench switches `test_mode` once, under both resets.
- RTL freeze is not declared, because the top's register-port read path still needs a change.
