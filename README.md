# Monywa-CPU

Monywa-CPU is the processor subsystem of a radiation-tolerant satellite controller, built as one hard block, `monywa_cluster`, on IHP SG13G2. It holds two RV32IM cores at 125 MHz, each with a 4 KB instruction cache and a 4 KB write-through data cache on six SRAM macros, a shared unit that connects the cores to the memory controller over one 64-bit valid/ready link, and two register stages of the packet I/O block's 144-bit pass-through. Every register between pipeline stages is compared with a shadow copy taken 1.2 ns later. A mismatch is sampled once a cycle, blocks every write that a restore could not undo, and the core restores every stage from a one-deep history under SEC-DED and repeats the lost cycle, at a cost of exactly three cycles.

![Routed layout of flow_run25 after the ECO: core 0 in the west half, core 1 in the east half, instruction cache macros along the north edge and data cache macros along the south edge](runs/routed_flow_run25.png)

**The block is not signed off.** The design of record is flow_run25 (synthesis and placement from commit 5ea6923's inputs, the tree stage and routing from f18f1ce, the ECO from b5f3697; runs/flow_run25.rst). Its whole sign-off run, `make signoff` at commit 6e9fa84, gave SIGNOFF FAIL: 27 checks pass; slack is open on three items that signoff/pending lists (setup at the slow corner, hold at the fast corner in both modes), and the mutant check failed at 83.3% against 85% on a new survivor in the changed RTL, which was listed in signoff/pending after the run. The bench run `refill_upsets` (commit 15738b5) now catches that mutant: the mutant check run alone on that bench gave 27 of 30 (90.0%) and 18 of 20 in control. The figures in the table come from that run unless the row names another. Since that run, the ECO also takes out the shortest delay cells on missing setup paths where hold keeps room for them (flow_run28, commit d4d4f64: the flow's own slow-corner setup -0.342 ns against flow_run25's -0.393, fast hold unchanged at -0.118 ns); no whole sign-off has run on that layout, so the sign-off figures below stay flow_run25's. The mutants row is out of signoff/pending, as the command asked once nothing failed under it. The earlier design of record, flow_run19, gave SIGNOFF OPEN with setup -0.318 ns and hold -0.162 ns (runs/flow_run19.rst). Release 1.0 (flow_run17, commit 0b56eae) is the last tagged hand-off; it is not signed off either (below).

## Targets and results

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| clock | 125 MHz, setup at slow 1.08 V 125 C with 5% OCV | -0.359 ns (654 of 38,426 ends, 29.2 ns in all) by the sign-off command after the ECO; -0.393 ns by the flow's own timing; flow_run28's ECO: -0.342 ns by the flow's own timing, not signed off; flow_run19: -0.318 ns (1,105 ends, 92 ns) | flow_run25, flow_run28 | open |
| hold | slow and fast corners | fast -0.134 ns (94 ends) in both modes by the sign-off command; typical and slow met | flow_run25 | open |
| peak throughput | 0.99 instructions per cycle per core on hits | 1.00 (lower of the two cores) | bench `test=workload`, flow_run25 sign-off | met |
| detected error | exactly three cycles wherever it occurs | every rollback run passes with three cycles a fault, five for a restart at the restore edge | bench `rollback`, `late_upsets`, flow_run25 sign-off | met |
| size | about 95,000 cells, NUM_CORES 2 | 107,250 synthesized cells (107,238 counted by the sign-off), 17,856 registers | flow_run25 | recorded |
| outline | 1.5:1, 62% starting utilization, fixed at RTL freeze | die 2,641.92 x 1,761.48 um (4.654 mm2, 1.4998:1), the locked goal on the die area met | flow_run25 sign-off | met |
| routing | Metal1 to Metal5, grid on Metal5 and TopMetal1 | 0 router violations, 0 overflow on real capacity; routing, grid, DRC and LVS pass | flow_run25 sign-off | met |
| clk_shadow phase | mean insertion of clk_core and clk_shadow within 100 ps | -13 ps at the slow corner and +27 ps at the fast corner | flow_run25, `make check-clock-insertion` | met |
| IR drop | 3% per rail (block share 1.0%) | ir check passes, static, at 106.3 mW of workload power (flow_run19: 0.063% on VDD, 0.046% on VSS) | flow_run25 sign-off | met |
| RC correlation | pre-route R and C within 5% of extraction | one generated layer RC table for every stage and the hand-off: C 0.953 to 0.973, R within 2.3% on Metal2 to Metal5 | flow_run25, `make rc-correlation` | met |
| stage margins | WNS at placement, tree and global route within each stage's margin | 7 of 7 within | flow_run25, `make stage-slack` | met |
| floorplan | 70% at placement, overall and per core half | 73.9%, halves 74.7% and 75.2%; 4 and 4 cells outside their halves | flow_run25 | open |
| equivalence (own) | routed netlist equal to the RTL | EQUIVALENT, with the layout's 1,226 clock gate copies proven equal to their originals and merged; both bad cases fail | flow_run25, `make equivalence` | met |
| bench, coverage | every run passes, 90% lines and branches | 16 of 16 bench items on the RTL, 22 of 22 gate-level items, coverage passes | flow_run25 sign-off | met |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30 (90.0%), 18 of 20 in control (flow_run25's sign-off: 25 of 30, before `refill_upsets`) | mutant check alone, bench at commit 15738b5 | met |
| slew, capacitance, fanout | kit limits, slew 1.0 ns | 19 of 19 items pass | flow_run25 sign-off | met |
| whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 27 checks pass; slack open on the three listed items; mutants failed (listed after the run); 2 h 10 min, largest process 11.6 GB | flow_run25 | open |

## Closed and open

Closed:

- The revised error sample is specified (the plan, Detection and rollback; the interface; review rows 21 to 24), model-checked (`make model`: every run passes and every seeded fault is found), built and tested: the sample stops only the writes into storage without a shadow and the history, the banks run free, the history sits on `clk_shadow` with check bits from the shared D input, and `mcycle` counts outside the rollback. The history loop is met and the freeze loop is gone (runs/flow_run16.rst).
- Both flow results meet their targets on the design of record, each as a check of the project's own in CI: one generated layer RC table within 4% of extraction, and every stage prediction within its margin at the sign-off's parasitic corners.
- The ECO no longer harms the layout: it puts new cells only into free room near their pins, lengthens and shortens the delay cells already in place, and moves a core's error sample up the tree where that shares the loop's miss better (flow_run19: setup -0.435 to -0.379 ns by the flow's own timing; release 1.0's ECO had cost 0.5 ns).
- The project's own equivalence check passes on the routed netlist.
- The hand-off views are written and read back by `make handoff`, each read-back seen to fail on a broken view (doc/integration.rst).
- Every check of the sign-off command but slack passes on the design of record, among them DRC, LVS, antennas, the grid and IR drop, equivalence of the netlists, crossings, the bench on RTL and netlists, coverage, and slew, capacitance and fanout. The mutant check, which failed there at 83.3%, passes on the bench at commit 15738b5 with 27 of 30 (90.0%): the run `refill_upsets` fires a fault at each edge of an instruction line refill and catches the error sample stuck at 1 in the way-0 bit mask (doc/verification.rst).

Closed since flow_run19: the cache macros' writes are stopped through the bit mask instead of WEN, and the error sample meets every write enable at its last gate (the writes side of the loop went from -0.38 to -0.44 ns to -0.10 ns routed in core 0); the `core_link` slot gates are split; the ECO splits nets over the fanout limit itself and sizes up weak cells on missing paths (runs/flow_run25.rst).

Open (each in signoff/pending with its best figure and cause):

- Setup at the slow corner: -0.359 ns (flow_run25's sign-off; -0.318 ns in flow_run19's, with far more failing ends; -0.342 ns by the flow's own timing after flow_run28's ECO, not signed off). Moving the vote's hold delay onto side branches of its own after routing found no branch with setup room (flow_run28). The worst path is core 0's execute-to-memory register, whose path from the stopped flag runs through a hold delay cell on the net that its shadow copy shares; then the error sample's loop, whose two halves still sum to -0.24 to -0.30 ns routed, now short on the detection side (the comparators and the OR tree). A tree that follows the fields was slower (flow_run23).
- Hold at the fast corner: -0.134 ns, at shadow check bits whose SEC-DED encoder joins many short branches with long paths. The routed layout has no room near their pins for more delay cells (flow_run26); padding several branches a round, or before the general hold repair, nearly closed hold at the tree stage but cost 0.7 to 1.1 ns of setup (flow_run24, flow_run27).
- Mutants: no whole sign-off has run since the bench run `refill_upsets` was added; the mutant check alone passed at 27 of 30 with survivor 0 set aside by the command's rule, which flow_run25's whole run had not done.
- Floorplan utilization at placement 73.9% against the project's 70%, and 4 and 4 cells outside their core halves; the bound has not been re-derived. Routing at this density left no overflow over the real capacity, but the ECO's hold cells found no room (flow_run26), so the data do not support raising the bound.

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
| `scripts/` | the project's own checks: floorplan and scan, flow gate, clock insertion, RC correlation, stage slack, and the read-back of the hand-off views |
| `signoff/` | the sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | the specification (`plan.rst`), interface, integration notes, design review, margins, verification plan |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools, with their versions and steps |

## Building

The project needs OpenROAD-flow-scripts with the `ihp-sg13g2` platform in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Verilator, Yosys, OpenROAD, KLayout, and the `signoff` command, which is the project's sign-off. The tools that run synthesis, place and route, four-state simulation and equivalence, and the steps that each runs, are listed in `tools/README.rst`. Builds go to `build/`, and a stage runs again when the content of its inputs changes.

| Command | Does |
|---|---|
| `make ci` | the test command that CI runs: bench, coverage and mutants beside the flow at full size through routing and the ECO; then the flow gate, the early sign-off and every own check side by side, each first on its bad input |
| `make bench` | the testbench on the RTL, as the sign-off command runs it |
| `make eco` | synthesis, floorplan, placement, clock tree, routing and the ECO stage |
| `make handoff` | the routed database, GDS, LEF, DEF, Liberty and SPEF at each corner, netlist, SDC of both modes and the technology set-up into `build/handoff/`, each read back in a fresh session |
| `make signoff` | the flow, then the whole sign-off, the hand-off views with their read-back and the own checks side by side (2 h 32 min from an empty build for release 1.0; 2 h 10 min on the built flow_run25) |
| `make model` | the Murphi models (outside CI, about 22 minutes on three threads) |

The Debian package `rumur` is needed for `make model` only.
