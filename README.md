# Monywa-CPU

Monywa-CPU is the processor subsystem of a radiation-tolerant satellite controller, built as one hard block, `monywa_cluster`, on IHP SG13G2. It holds two RV32IM cores at 125 MHz, each with a 4 KB instruction cache and a 4 KB write-through data cache on six SRAM macros, a shared unit that connects the cores to the memory controller over one 64-bit valid/ready link, and two register stages of the packet I/O block's 144-bit pass-through. Every register between pipeline stages is compared with a shadow copy taken 1.2 ns later. A mismatch is sampled once a cycle, blocks every write that a restore could not undo, and the core restores every stage from a one-deep history under SEC-DED and repeats the lost cycle, at a cost of exactly three cycles.

![Routed layout of flow_run50 after the ECO: core 0 in the west half, core 1 in the east half, cache macros along the north and south edges, the shared unit and the pass-through in the strip between them](runs/routed_flow_run50.png)

**The block is not signed off.** The design of record is flow_run50: synthesis with the plan's setup budget for the shadow check bits (commit 0aea439), the layer RC table with its neighbour occupancy measured again (65ca493), each core's region 85 um into the strip between the halves with stray core cells put back into their half (d1c4e10), and the two-pass ECO of commit f6eb4c3, which moves hold delay off long paths, finds room for its cells and gives input ports back their buffers (runs/flow_run36.rst, runs/flow_run44.rst). Its whole sign-off run, `make signoff` at commit f6eb4c3, gave SIGNOFF OPEN (not signed off): 28 checks pass, among them the electrical and mutant checks; slack is open on the three items that signoff/pending lists: setup at the slow corner -0.267 ns (528 ends) and hold at the fast corner -0.039 ns (7 ends) in both modes. The figures in the table come from that run unless the row names another. The previous design of record, flow_run28, gave SIGNOFF OPEN with setup -0.304 ns (631 ends) and hold -0.134 ns (97 ends) at commit 4e5458e (runs/flow_run28.rst). On the way, flow_run46's whole sign-off failed the electrical check on five input ports whose buffers the setup repair behind the tree had taken out, and flow_run49's, with the buffers back at the ports, failed the reset recovery of core 0's error sample after the design repair that their long wires called up; both are recorded in runs/flow_run44.rst. Release 1.0 (flow_run17, commit 0b56eae) is the last tagged hand-off; it is not signed off either (below).

## Targets and results

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| clock | 125 MHz, setup at slow 1.08 V 125 C with 5% OCV | -0.267 ns (528 of 38,543 ends, 71.6 ns in all) by the sign-off command after the ECO; -0.267 ns by the flow's own timing; flow_run46: -0.267 ns (528 ends, 71.7 ns); flow_run28: -0.304 ns (631 ends, 27.3 ns) | flow_run50 | open |
| hold | slow and fast corners | fast -0.039 ns (7 ends) in both modes by the sign-off command; typical and slow met; flow_run46: -0.038 ns (7 ends); flow_run28: -0.134 ns (97 ends) | flow_run50 | open |
| peak throughput | 0.99 instructions per cycle per core on hits | 1.00 (lower of the two cores) | bench `test=workload`, flow_run50 sign-off | met |
| detected error | exactly three cycles wherever it occurs | every rollback run passes with three cycles a fault, five for a restart at the restore edge | bench `rollback`, `late_upsets`, flow_run50 sign-off | met |
| size | about 95,000 cells, NUM_CORES 2 | 109,289 synthesized cells (109,277 counted by the sign-off), the synthesis budget of the plan's Timing budgets included | flow_run35's synthesis, flow_run50 sign-off | recorded |
| outline | 1.5:1, 62% starting utilization, fixed at RTL freeze | die 2,641.92 x 1,761.48 um (4.654 mm2, 1.4998:1), the locked goal on the die area met | flow_run50 sign-off | met |
| routing | Metal1 to Metal5, grid on Metal5 and TopMetal1 | 0 router violations, 0 overflow on real capacity (337 tracks over the adjusted capacity); routing, grid, DRC and LVS pass | flow_run50 sign-off | met |
| clk_shadow phase | mean insertion of clk_core and clk_shadow within 100 ps | -2 ps at the slow corner and -1 ps at the fast corner | flow_run46's tree, `make check-clock-insertion` | met |
| IR drop | 3% per rail (block share 1.0%) | ir check passes, static, at 108.1 mW of workload power | flow_run50 sign-off | met |
| RC correlation | pre-route R and C within 5% of extraction | one generated layer RC table for every stage and the hand-off: C 0.978 to 1.014, R within 1.9% on Metal2 to Metal5 | flow_run50, `make rc-correlation` in the sign-off run | met |
| stage margins | WNS at placement, tree and global route within each stage's margin | 7 of 7 within; setup after the tree and global route predicted 0.19 to 0.20 ns better than extraction (margin 0.45 ns) | flow_run50, `make stage-slack` | met |
| floorplan | standard cells at most 70% of the rows at placement, overall and per core half (bound derived in the plan) | 69.1% overall; halves 69.7% and 69.1%; no cell outside its half; 91.4% and 91.0% after the ECO | flow_run46's placement (commit d1c4e10), `make check-floorplan` and `make density` | met |
| equivalence (own) | routed netlist equal to the RTL | EQUIVALENT, with the layout's 1,343 clock gate copies proven equal to their originals and merged; both bad cases fail | flow_run50, `make equivalence` | met |
| bench, coverage | every run passes, 90% lines and branches | 17 of 17 bench items on the RTL, 24 of 24 gate-level items, coverage passes | flow_run50 sign-off | met |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30 (90.0%), 18 of 20 in control (90%); survivors 2, 18 and 32, and 106 and 109 in control | flow_run50 sign-off | met |
| slew, capacitance, fanout | kit limits, slew 1.0 ns | 19 of 19 items pass, the input ports buffered again by the ECO (flow_run46 had failed `port_buffers` on five `fabric_in` ports) | flow_run50 sign-off | met |
| whole sign-off | SIGNOFF PASS | SIGNOFF OPEN (not signed off): 28 checks pass; slack open on the three listed items; 58 min 24 s with the hand-off and own checks, largest process 12.0 GB | flow_run50 | open |

## Closed and open

Closed:

- The revised error sample is specified (the plan, Detection and rollback; the interface; review rows 21 to 24), model-checked (`make model`: every run passes and every seeded fault is found), built and tested: the sample stops only the writes into storage without a shadow and the history, the banks run free, the history sits on `clk_shadow` with check bits from the shared D input, and `mcycle` counts outside the rollback. The history loop is met and the freeze loop is gone (runs/flow_run16.rst).
- Both flow results meet their targets on the design of record, each as a check of the project's own in CI: one generated layer RC table within 2.2% of extraction on every judged layer (its neighbour occupancy measured again on flow_run28's routed wires), and every stage prediction within its margin at the sign-off's parasitic corners (doc/margins.rst, Correlation record: flow_run46).
- The placement utilization bound: each core's region reaches 85 um into the strip between the halves, and a step after placement puts stray core cells back into their half, so that both halves are under 70% at placement (69.7% and 69.1%) and end at 91% of their rows; the floorplan check passes and its pending row is gone (the plan, Floorplan, Placement utilization bound; runs/flow_run44.rst).
- The ECO: new cells go only into free room near their pins, made where needed by sliding a row's cells by up to 10 um or in place of a delay cell that hold no longer needs; a delay cell that lies on a missing setup path moves onto the one short input of its driver that needs it; input ports get back the buffers that the setup repair behind the tree took out; and the ECO runs twice, the second pass on fresh extraction (runs/flow_run36.rst, runs/flow_run44.rst). On flow_run35's routed design it took setup from -0.426 to -0.275 ns and hold from -0.136 to -0.100 ns by the flow's own timing.
- The project's own equivalence check passes on the routed netlist.
- The hand-off views are written and read back by `make handoff`, each read-back seen to fail on a broken view (doc/integration.rst).
- Every check of the sign-off command but slack passes on the design of record: DRC, LVS, antennas, the grid and IR drop, equivalence of the netlists, crossings, the bench on RTL and netlists, coverage, slew, capacitance and fanout, recovery and removal, and the mutant check (27 of 30, 90.0%; 18 of 20 in control).

Open (each in signoff/pending with its best figure and cause):

- Setup at the slow corner: -0.267 ns at 528 ends (flow_run50's sign-off; -0.304 ns at 631 ends in flow_run28's, -0.318 ns in flow_run19's). The worst paths are core 1's error sample loop: the write paths from the sample into the register-file row gates miss by 0.267 ns and its detection paths by about 0.20 ns after the ECO clocked the sample one tree level higher, so that the loop as a whole is 0.47 ns short in core 1, against 0.09 ns in core 0, whose sample the ECO also moved. The shadow check bits of core 0's execute-to-memory register and of core 1's `mtval` and `mcause` follow within 0.05 ns. The loop was attacked in earlier runs (sample skew in flow_run19, detection margin in flow_run21, the sample at the last gate of every write in flow_run25), the stopped flag and the check bits in flow_run29 to flow_run35, and the ECO's moves in flow_run36 to flow_run48; taking the comparator's input off a padded trunk (flow_run47, flow_run48) gained nothing above the spread between runs. Runs whose inputs differ only by 5 to 20 um of region edge spread by 0.2 ns in setup after the ECO (flow_run44 to flow_run46), as much as any change made to the design.
- Hold at the fast corner: -0.039 ns at 7 ends in both modes (flow_run50's sign-off; -0.134 ns at 97 ends in flow_run28's), at shadow check bits 9 to 11 of both cores' execute-to-memory registers, whose SEC-DED encoder joins short branches with the stage's long paths; the ECO's two passes found no room within 40 um for 88 and 86 of their new delay cells.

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
| `make ci` | the test command that CI runs: bench, coverage and mutants beside the flow at full size through routing and the ECO; then the flow gate, the early sign-off and every own check side by side, each first on its bad input (`.ci/run` from a fresh clone of commit 110fa7f with an empty build and home: 22 min 29 s on 8 threads of this machine) |
| `make bench` | the testbench on the RTL, as the sign-off command runs it |
| `make eco` | synthesis, floorplan, placement, clock tree, routing and the ECO stage |
| `make handoff` | the routed database, GDS, LEF, DEF, Liberty and SPEF at each corner, netlist, SDC of both modes and the technology set-up into `build/handoff/`, each read back in a fresh session |
| `make signoff` | the flow, then the whole sign-off, the hand-off views with their read-back and the own checks side by side (2 h 32 min from an empty build for release 1.0; 58 min 24 s on the built flow_run50, on a later machine with 15 threads) |
| `make density` | standard-cell density of each core's half, the strip between them and 100 um bins, at placement, after the tree stage and after the ECO |
| `make model` | the Murphi models (outside CI, about 22 minutes on three threads) |

The Debian package `rumur` is needed for `make model` only.
