# Monywa-CPU

Monywa-CPU is the processor subsystem of a radiation-tolerant satellite controller, built as one hard block, `monywa_cluster`, on IHP SG13G2. It holds two RV32IM cores at 125 MHz, each with a 4 KB instruction cache and a 4 KB write-through data cache on six SRAM macros, a shared unit that connects the cores to the memory controller over one 64-bit valid/ready link, and two register stages of the packet I/O block's 144-bit pass-through. Every register between pipeline stages is compared with a shadow copy taken 1.2 ns later. A mismatch is sampled once a cycle, blocks every write that a restore could not undo, and the core restores every stage from a one-deep history under SEC-DED and repeats the lost cycle, at a cost of at most three cycles.

![Routed layout of flow_run57 after the ECO: core 0 in the west half, core 1 in the east half, cache macros along the north and south edges, the shared unit and the pass-through in the strip between them](runs/routed_flow_run57.png)

**The block is not signed off.** The design of record is flow_run57: the current RTL laid out from synthesis (flow_run56, runs/flow_run56.rst), finished by the ECO's three passes, the last of which repairs on the sign-off's own parasitics (runs/flow_run57.rst). Its whole sign-off run, `make signoff` at commit 3b779b3, passed 28 checks; setup at the slow corner misses by 0.125 ns at 145 ends, and hold is met at every corner in both modes. That run gave SIGNOFF FAIL, only because signoff/pending still listed the two hold misses of the design before it, and a row with nothing left under it fails. The rows were removed, and `signoff run --only slack` at commit 71b70fd, on the same build, then gave the slack check OPEN: 35 of its 36 items pass, and the one that fails, setup at -0.125 ns, is the listed row (SIGNOFF PARTIAL, as every run with --only is). The figures in the table come from that run unless the row names another. Release 1.0 (flow_run17, commit 0b56eae) is the last tagged hand-off; it is not signed off either (below).

## Targets and results

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| clock | 125 MHz, setup at slow 1.08 V 125 C with 5% OCV | -0.125 ns (145 of 38,488 ends, 3.80 ns in all) by the sign-off command; -0.226 ns (TNS -9.79 ns) by the flow's own timing, whose extraction reads these ends about 0.1 ns slower | flow_run57 | open |
| hold | slow and fast corners | met in both modes: fast +0.001 ns, typical and slow met; +0.007 ns by the flow's own timing | flow_run57 | met |
| peak throughput | 0.99 instructions per cycle per core on hits | 1.00 (lower of the two cores) | bench `test=workload`, flow_run57 sign-off | met |
| detected error | at most three cycles | every rollback run passes with three cycles a fault, zero to three while a read of the core is on the link or its request buffer is full, five for a restart at the restore edge | bench `rollback`, `late_upsets`, flow_run57 sign-off | met |
| size | about 95,000 cells, NUM_CORES 2 | 108,701 synthesized cells (108,689 counted by the sign-off), the synthesis budget of the plan's Timing budgets included | flow_run56's synthesis, flow_run57 sign-off | recorded |
| outline | 1.5:1, 62% starting utilization, fixed at RTL freeze | die 2,641.92 x 1,761.48 um (4.654 mm2, 1.4998:1), the locked goal on the die area met | flow_run57 sign-off | met |
| routing | Metal1 to Metal5, grid on Metal5 and TopMetal1 | 0 router violations, 0 overflow on real capacity (196 tracks over the adjusted capacity); routing, grid, DRC and LVS pass | flow_run57 sign-off | met |
| clk_shadow phase | mean insertion of clk_core and clk_shadow within 100 ps | -12 ps at the slow corner and +7 ps at the fast corner | flow_run56's tree, `make check-clock-insertion` in flow_run57's sign-off run | met |
| IR drop | 3% per rail (block share 1.0%) | ir check passes, static, 0.083% at 107.1 mW of workload power | flow_run57 sign-off | met |
| RC correlation | pre-route R and C within 5% of extraction | one generated layer RC table for every stage and the hand-off: C 0.982 to 1.050 (Metal3 at 1.0496), R within 1.9% on Metal2 to Metal5 | flow_run57, `make rc-correlation` in the sign-off run | met |
| stage margins | WNS at placement, tree and global route within each stage's margin | 6 of 7 within; the global-route stage's setup, priced on its global routes, reads -0.974 ns against -0.204 ns extracted, 0.770 ns off against its 0.45 ns margin, because the place and route tool prices each pin's wire to its gcell's route node (doc/margins.rst) | flow_run56's stages, `make stage-slack` in flow_run57's sign-off run | missed (global route) |
| floorplan | standard cells at most 70% of the rows at placement, overall and per core half (bound derived in the plan) | 69.1% overall; halves 69.1% and 69.6%; no cell outside its half | flow_run56's placement, `make check-floorplan` in flow_run57's sign-off run | met |
| equivalence (own) | routed netlist equal to the RTL | EQUIVALENT, with the layout's 1,288 clock gate copies proven equal to their originals and merged; both bad cases fail | flow_run57, `make equivalence` in the sign-off run | met |
| bench, coverage | every run passes, 90% lines and branches | 17 of 17 bench items on the RTL, 24 of 24 gate-level items, 99.3% of lines and 98.6% of branches | flow_run57 sign-off | met |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), 18 of 20 in control (90%); survivors 0, 2, 18 and 19, and 106 and 109 in control, each a fault that no test at the ports reaches (doc/verification.rst) | flow_run57 sign-off | met |
| slew, capacitance, fanout | kit limits, slew 1.0 ns | 19 of 19 items pass | flow_run57 sign-off | met |
| whole sign-off | SIGNOFF PASS | not signed off: 28 checks pass, setup is open; SIGNOFF FAIL on two stale pending rows of hold, slack OPEN once they were removed (`--only slack` at 71b70fd); 2 h 08 min with the hand-off and own checks, largest process 11.7 GB | flow_run57 | open |

Before the instruction cache's sweep start was mended (commit 84e0d98), the design of record was flow_run55, whose whole sign-off missed setup by 0.151 ns at 145 ends (4.46 ns in all) and hold by 0.041 ns at 4 ends (runs/flow_run51.rst).

## Closed and open

Closed:

- The revised error sample is specified (the plan, Detection and rollback; the interface; review rows 21 to 24), model-checked (`make model`: every run passes and every seeded fault is found), built and tested: the sample stops only the writes into storage without a shadow and the history, the banks run free, the history sits on `clk_shadow` with check bits from the shared D input, and `mcycle` counts outside the rollback (runs/flow_run16.rst).
- The instruction cache's sweep start: no word or tag entry read at or before the edge at which a sweep starts is used after it, after FENCE.I and after the enable of a disabled cache. The caches test has a run for each case, which failed on the old RTL and passes (runs/flow_run56.rst).
- Hold at every corner, in both modes (flow_run57).
- The RC correlation meets its target on the design of record, as a check of the project's own in CI: one generated layer RC table within 5% of extraction on every judged layer (Metal3 at 1.0496). Placement and the clock tree stage predict slack within their margins (doc/margins.rst, Correlation record: flow_run57).
- The placement utilization bound: each core's region reaches 85 um into the strip between the halves, and a step after placement puts stray core cells back into their half, so that both halves are under 70% at placement and end at 91% of their rows (the plan, Floorplan, Placement utilization bound).
- The ECO puts new cells only into free room near their pins, made where needed by sliding a row's cells or in place of a delay cell that hold no longer needs, and runs three times: twice on the place and route tool's extraction, then on the sign-off's own parasitics, where it sizes gates up for setup, makes cells slower for hold, pads the pins that still miss hold and moves an error sample's clock inverters up the tree (runs/flow_run57.rst).
- The project's own equivalence check passes on the routed netlist.
- The hand-off views are written and read back by `make handoff`, each read-back seen to fail on a broken view (doc/integration.rst).
- Every check of the sign-off command but slack passes on the design of record, and slack misses only setup at the slow corner.

Open (each in signoff/pending with its best figure and cause):

- Setup at the slow corner: -0.125 ns at 145 ends, 3.80 ns in all (flow_run57's sign-off). The worst ends are shadow check bits of core 0's divider state register, of `mtval` (-0.109 ns) and of the execute-to-memory registers (-0.090 ns), whose stage paths end in the SEC-DED encoder 1.2 ns before the shadow edge, the class that the plan's 0.3 ns synthesis budget is there for; core 1's register-file row gates at the end of its error sample loop follow at -0.077 ns.
- The global-route stage's prediction: judged on its global routes, its setup reads -0.974 ns against -0.204 ns extracted, 0.770 ns off against its 0.45 ns margin (flow_run56's stages). The place and route tool joins each pin to its gcell's route node by a wire of its own, so its global routes carry 1.1 to 1.6 times the routed capacitance (doc/margins.rst).

## Release 1.0

Release 1.0 is commit 0b56eae. From a fresh clone of it, with an empty build folder and an empty home, `make signoff` rebuilt the design to GDS, ran the whole sign-off, wrote and read back the hand-off views, and ran the project's own checks, in 2 h 32 min on this machine with a largest process of 12.8 GB. It gave SIGNOFF FAIL: 25 checks passed; setup missed by 1.056 ns and hold by 0.548 ns at the fast corner and 0.120 ns at the typical corner, and the electrical and mutant checks failed only on rows of signoff/pending that it still carried (runs/flow_run17.rst). The release is not signed off. The design of record above supersedes its figures; its hand-off views are those that doc/integration.rst describes for it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/`, `tests/cases/` | the testbench, its reference model and test programs, and the inputs of the project's own checks |
| `model/` | the Murphi models of the link and of the pipeline with rollback |
| `constraints/` | the SDC of the functional and shift modes |
| `flow/` | flow settings and hooks: technology set-up, floorplan, macros, pins, power grid, regions, scan, clock tree, hold padding, routing, ECO, hand-off views |
| `scripts/` | the project's own checks: floorplan and scan, flow gate, clock insertion, RC correlation, stage slack, and the read-back of the hand-off views; the density measure by region and bin |
| `signoff/` | the sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | the specification (`plan.rst`), interface, integration notes, design review, margins, verification plan |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools, with their versions and steps |

## Building

The project needs OpenROAD-flow-scripts with the `ihp-sg13g2` platform in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Verilator, Yosys, OpenROAD, KLayout, and the `signoff` command, which is the project's sign-off. The tools that run synthesis, place and route, four-state simulation and equivalence, and the steps that each runs, are listed in `tools/README.rst`. Builds go to `build/`, and a stage runs again when the content of its inputs changes.

| Command | Does |
|---|---|
| `make ci` | the test command that CI runs: bench, coverage and mutants beside the flow at full size through routing and the ECO, whose last pass waits for the sign-off command's extraction; then the flow gate, the early sign-off and every own check side by side, each first on its bad input (`.ci/run` from a fresh clone of commit 71b70fd with an empty build and home: 1 h 32 min on 8 threads of this machine, about 40 min of it the sign-off's extraction for the ECO's last pass, largest process 3.1 GB; its flow rebuilt flow_run57 with the same ECO report and design area) |
| `make bench` | the testbench on the RTL, as the sign-off command runs it |
| `make eco` | synthesis, floorplan, placement, clock tree, routing and the ECO stage, whose last pass reads the sign-off command's extraction of the routed design (`signoff run ... --only parasitics`, about 40 minutes) |
| `make handoff` | the routed database, GDS, LEF, DEF, Liberty and SPEF at each corner, netlist, SDC of both modes and the technology set-up into `build/handoff/`, each read back in a fresh session |
| `make signoff` | the flow, then the whole sign-off, the hand-off views with their read-back and the own checks side by side (2 h 08 min on the built flow_run57 with 15 threads; 2 h 32 min from an empty build for release 1.0) |
| `make density` | standard-cell density of each core's half, the strip between them and 100 um bins, at placement, after the tree stage and after the ECO |
| `make model` | the Murphi models (outside CI, about 22 minutes on three threads) |

The Debian package `rumur` is needed for `make model` only.
