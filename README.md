# Egress mirror and sampler

The mirror cuts copies of selected frames out of the eight egress pipes of a 3.2 Tb/s cut-through
switch, holds each copy until the pipe's late FCS verdict, and writes released cells into the shared
packet buffer through two 512-bit write ports. It is built in ASAP7 for 1.0 GHz at SS as eight
hardened copies of `mirror_partition`, one per pipe, and a top level, `mirror_top`, that merges their
links and hosts the register port. `doc/specification.rst` explains the design and
`doc/interface.rst` specifies its ports and registers.

![mirror_partition routed, run p11](runs/partition_final.png)

![mirror_top routed, run t15](runs/top_final.png)

The design is **not signed off**. Both levels were built from a clean checkout (p11 and t15). The
partition (run p11, final stage rerun as p13) has GDS and views per corner, and its whole `signoff
run` ends in `SIGNOFF OPEN`: 26 checks pass, and the static IR drop at four small macros (0.94%
against 0.8%) and the loaded release rate stay open (`runs/partition_signoff.rst`). The top (run
t15, on p11's views) has been carried through port buffering, scan stitching, the clock tree,
global route with repair and a detailed route that converged to no violation, to GDS
(`build/top/final.gds`, scripts of `1ef130f`). Its whole `signoff run` (3 hours 43 minutes, repository
at `370d39e`) ends in `SIGNOFF FAIL`: 18 checks pass, and every failing item stands in
`signoff/pending` (`runs/top_signoff.rst`). The layout misses (2 LVS shorts, 430 routing shorts, DRC on
the edges) come from ports that touch the core grid; the timing misses from repair that ended before
the route (functional setup -51.1 ps, hold -200.9 ps) and from test-mode port delays that count from
the scan clock's edge (hold -961.8 ps, the sdc items); clock slew at TT is 244.5 ps. Fixes for the
grid and a repair stage after the route are committed and not yet built into a routed top. RTL freeze is declared at commit `7183a24` (below).

## Targets and results

Figures come from the runs named in `runs/runs.csv`, each with its commit. The partition's
layout figures come from run p11 (a clean checkout with the scripts of `6aa8199`) and its final
stage p13 (`2817b47`), its sign-off figures from the whole runs on p11 and p13
(`runs/partition_signoff.rst`). The top's figures come from run t15 (synthesis of the RTL frozen at
`7183a24`, scripts of `1ef130f`, on p11's views; `runs/top_route.rst`) and its own checks on t15's
final database, and its whole sign-off run (repository at `370d39e`, `runs/top_signoff.rst`),
except where a row names t13, the earlier pass, whose whole sign-off run did not finish. Bench, coverage and mutant figures come from the whole runs'
function checks and from CI on the RTL of `7183a24`.

| target | limit | measured | source |
|---|---|---|---|
| core clock, partition, SS, 5% OCV, 30 ps | 1.0 ns, slack >= 0 | +77.8 ps routed (+77.8 in signoff, every mode) | p13, whole signoff run |
| hold, partition | >= 0 | +1.3 ps at FF and +13.2 ps at SS in the flow, +2.7 ps in signoff (p11: -21.1 ps, below) | p13, whole signoff run |
| core clock, top | 1.0 ns, slack >= 0 | -1.1 ps after global placement (within the -50 ps allowed there); -141.5 ps after the tree, -183.2 ps at global route (the configuration data); routed: -51.1 ps at SS in functional mode (95 endpoints, the shared-buffer outputs), the same in the flow once it reads the extraction (the flow's earlier +188.7 ps counted no wire); shift and capture -652.6 ps on inputs, -1,965.4 ps on `scan_out[357]` | t15, whole signoff run |
| hold, top | >= 0 | -230.4 ps after the tree and its 12,838 hold buffers in the three modes; -185.6 ps at global route; routed: -200.9 ps at SS and -176.2 ps at FF in functional mode (138 and 337 endpoints, scan inputs into the chains), -961.8 ps at SS in shift and capture on about 4,990 port inputs whose test-mode delays count from the scan clock's edge | t15, whole signoff run |
| top clock tree | port registers within 50 ps of their mean; clock slew at TT at most 60 ps | on the global-route estimate latency 741 to 1,110 ps at SS, skew 369.0 ps inside the core root; extracted 656 to 996 ps (mean 782), skew 340.4 ps; the register root within 6 ps of the core root's arrival (balance.tcl, 27 buffers); port skew 164.4 ps (the register port's returned-data registers), clock slew 244.5 ps at TT on 587 of 11,071 pins | t15, whole signoff run and `timing.tcl` of `99f10ba` |
| top global route | no overflow | no overflow, 16.8% of resources (M2 43.8%), repair on the placement's estimate and every net routed again | t15 |
| top detailed route | no violation | none after 36 iterations (23,391 after the first; t13 was stopped with 6,227), no antenna violation, 89 minutes at 10 threads | t15 |
| partition clock tree | clock-pin slew at TT at most 60 ps; port registers within 50 ps of their mean | mean latency 210 ps at SS, skew 29.0 ps, port-register skew 15.7 ps; slew 27.5 ps at the worst register pin, 47.1 ps at the worst tree pin (own check, none over 60; p8 had 77.9 ps on 16 pins) | p13, whole signoff run; p11, `check-clock-partition` |
| partition instances | about 25,000 (ceiling 50,000) | 49,183 at synthesis, 59,399 routed | signoff size, p13 |
| top instances | about 16,000 (ceiling 32,000) | 37,040 at synthesis, over the plan's ceiling and within sign-off's bar of 1.5 times; 55,506 placed with 6,354 port buffers, 71,150 routed | t15 |
| partition utilization | 52% | 55.7% routed (52.2% placed) | p11 |
| SLVT share | at most 32% of cells | 7.2% of partition cells | p11, `check-cells-partition` |
| static IR drop, partition | 0.8% at the workload's power | 0.94% VDD, 0.91% VSS, at the supply nodes of the slots' four small macros; every standard cell under 0.6% (fails; p8: 2.14% and 1.76%) | p13, whole signoff run |
| shift-mode IR drop, partition | 1.0% at 1.25 times an alternating shift | VDD 0.416%, VSS 0.512% (p8: 0.944% and 1.010%) | p11, `check-ir-shift-partition` |
| SLVT share, top | at most 32% of cells | 8.7% of the top's cells, 7.4% with the partitions | t15, `check-cells-top` |
| flat timing, top with partitions | slack >= 0 | setup -72.1 ps at SS (133 endpoints, worst a shared-buffer output), hold -201.0 ps at FF (2,835 endpoints, 2,480 of them inside the partitions), 546,422 instances (t13: -166.9 and -262.5 ps) | t15, `check-flat-timing` |
| static IR drop, top | 1.6% | 4.338% VDD, 4.383% VSS at the node of partitions 6 and 4 where the analysis puts each partition's whole current (t13: 4.555% and 4.548%, with the top's own cells at most 0.53%; maps of t13 `runs/top_ir_vdd.png`, `runs/top_ir_vdd_4mv.png`) | t15, whole signoff run |
| shift-mode IR drop, top | 2.0% at 1.25 times an alternating shift, 3.0% with the partition's | VDD 2.179% at `u_partition6`, VSS 2.475% at `u_partition4` (fails; each partition's current sits on one node), 2.987% with the partition's 0.512% (passes; t13 3.547%) | t15, `check-ir-shift-top` |
| clock slew, top | 60 ps at TT | 287.1 ps, 1,061 of 13,781 clock pins over (fails; t13 314.2 ps), the worst on one branch under partition 1's clock mux | t15, `check-clock-top` |
| DRC, LVS, antennas, partition | clean | DRC clean on 58 of 288 windows, LVS by trace passes, the kit has no antenna rules | p13, whole signoff run |
| DRC, LVS, routing, top | clean | detailed route with no violation; sign-off: DRC fails on 5 rules at the die's edges (M4, M5 and M6 pins against the grid) on 733 of 3,663 windows, LVS 2 shorts and routing 430 shorts, all where ports touch the core grid; no open net | t15, whole signoff run |
| top write rate, sustained workload | 1,960 cells per 1,000 cycles | 2,000 | `top:workload` |
| partition release rate, release only | 490 cells per 1,000 cycles | 500 | `partition:release` |
| partition release rate, a third of beats kept | 490 (locked goal) | 450 (open) | `partition:release_loaded` |
| bench coverage | 90% lines and branches | passed on both levels | `signoff --only coverage` |
| mutants | 85% of 30 and 70% of 20 | both levels pass, with survivors (below) | `signoff --only mutants` |
| CI time | about 20 minutes | 10 min 29 s in a clean clone of `cf757b7` beside the partition's route (16 min 50 s at `5a36804`) | `runs/ci.rst` |
| scan chains | at most 300 flops (280 aimed) | partition 40 chains of 261 or 262; top 40 chains, longest 294 | p11, t15 |
| scan shift simulation | every chain, no error | partition final netlist: 40 chains, 6,757 bits compared, no error; top: all 360 chains on the four phases, 71,705 bits compared, no error, on t15's final netlist with the partition's final netlist (494 s) | p11 and t15, `check-scan-partition`, `check-scan-top` |
| four-state reset simulation | no unknown control output | RTL of both levels, the partition's final netlist (1,204 checks) and the top's final netlist with it (1,030 checks) pass; p8's and t13's final netlists had left 25 of 40 and 222 of 360 `scan_out` bits unknown | `scripts/sim_checks.mk`, p11 and t15 |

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
| `make -f flow/top.mk top-stitch`, `top-cts`, `top-route`, `top-final` | the same stages at the top; with `TOP_ECO=1` a repair stage on the routed database's extraction (slew, setup and hold in func, hold in shift and capture, `flow/top/eco_repair.tcl`) and a reroute of the nets that changed (`eco_route.tcl`) come between route and final. Its repair ran on t15; its reroute did not finish there (the detailed router took up every net again), so it is off by default |
| `make -f flow/top.mk top-floorplan-check-bad` | the bad case of the floorplan's port-to-grid clearance check: a VSS strap over the west pins must be rejected |
| `TOP_ROUTE_SETUP_FLOOR_PS=-1000 TOP_ROUTE_REPAIR=0 TOP_ROUTE_HOLD_REPAIR=0 TOP_ROUTE_ALLOW_CONGESTION=1 TOP_ROUTE_ITERATIONS=1 TOP_ROUTE_ALLOW_DRC=1` | first-pass switches of the top's global and detailed route, which carry a top that misses timing or routing on to GDS; run t15 used `TOP_THREADS=10` in every stage, `TOP_ROUTE_REPAIR_MODE=reroute TOP_ROUTE_SETUP_FLOOR_PS=-1000 TOP_ROUTE_HOLD_REPAIR=0` at global route and `TOP_ROUTE_ALLOW_DRC=1` with the full iteration count at detailed route |
| `make partition-views PARTITION_BUILD=$PWD/build/partition_p13 PARTITION_VIEWS=$PWD/build/views_p13` | a trial build of the partition beside the main one (runs p9 to p13; p12 and p13 were copies of p11's folder with the stage stamps' paths rewritten, so that only the final stage ran) |
| `make -f flow/top.mk top-place TOP_BUILD=build/top_t16 TOP_PARTITION_BUILD=build/partition_p13 TOP_PARTITION_VIEWS=build/views_p13` | a trial build of the top on such a partition |
| `TOP_ROUTE_REPAIR_MODE=reroute` | repair at the top's global route on the placement's wire estimate, then every net routed again, for when the incremental router stops with GRT-0229 (run t15: 7 minutes, no overflow) |
| `signoff run signoff/mirror_partition.toml -D build=build/partition_p13 --out build/signoff/p13` | sign-off of a trial build; the top's configuration takes `build`, `partition_build` and `partition_views` |
| `make -f scripts/sim_checks.mk check-reset-partition` (and the other targets there) | the four-state reset and scan shift simulations, and their bad cases |
| `make -f scripts/layout_checks.mk check-layout` (and `check-layout-bad`) | utilization, Vt mix and flops per phase, clock skew, insertion delay and slew at every tree pin, flat timing, shift-mode IR drop, and their bad cases |
| `python3 scripts/ir_map.py NET.voltage.csv --supply 0.7 --out map.png` | a picture of the worst drop per pixel from a static IR analysis |
| `make signoff` | both levels from a clean checkout to GDS and views, the full `signoff run` of each level and the own checks (outside CI, several hours); without the switches above it stops at the top's global route while setup there misses by more than 30 ps |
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

## RTL freeze

The RTL is frozen at commit `7183a24`. Run t13 met placed timing at the top with a floorplan change
alone, and the later stages of t13 and t15 have made no RTL change; the configuration data's
setup at the top's tree (-141.5 ps in t15) and the partition's loaded release rate are the reports
that may yet call for one. From here on an RTL change needs a
reason from a report, a review finding or a failing test, named in its commit.

## Open items

Every miss of a sign-off check stands in `signoff/pending` with its figure, the run that gave it and
its suspected cause. In short:

- The partition (p13) fails only its static IR drop in sign-off: 0.94% on VDD and 0.91% on VSS
  against 0.8%, at the supply nodes of the two slots' sampler and descriptor macros, each reported
  at one node at the macro's centre, while every standard cell reads under 0.6%
  (`runs/partition_signoff.rst`, map `runs/partition_ir_vdd.png`). The M5 straps at 2.7 um (p9)
  took it from 2.14%. Those macros now have M5 straps of their own at 0.9 um (`1ddd869`: 9
  straps a net and 162 M4-to-M5 vias on VDD over the sampler macro instead of 3 and 54), tried to
  the floorplan, the floorplan rules and the early sign-off. Run p14 (clean synthesis with them, equal to p11 up to the tree) ended its detailed route with one short on M4 at `u_stage2`'s macro (net4346), which two rounds of rerouting the net (`f1c1ffd`) did not clear, so it has no final database and the drop with the new straps is unmeasured; its first two routes were killed by the kernel for memory beside the top's runs. Clock slew at TT (77.9 ps in p8), the `scan_out` bits unknown after reset (p8's final
  netlist), hold on two scan inputs and the port-register skew (p11) are closed.
- p11's final stage had swapped seven clock buffers to RVT, the root among them, while it added
  hold margin by threshold swaps; that cost 30 ps of hold on two scan inputs and put ten tap
  registers 53.7 ps from the port registers' mean. The swap now leaves the tree alone (p12), and a
  net over the slew limit gets an SLVT driver (p13). The top's run t15 is built on p11's views and
  GDS, since it had started when this was found.
- The partition's loaded release rate is 450 of 490 cells per 1,000 cycles (417 before the bench's
  register accesses moved to a process of their own, which reorders its random draws); the six-cell
  FIFO's eleven-cycle loop is stretched by tap writes.
- The top's whole `signoff run` on t15 (`runs/top_signoff.rst`) ends in `SIGNOFF FAIL` with every
  failing item in `signoff/pending`. Layout: LVS finds 2 shorts (VSS and VDD each joined to three
  side pins), routing 430 shorts (VSS to the west edge's M4 pins) and DRC five rules at the die's
  edges: ports touch the core grid, since pdngen does not treat a port as an obstruction and the
  first VSS strap's via stack crosses the west pins. `a13a454` moves the M5 pattern clear of both
  edges, keeps every strap off the ports while pdngen runs, and checks the clearance after the
  grid (t15's floorplan fails that check; a trial floorplan passes it); no routed top has it yet.
- The top's timing. The flow's routed timing had read the extraction without loading it into the
  timer, so every wire counted as zero (+188.7 ps and -92.2 ps in t15's first record); read
  through a SPEF (`99f10ba`) it equals sign-off: functional setup -51.1 ps on the shared-buffer
  outputs (flat timing -72.1 ps) and hold -200.9 ps at SS on scan inputs into the chains (flat
  -201.0 ps, 2,480 of its 2,835 misses inside the partitions). Repair ended at global route and
  the tree's hold repair stopped short, so `46004e3` adds a repair stage on the routed database's
  extraction. In shift and capture the port delays count from the scan clock's edge while
  sign-off reads them against the mean arrival (the four sdc items); that leaves 4,992 port
  inputs, 4,096 of them the partitions' taps, missing hold by up to 961.8 ps, and `scan_out[357]`
  1,965.4 ps of output setup from the far east of the die. The crossings entry for the end of the
  reg_clk chain names t13's chain end and matches nothing in t15.
- Clock slew at TT on the top is 287.1 ps in the own check at every tree pin and 244.5 ps at the registers in sign-off (limit 60), 1,061 of 13,781 clock pins over, the worst
  on one branch of twelve leaves under partition 1's clock mux; the tree has no slew target. Port
  skew at SS is 164.4 ps in functional mode (the register port's returned-data registers) and
  280.7 ps against 250 in the test modes.
- Shift-mode IR drop of the top on t15 is 2.179% on VDD and 2.475% on VSS against 2.0% (with the
  partition's own, 2.987% against 3.0% passes), and the static drop in sign-off is 4.34% on t15
  (4.55% on t13): both analyses put each partition's current on one node at its centre.
- Slew at SS is over 320 ps on 741 pins (worst 471.8 ps at a link-data register's input) and at TT
  on 2, after a last slew repair on the global-route estimate (whole run on t15); the repair stage
  of `46004e3` repairs slew on the routed extraction.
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
  each, and clock gating them would save about 10,000 cells. The top synthesizes to 37,040 instances
  against the plan's ceiling of 32,000.
- CI: a clean clone of 5a36804 ran `make ci` in 16 minutes 50 seconds on a new machine, at
  `nice -n 10` beside the top's detailed route (`runs/ci.rst`); its longest part is the partition's
  flow to global placement with the early sign-off (1,005 s). The partition's function checks had
  been the longest (1,829 s at 8f04aa5), because its bench compiled as one C++ function of 6 MB; the
  bench now starts its register accesses, quiescence waits, counter checks and each run in
  processes of their own, and compiles in under a minute.
- Known weaknesses of the verification: the `exhaust` run reaches an empty pool with a margin of two
  refused copies at a tracker depth of 16; the top bench switches `test_mode` once, under both resets.
