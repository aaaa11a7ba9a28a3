# Monywa-CPU

Monywa-CPU is the processor subsystem of a radiation-tolerant satellite controller, built as one hard block, `monywa_cluster`, on IHP SG13G2. It holds two RV32IM cores at 125 MHz, each with a 4 KB instruction cache and a 4 KB write-through data cache on six SRAM macros, a shared unit that connects the cores to the memory controller over one 64-bit valid/ready link, and two register stages of the packet I/O block's 144-bit pass-through. Every register between pipeline stages is compared with a shadow copy taken 1.2 ns later. A mismatch is sampled once a cycle, blocks every write that a restore could not undo, and the core restores every stage from a one-deep history under SEC-DED and repeats the lost cycle, at a cost of exactly three cycles.

![Routed layout of flow_run55 after the ECO: core 0 in the west half, core 1 in the east half, cache macros along the north and south edges, the shared unit and the pass-through in the strip between them](runs/routed_flow_run55.png)

**The block is not signed off.** The design of record is flow_run55: synthesis with the plan's setup budget for the shadow check bits (commit 0aea439), the layer RC table with its neighbour occupancy measured again (65ca493), each core's region 85 um into the strip between the halves with stray core cells put back into their half (d1c4e10), the two-pass ECO of commit f6eb4c3 with its short-branch delay cells moved back along their path to free room (edfb0ec), and the tree stage's setup margin of 0.2 ns, which its setup repair aims for and its general hold repair keeps on the paths that it pads (20055dd; runs/flow_run51.rst). Its whole sign-off run, `make signoff` at commit 20055dd, gave SIGNOFF OPEN (not signed off): 28 checks pass, among them the electrical and mutant checks; slack is open on the three items that signoff/pending lists: setup at the slow corner -0.151 ns (145 ends, 4.46 ns in all) and hold at the fast corner -0.041 ns (4 ends) in both modes. The figures in the table come from that run unless the row names another. The previous design of record, flow_run50, gave SIGNOFF OPEN with setup -0.267 ns (528 ends, 71.58 ns) and hold -0.039 ns (7 ends) at commit f6eb4c3 (runs/flow_run44.rst), and flow_run28 before it -0.304 ns (631 ends) and -0.134 ns (97 ends) at commit 4e5458e (runs/flow_run28.rst). On the way, flow_run46's whole sign-off failed the electrical check on five input ports whose buffers the setup repair behind the tree had taken out, and flow_run49's, with the buffers back at the ports, failed the reset recovery of core 0's error sample after the design repair that their long wires called up; both are recorded in runs/flow_run44.rst. Release 1.0 (flow_run17, commit 0b56eae) is the last tagged hand-off; it is not signed off either (below).

## Targets and results

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| clock | 125 MHz, setup at slow 1.08 V 125 C with 5% OCV | -0.151 ns (145 of 38,543 ends, 4.46 ns in all) by the sign-off command after the ECO; -0.225 ns (TNS -8.52 ns) by the flow's own timing; flow_run50: -0.267 ns (528 ends, 71.6 ns); flow_run28: -0.304 ns (631 ends, 27.3 ns) | flow_run55 | open |
| hold | slow and fast corners | fast -0.041 ns (4 ends) in both modes by the sign-off command; typical and slow met; -0.032 ns by the flow's own timing; flow_run50: -0.039 ns (7 ends); flow_run28: -0.134 ns (97 ends) | flow_run55 | open |
| peak throughput | 0.99 instructions per cycle per core on hits | 1.00 (lower of the two cores) | bench `test=workload`, flow_run55 sign-off | met |
| detected error | at most three cycles | every rollback run passes with three cycles a fault, zero to three while a read of the core is on the link or its request buffer is full, five for a restart at the restore edge | bench `rollback`, `late_upsets`, flow_run55 sign-off | met |
| size | about 95,000 cells, NUM_CORES 2 | 109,289 synthesized cells (109,277 counted by the sign-off), the synthesis budget of the plan's Timing budgets included | flow_run35's synthesis, flow_run55 sign-off | recorded |
| outline | 1.5:1, 62% starting utilization, fixed at RTL freeze | die 2,641.92 x 1,761.48 um (4.654 mm2, 1.4998:1), the locked goal on the die area met | flow_run55 sign-off | met |
| routing | Metal1 to Metal5, grid on Metal5 and TopMetal1 | 0 router violations, 0 overflow on real capacity (408 tracks over the adjusted capacity); routing, grid, DRC and LVS pass | flow_run55 sign-off | met |
| clk_shadow phase | mean insertion of clk_core and clk_shadow within 100 ps | -2 ps at the slow corner and -1 ps at the fast corner | flow_run55's tree, `make check-clock-insertion` in the sign-off run | met |
| IR drop | 3% per rail (block share 1.0%) | ir check passes, static, at 108.1 mW of workload power | flow_run55 sign-off | met |
| RC correlation | pre-route R and C within 5% of extraction | one generated layer RC table for every stage and the hand-off: C 0.984 to 1.021, R within 1.9% on Metal2 to Metal5 | flow_run55, `make rc-correlation` in the sign-off run | met |
| stage margins | WNS at placement, tree and global route within each stage's margin | 7 of 7 within; setup after the tree and global route predicted 0.088 ns better than extraction (margin 0.45 ns; 0.19 to 0.20 ns in flow_run50) | flow_run55, `make stage-slack` in the sign-off run | met |
| floorplan | standard cells at most 70% of the rows at placement, overall and per core half (bound derived in the plan) | 69.1% overall; halves 69.7% and 69.1%; no cell outside its half; 91.8% and 92.3% after the ECO (flow_run55) | flow_run46's placement (commit d1c4e10), which flow_run55 keeps, `make check-floorplan` and `make density` | met |
| equivalence (own) | routed netlist equal to the RTL | EQUIVALENT, with the layout's 1,343 clock gate copies proven equal to their originals and merged; both bad cases fail | flow_run55, `make equivalence` in the sign-off run | met |
| bench, coverage | every run passes, 90% lines and branches | 17 of 17 bench items on the RTL, 24 of 24 gate-level items, coverage passes | flow_run55 sign-off | met |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30 (90.0%), 18 of 20 in control (90%); survivors 2, 18 and 32, and 106 and 109 in control | flow_run55 sign-off | met |
| slew, capacitance, fanout | kit limits, slew 1.0 ns | 19 of 19 items pass, the input ports buffered again by the ECO (flow_run46 had failed `port_buffers` on five `fabric_in` ports) | flow_run55 sign-off | met |
| whole sign-off | SIGNOFF PASS | SIGNOFF OPEN (not signed off): 28 checks pass; slack open on the three listed items; 53 min 39 s with the hand-off and own checks, largest process 12.1 GB | flow_run55 | open |

## Closed and open

Closed:

- The revised error sample is specified (the plan, Detection and rollback; the interface; review rows 21 to 24), model-checked (`make model`: every run passes and every seeded fault is found), built and tested: the sample stops only the writes into storage without a shadow and the history, the banks run free, the history sits on `clk_shadow` with check bits from the shared D input, and `mcycle` counts outside the rollback. The history loop is met and the freeze loop is gone (runs/flow_run16.rst).
- Both flow results meet their targets on the design of record, each as a check of the project's own in CI: one generated layer RC table within 2.1% of extraction on every judged layer (its neighbour occupancy measured again on flow_run28's routed wires), and every stage prediction within its margin at the sign-off's parasitic corners (doc/margins.rst, Correlation record: flow_run55).
- The placement utilization bound: each core's region reaches 85 um into the strip between the halves, and a step after placement puts stray core cells back into their half, so that both halves are under 70% at placement (69.7% and 69.1%) and end at 91% of their rows; the floorplan check passes and its pending row is gone (the plan, Floorplan, Placement utilization bound; runs/flow_run44.rst).
- The ECO: new cells go only into free room near their pins, made where needed by sliding a row's cells by up to 10 um or in place of a delay cell that hold no longer needs; a delay cell that lies on a missing setup path moves onto the one short input of its driver that needs it; input ports get back the buffers that the setup repair behind the tree took out; and the ECO runs twice, the second pass on fresh extraction (runs/flow_run36.rst, runs/flow_run44.rst). On flow_run35's routed design it took setup from -0.426 to -0.275 ns and hold from -0.136 to -0.100 ns by the flow's own timing. A short-branch delay cell that finds no free run beside its pin now goes further back on its path to a pin that has one (runs/flow_run51.rst): on flow_run50's routed design hold after the ECO went from -0.024 to -0.003 ns.
- The error sample's loop: the tree stage's setup repair aims 0.2 ns beyond zero and its general hold repair keeps that much setup slack on the paths that it pads, the optimism that the stage slack record measured. Core 1's loop went from 0.47 to 0.17 ns short and is no longer the worst class; setup TNS by the sign-off went from 71.58 to 4.46 ns (runs/flow_run51.rst).
- The project's own equivalence check passes on the routed netlist.
- The hand-off views are written and read back by `make handoff`, each read-back seen to fail on a broken view (doc/integration.rst).
- Every check of the sign-off command but slack passes on the design of record: DRC, LVS, antennas, the grid and IR drop, equivalence of the netlists, crossings, the bench on RTL and netlists, coverage, slew, capacitance and fanout, recovery and removal, and the mutant check (27 of 30, 90.0%; 18 of 20 in control).

Open (each in signoff/pending with its best figure and cause):

- Setup at the slow corner: -0.151 ns at 145 ends, 4.46 ns in all (flow_run55's sign-off; -0.267 ns at 528 ends in flow_run50's, -0.304 ns at 631 ends in flow_run28's). The worst ends are the shadow check bits of the execute-to-memory registers and of `mtval` (-0.106 ns), whose stage paths end in the SEC-DED encoder 1.2 ns before the shadow edge, the class that the plan's 0.3 ns synthesis budget is there for; core 1's register-file row gates at the end of its error sample loop follow at -0.086 ns. The loop was attacked in earlier runs (sample skew in flow_run19, detection margin in flow_run21, the sample at the last gate of every write in flow_run25, the write gates clocked one buffer later in flow_run52), the stopped flag and the check bits in flow_run29 to flow_run35, and the ECO's moves in flow_run36 to flow_run48. Runs whose inputs differ only by 5 to 20 um of region edge spread by 0.2 ns in setup after the ECO (flow_run44 to flow_run46).
- Hold at the fast corner: -0.041 ns at 4 ends in both modes (flow_run55's sign-off; -0.039 ns at 7 ends in flow_run50's, -0.134 ns at 97 ends in flow_run28's), at shadow check bits 22 and 24 of core 1's decode-to-execute register behind the freeze flag and bits 22 and 23 of core 0's behind a register-file row, whose SEC-DED encoder joins short branches with the stage's long paths; the branch pins with setup room lie where the rows hold no free run for a delay cell, and the ECO's two passes took out 28 and 35 of their new delay cells for lack of room.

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
| `make ci` | the test command that CI runs: bench, coverage and mutants beside the flow at full size through routing and the ECO; then the flow gate, the early sign-off and every own check side by side, each first on its bad input (`.ci/run` from a fresh clone of commit c9db6b7 with an empty build and home: 18 min 21 s on 8 threads of this machine, the flow's own timing after the ECO -0.225 ns setup and -0.032 ns hold, as flow_run55) |
| `make bench` | the testbench on the RTL, as the sign-off command runs it |
| `make eco` | synthesis, floorplan, placement, clock tree, routing and the ECO stage |
| `make handoff` | the routed database, GDS, LEF, DEF, Liberty and SPEF at each corner, netlist, SDC of both modes and the technology set-up into `build/handoff/`, each read back in a fresh session |
| `make signoff` | the flow, then the whole sign-off, the hand-off views with their read-back and the own checks side by side (2 h 32 min from an empty build for release 1.0; 53 min 39 s on the built flow_run55, on a later machine with 15 threads) |
| `make density` | standard-cell density of each core's half, the strip between them and 100 um bins, at placement, after the tree stage and after the ECO |
| `make model` | the Murphi models (outside CI, about 22 minutes on three threads) |

The Debian package `rumur` is needed for `make model` only.
