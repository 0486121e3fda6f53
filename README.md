# Egress mirror and sampler

The mirror cuts copies of selected frames out of the eight egress pipes of a 3.2 Tb/s cut-through
switch, holds each copy until the pipe's late FCS verdict, and writes released cells into the shared
packet buffer through two 512-bit write ports. It is built in ASAP7 for 1.0 GHz at SS as eight
hardened copies of `mirror_partition`, one per pipe, and a top level, `mirror_top`, that merges their
links and hosts the register port. `doc/specification.rst` explains the design and
`doc/interface.rst` specifies its ports and registers.

![mirror_partition after global placement (run p3)](runs/partition_place.png)

![mirror_top after global placement (run t2)](runs/top_place.png)

The design is **not signed off**. This tree holds the trial netlist: specification, protocol models,
full-size RTL of both levels with their testbenches, constraints, and the flow through global
placement. Clock trees, routing, GDS and the full sign-off run are the next milestone.

## Targets and results

Figures come from the runs named in `runs/runs.csv`, each with its commit: p3 at `23a2d87`, t3 at `c88105a`, and the bench and mutant figures at `c88105a`.

| target | limit | measured | source |
|---|---|---|---|
| core clock, partition, SS, 5% OCV, 30 ps | 1.0 ns, slack >= 0 | +117.9 ps after global placement, ideal clocks | run p3 |
| core clock, top | 1.0 ns, slack >= 0 | -650.2 ps after global placement: the core reset and the register-port counters cross the die | run t3 |
| hold at FF | >= 0 | not run (needs the clock tree) | . |
| partition instances | about 25,000 (ceiling 50,000) | 49,192 at synthesis, 48,454 placed | p3 |
| top instances | about 16,000 (ceiling 32,000) | 36,354 at synthesis, over the ceiling: eight link slices of 881 flops and the two write ports | t3 |
| partition utilization | 52% | 52.2% (core 231.1 x 115.6 um) | p3 |
| SLVT share | at most 32% of cells | 8.8% of placed partition cells | p3 |
| top write rate, sustained workload | 1,960 cells per 1,000 cycles | 2,000 | `top:workload` |
| partition release rate, release only | 490 cells per 1,000 cycles | 500 | `partition:release` |
| partition release rate, a third of beats kept | 500 (second review, case 3) | 417 | `partition:release_loaded` |
| bench coverage | 90% lines and branches | passed on both levels | `signoff --only coverage` |
| mutants | 26 of 30 and 14 of 20 | partition 30 and 19 (one survivor writes a queue slot that nothing reads), top 30 and 20 | `signoff --only mutants` |
| scan chains | at most 300 flops | flops swapped, chains not stitched | . |
| static IR drop | 1.0% partition, 2.0% top at 1.25 x workload | not run | . |
| DRC, LVS, antennas | clean | not run | . |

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
| `make top-place` | the top on the partition's abstract, through global placement |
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
| `scripts/`, `tests/cases/` | the floorplan check and its bad inputs |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs, run records and layout pictures |

## Open items

- Clock trees, scan stitching, routing, GDS and hand-off views of both levels.
- The full `signoff run` on both levels in every mode, and the project's own checks (shift
  simulation, four-state reset simulation, flat timing, IR in shift, Vt mix, clock slew).
- The partition reaches 417 of the 500 cells per 1,000 cycles that the second review asks for while a
  third of beats are kept; the six-cell FIFO's eleven-cycle loop is stretched by tap writes.
- The partition is twice its estimated size: about 7,000 registers with enables (output FIFO, release
  queue, tracker entries) cost a multiplexer each. Clock gating them would save about 10,000 cells.
- The top misses timing by 650 ps at global placement (run t3, `runs/top_place.rst` has the cause
  and the fix), and it synthesizes to 36,354 instances against a ceiling of 32,000.
- CI took 34 minutes in a clean clone with an empty HOME (`ci: 6 passed, 0 failed`), over the
  20-minute aim: the partition bench is one large Verilator function that took up to 30 minutes to
  compile on the loaded machine, and the mutation checks take 13 and 19 minutes.
- Known weaknesses of the verification: one partition mutant survives, and it rewrites the release
  queue's tail slot, which nothing reads while it is written; the `exhaust` run reaches an empty pool
  with a margin of two refused copies at a tracker depth of 16; the top bench switches `test_mode`
  once, under both resets, to reach a capture-mode case of the register port.
- The sampler's write-back path in the session unit had 0.5 ps to spare in a wire-free estimate.
- RTL freeze is not declared.
