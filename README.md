# Monywa-CPU

Monywa-CPU is the processor subsystem of a radiation-tolerant satellite controller, built as one hard block, `monywa_cluster`, on IHP SG13G2. It holds two RV32IM cores at 125 MHz, each with a 4 KB instruction cache and a 4 KB write-through data cache on six SRAM macros, a shared unit that connects the cores to the memory controller over one 64-bit valid/ready link, and two register stages of the packet I/O block's 144-bit pass-through. Every register between pipeline stages is compared with a shadow copy taken 1.2 ns later. A mismatch is sampled once a cycle, blocks every write that a restore could not undo, and the core restores every stage from a one-deep history under SEC-DED and repeats the lost cycle, at a cost of at most three cycles.

![Routed layout of flow_run56 after the ECO: core 0 in the west half, core 1 in the east half, cache macros along the north and south edges, the shared unit and the pass-through in the strip between them](runs/routed_flow_run56.png)

**The block is not signed off.** The design of record is flow_run56, laid out from synthesis after the instruction cache's sweep start was mended (commit 84e0d98; runs/flow_run56.rst), with the settings of flow_run55: synthesis with the plan's setup budget for the shadow check bits (commit 0aea439), the layer RC table with its neighbour occupancy measured again (65ca493), each core's region 85 um into the strip between the halves with stray core cells put back into their half (d1c4e10), the two-pass ECO of commit f6eb4c3 with its short-branch delay cells moved back along their path to free room (edfb0ec), and the tree stage's setup margin of 0.2 ns (20055dd; runs/flow_run51.rst). Its whole sign-off run, `make signoff` at commit 41a449b, gave SIGNOFF OPEN (not signed off): 28 checks pass, among them the electrical and mutant checks; slack is open on the three items that signoff/pending lists: setup at the slow corner -0.226 ns (446 ends, 20.35 ns in all) and hold at the fast corner -0.068 ns (8 ends) in both modes. The figures in the table come from that run unless the row names another. The previous design of record, flow_run55, the same settings before the RTL change, gave SIGNOFF OPEN with setup -0.151 ns (145 ends, 4.46 ns) and hold -0.041 ns (4 ends) at commit 20055dd (runs/flow_run51.rst); flow_run50 gave -0.267 ns (528 ends, 71.58 ns) and -0.039 ns (7 ends) at commit f6eb4c3 (runs/flow_run44.rst), and flow_run28 before it -0.304 ns (631 ends) and -0.134 ns (97 ends) at commit 4e5458e (runs/flow_run28.rst). On the way, flow_run46's whole sign-off failed the electrical check on five input ports whose buffers the setup repair behind the tree had taken out, and flow_run49's, with the buffers back at the ports, failed the reset recovery of core 0's error sample after the design repair that their long wires called up; both are recorded in runs/flow_run44.rst. Release 1.0 (flow_run17, commit 0b56eae) is the last tagged hand-off; it is not signed off either (below).

## Targets and results

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| clock | 125 MHz, setup at slow 1.08 V 125 C with 5% OCV | -0.226 ns (446 of 38,488 ends, 20.35 ns in all) by the sign-off command after the ECO; -0.338 ns (TNS -26.18 ns) by the flow's own timing; flow_run55: -0.151 ns (145 ends, 4.46 ns); flow_run50: -0.267 ns (528 ends, 71.6 ns) | flow_run56 | open |
| hold | slow and fast corners | fast -0.068 ns (8 ends) in both modes by the sign-off command; typical and slow met; -0.060 ns by the flow's own timing; flow_run55: -0.041 ns (4 ends); flow_run50: -0.039 ns (7 ends) | flow_run56 | open |
| peak throughput | 0.99 instructions per cycle per core on hits | 1.00 (lower of the two cores) | bench `test=workload`, flow_run56 sign-off | met |
| detected error | at most three cycles | every rollback run passes with three cycles a fault, zero to three while a read of the core is on the link or its request buffer is full, five for a restart at the restore edge | bench `rollback`, `late_upsets`, flow_run56 sign-off | met |
| size | about 95,000 cells, NUM_CORES 2 | 108,701 synthesized cells (108,689 counted by the sign-off), the synthesis budget of the plan's Timing budgets included | flow_run56's synthesis and sign-off | recorded |
| outline | 1.5:1, 62% starting utilization, fixed at RTL freeze | die 2,641.92 x 1,761.48 um (4.654 mm2, 1.4998:1), the locked goal on the die area met | flow_run56 sign-off | met |
| routing | Metal1 to Metal5, grid on Metal5 and TopMetal1 | 0 router violations, 0 overflow on real capacity (196 tracks over the adjusted capacity); routing, grid, DRC and LVS pass | flow_run56 sign-off | met |
| clk_shadow phase | mean insertion of clk_core and clk_shadow within 100 ps | -12 ps at the slow corner and +7 ps at the fast corner | flow_run56's tree, `make check-clock-insertion` in the sign-off run | met |
| IR drop | 3% per rail (block share 1.0%) | ir check passes, static, 0.08% at 107.1 mW of workload power | flow_run56 sign-off | met |
| RC correlation | pre-route R and C within 5% of extraction | one generated layer RC table for every stage and the hand-off: C 0.982 to 1.049, R within 1.9% on Metal2 to Metal5 | flow_run56, `make rc-correlation` in the sign-off run | met |
| stage margins | WNS at placement, tree and global route within each stage's margin | 6 of 7 within; the global-route stage's setup, priced on its global routes, reads -0.974 ns against -0.204 ns extracted, 0.770 ns off against its 0.45 ns margin, because the place and route tool prices each pin's wire to its gcell's route node (doc/margins.rst); setup after the tree predicted 0.005 ns better than extraction | flow_run56, `make stage-slack` in the sign-off run | missed (global route) |
| floorplan | standard cells at most 70% of the rows at placement, overall and per core half (bound derived in the plan) | 69.1% overall; halves 69.1% and 69.6%; no cell outside its half | flow_run56's placement, `make check-floorplan` in the sign-off run | met |
| equivalence (own) | routed netlist equal to the RTL | EQUIVALENT, with the layout's 1,288 clock gate copies proven equal to their originals and merged; both bad cases fail | flow_run56, `make equivalence` in the sign-off run | met |
| bench, coverage | every run passes, 90% lines and branches | 17 of 17 bench items on the RTL, 24 of 24 gate-level items, 99.3% of lines and 98.6% of branches | flow_run56 sign-off | met |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), 18 of 20 in control (90%); survivors 0, 2, 18 and 19, and 106 and 109 in control, each a fault that no test at the ports reaches (doc/verification.rst) | flow_run56 sign-off | met |
| slew, capacitance, fanout | kit limits, slew 1.0 ns | 19 of 19 items pass, the input ports buffered again by the ECO (flow_run46 had failed `port_buffers` on five `fabric_in` ports) | flow_run56 sign-off | met |
| whole sign-off | SIGNOFF PASS | SIGNOFF OPEN (not signed off): 28 checks pass; slack open on the three listed items; 1 h 55 min with the hand-off and own checks, largest process 12.0 GB | flow_run56 | open |

## Closed and open

Closed:

- The revised error sample is specified (the plan, Detection and rollback; the interface; review rows 21 to 24), model-checked (`make model`: every run passes and every seeded fault is found), built and tested: the sample stops only the writes into storage without a shadow and the history, the banks run free, the history sits on `clk_shadow` with check bits from the shared D input, and `mcycle` counts outside the rollback. The history loop is met and the freeze loop is gone (runs/flow_run16.rst).
- The instruction cache's sweep start: no word or tag entry read at or before the edge at which a sweep starts is used after it. FENCE.I had run the old instruction directly after it, and enabling a disabled cache had run old words that stood in F and D; the caches test now has a run for each, which failed on the old RTL and passes (commit 84e0d98; runs/flow_run56.rst).
- The RC correlation meets its target on the design of record, as a check of the project's own in CI: one generated layer RC table within 4.9% of extraction on every judged layer (its neighbour occupancy measured on flow_run28's routed wires; Metal3 at 1.049). Placement and the clock tree stage predict slack within their margins (doc/margins.rst, Correlation record: flow_run56).
- The placement utilization bound: each core's region reaches 85 um into the strip between the halves, and a step after placement puts stray core cells back into their half, so that both halves are under 70% at placement (69.7% and 69.1% in flow_run46, 69.1% and 69.6% in flow_run56) and end at 91% of their rows; the floorplan check passes and its pending row is gone (the plan, Floorplan, Placement utilization bound; runs/flow_run44.rst).
- The ECO: new cells go only into free room near their pins, made where needed by sliding a row's cells by up to 10 um or in place of a delay cell that hold no longer needs; a delay cell that lies on a missing setup path moves onto the one short input of its driver that needs it; input ports get back the buffers that the setup repair behind the tree took out; and the ECO runs twice, the second pass on fresh extraction (runs/flow_run36.rst, runs/flow_run44.rst). On flow_run35's routed design it took setup from -0.426 to -0.275 ns and hold from -0.136 to -0.100 ns by the flow's own timing. A short-branch delay cell that finds no free run beside its pin now goes further back on its path to a pin that has one (runs/flow_run51.rst): on flow_run50's routed design hold after the ECO went from -0.024 to -0.003 ns.
- The error sample's loop: the tree stage's setup repair aims 0.2 ns beyond zero and its general hold repair keeps that much setup slack on the paths that it pads, the optimism that the stage slack record measured. In flow_run55 core 1's loop went from 0.47 to 0.17 ns short and was no longer the worst class, and setup TNS by the sign-off went from 71.58 to 4.46 ns (runs/flow_run51.rst).
- The project's own equivalence check passes on the routed netlist.
- The hand-off views are written and read back by `make handoff`, each read-back seen to fail on a broken view (doc/integration.rst).
- Every check of the sign-off command but slack passes on the design of record: DRC, LVS, antennas, the grid and IR drop, equivalence of the netlists, crossings, the bench on RTL and netlists, coverage, slew, capacitance and fanout, recovery and removal, and the mutant check (26 of 30, 86.7%; 18 of 20 in control).

Open (each in signoff/pending with its best figure and cause):

- Setup at the slow corner: -0.226 ns at 446 ends, 20.35 ns in all (flow_run56's sign-off; -0.151 ns at 145 ends in flow_run55's, -0.267 ns at 528 ends in flow_run50's). The worst ends are shadow check bits of core 0's divider state register, of `mtval` (-0.145 ns) and of the execute-to-memory registers (-0.087 ns), whose stage paths end in the SEC-DED encoder 1.2 ns before the shadow edge, the class that the plan's 0.3 ns synthesis budget is there for; core 0's register-file row gates at the end of its error sample loop read -0.150 ns. The worst path carries four delay cells of the tree stage's hold padding, which the ECO found no hold room to take out. The loop was attacked in earlier runs (sample skew in flow_run19, detection margin in flow_run21, the sample at the last gate of every write in flow_run25, the write gates clocked one buffer later in flow_run52), the stopped flag and the check bits in flow_run29 to flow_run35, and the ECO's moves in flow_run36 to flow_run48. Runs whose inputs differ little spread by 0.2 ns in setup after the ECO (flow_run44 to flow_run46, and flow_run55 against flow_run56, whose only change is three signals of the instruction cache).
- Hold at the fast corner: -0.068 ns at 8 ends in both modes (flow_run56's sign-off; -0.041 ns at 4 ends in flow_run55's), at shadow check bits 27, 23 and 21 of core 1's decode-to-execute register on short paths from the write-back register, bit 18 behind a register-file row and bit 12 of core 0's execute-to-memory register, whose SEC-DED encoder joins short branches with the stage's long paths; the ECO's two passes took out 61 and 73 of their new delay cells for lack of room.
- The global-route stage's prediction: judged on its global routes, its setup reads -0.974 ns against -0.204 ns extracted, 0.770 ns off against its 0.45 ns margin (flow_run56; flow_run55 -0.971 against -0.196 ns). The place and route tool joins each pin to its gcell's route node by a wire of its own, so its global routes carry 1.1 to 1.6 times the routed capacitance (doc/margins.rst). Its hold predictions lie within their margins.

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
| `make ci` | the test command that CI runs: bench, coverage and mutants beside the flow at full size through routing and the ECO; then the flow gate, the early sign-off and every own check side by side, each first on its bad input (`.ci/run` from a fresh clone of commit a221c51 with an empty build and home: 38 min 19 s on 8 threads of this machine, largest process 3.0 GB; its flow rebuilt flow_run56 with the same ECO figures and design area) |
| `make bench` | the testbench on the RTL, as the sign-off command runs it |
| `make eco` | synthesis, floorplan, placement, clock tree, routing and the ECO stage |
| `make handoff` | the routed database, GDS, LEF, DEF, Liberty and SPEF at each corner, netlist, SDC of both modes and the technology set-up into `build/handoff/`, each read back in a fresh session |
| `make signoff` | the flow, then the whole sign-off, the hand-off views with their read-back and the own checks side by side (2 h 32 min from an empty build for release 1.0; 53 min 39 s on the built flow_run55 and 1 h 55 min on the built flow_run56, on a later machine with 15 threads) |
| `make density` | standard-cell density of each core's half, the strip between them and 100 um bins, at placement, after the tree stage and after the ECO |
| `make model` | the Murphi models (outside CI, about 22 minutes on three threads) |

The Debian package `rumur` is needed for `make model` only.
