# Monywa-CPU

Monywa-CPU is the processor subsystem of a radiation-tolerant satellite controller, built as one hard block, `monywa_cluster`, on IHP SG13G2. It holds two RV32IM cores at 125 MHz, each with a 4 KB instruction cache and a 4 KB write-through data cache on six SRAM macros, a shared unit that connects the cores to the memory controller over one 64-bit valid/ready link, and two register stages of the packet I/O block's 144-bit pass-through. Every register between pipeline stages is compared with a shadow copy taken 1.2 ns later. A mismatch is sampled once a cycle, blocks every write that a restore could not undo, and the core restores every stage from a one-deep history under SEC-DED and repeats the lost cycle, at a cost of exactly three cycles.

![Routed layout of flow_run19 after the ECO: core 0 in the west half, core 1 in the east half, instruction cache macros along the north edge and data cache macros along the south edge](runs/routed_flow_run19.png)

**The block is not signed off.** The design of record is flow_run19 (flow inputs of commit 118c439, the ECO of acb5b82). Its whole sign-off run, `make signoff` on that build, gave SIGNOFF OPEN: 28 checks pass, and the only open check is slack, on three items that signoff/pending lists with their figures and causes: setup at the slow corner and hold at the fast corner in both modes. The figures in the table come from that run unless the row names another. Release 1.0 (flow_run17, commit 0b56eae) is the last tagged hand-off; it is not signed off either (below).

## Targets and results

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| clock | 125 MHz, setup at slow 1.08 V 125 C with 5% OCV | -0.318 ns (1,105 of 38,411 ends) by the sign-off command after the ECO; -0.379 ns by the flow's own timing; best by the flow's own timing -0.304 ns (flow_run22, not adopted) | flow_run19 | open |
| hold | slow and fast corners | fast -0.162 ns (104 ends) in both modes by the sign-off command; typical and slow met | flow_run19 | open |
| peak throughput | 0.99 instructions per cycle per core on hits | 1.00 (lower of the two cores) | bench `test=workload`, flow_run19 sign-off | met |
| detected error | exactly three cycles wherever it occurs | every rollback run passes with three cycles a fault, five for a restart at the restore edge | bench `rollback`, `late_upsets`, flow_run19 sign-off | met |
| size | about 95,000 cells, NUM_CORES 2 | 106,321 synthesized cells, 17,856 registers | flow_run19 | recorded |
| outline | 1.5:1, 62% starting utilization, fixed at RTL freeze | die 2,641.92 x 1,761.48 um (4.654 mm2, 1.4998:1), the locked goal on the die area met | flow_run19 sign-off | met |
| routing | Metal1 to Metal5, grid on Metal5 and TopMetal1 | 0 router violations, 0 overflow on real capacity; routing, grid, DRC (590 rules) and LVS pass | flow_run19 sign-off | met |
| clk_shadow phase | mean insertion of clk_core and clk_shadow within 100 ps | +10 ps at the slow corner and +10 ps at the fast corner | flow_run19, `make check-clock-insertion` | met |
| IR drop | 3% per rail (block share 1.0%) | 0.063% on VDD, 0.046% on VSS, static, at 106.3 mW of workload power | flow_run19 sign-off | met |
| RC correlation | pre-route R and C within 5% of extraction | one generated layer RC table for every stage and the hand-off: C 0.960 to 0.981, R within 2.1% on Metal2 to Metal5 | flow_run19, `make rc-correlation` | met |
| stage margins | WNS at placement, tree and global route within each stage's margin | 7 of 7 within | flow_run19, `make stage-slack` | met |
| floorplan | 70% at placement, overall and per core half | 73.9%, halves 75.2% and 74.8%; 3 and 12 cells outside their halves | flow_run19 | open |
| equivalence (own) | routed netlist equal to the RTL | EQUIVALENT, with the layout's 1,211 clock gate copies proven equal to their originals and merged; both bad cases fail | flow_run19, `make equivalence` | met |
| bench, coverage | every run passes, 90% lines and branches | 16 of 16 bench items on the RTL and the netlists; 99.3% lines, 98.6% branches | flow_run19 sign-off | met |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), control 18 of 20 (90%) | flow_run19 sign-off | met |
| slew, capacitance, fanout | kit limits, slew 1.0 ns | 19 of 19 items pass | flow_run19 sign-off | met |
| whole sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass; slack open on the three listed items; 2 h 17 min | flow_run19 | open |

## Closed and open

Closed:

- The revised error sample is specified (the plan, Detection and rollback; the interface; review rows 21 to 24), model-checked (`make model`: every run passes and every seeded fault is found), built and tested: the sample stops only the writes into storage without a shadow and the history, the banks run free, the history sits on `clk_shadow` with check bits from the shared D input, and `mcycle` counts outside the rollback. The history loop is met and the freeze loop is gone (runs/flow_run16.rst).
- Both flow results meet their targets on the design of record, each as a check of the project's own in CI: one generated layer RC table within 4% of extraction, and every stage prediction within its margin at the sign-off's parasitic corners.
- The ECO no longer harms the layout: it puts new cells only into free room near their pins, lengthens and shortens the delay cells already in place, and moves a core's error sample up the tree where that shares the loop's miss better (flow_run19: setup -0.435 to -0.379 ns by the flow's own timing; release 1.0's ECO had cost 0.5 ns).
- The project's own equivalence check passes on the routed netlist.
- The hand-off views are written and read back by `make handoff`, each read-back seen to fail on a broken view (doc/integration.rst).
- Every check of the sign-off command but slack passes on the design of record, among them DRC, LVS, antennas, the grid and IR drop, equivalence of the netlists, crossings, the bench on RTL and netlists, coverage, mutants, and slew, capacitance and fanout.

Open (each in signoff/pending with its best figure and cause):

- Setup at the slow corner: -0.318 ns. The limit is the error sample's loop: in each core the detection paths end at the sample 4.0 ns after the shadow edge and the write paths must leave it for the SRAM WEN pins, the `core_link` slot gates and the `mcycle` copies 2.8 ns later. The two slacks of one sample register sum to -0.42 to -0.59 ns on the routed designs of flow_run19 and flow_run21, whatever synthesis or the tree does at the sample; so only faster loop logic (the comparators' OR tree is 2.9 ns of 4-input gates) or less skew between the loop's ends (the SRAMs are clocked 0.7 ns before the sample for their read paths) can close it. Neither is done.
- Hold at the fast corner: -0.162 ns, at shadow check bits whose SEC-DED encoder joins many short branches with long paths. The tree stage pads them (about 37,000 delay cells in all), and on the routed layout the ECO finds room near their pins for few more cells. Asking the padding for more setup room closed the setup misses that it had caused but left hold at -0.247 ns (flow_run22).
- Floorplan utilization at placement 73.9% against the project's 70%, and 3 and 12 cells outside their core halves; the bound has not been re-derived.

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
| `make signoff` | the flow, then the whole sign-off, the hand-off views with their read-back and the own checks side by side (2 h 32 min from an empty build for release 1.0; 2 h 17 min on the built flow_run19) |
| `make model` | the Murphi models (outside CI, about 22 minutes on three threads) |

The Debian package `rumur` is needed for `make model` only.
