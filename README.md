# Monywa-CPU

Monywa-CPU is the processor subsystem of a radiation-tolerant satellite controller, built as one hard block, `monywa_cluster`, on IHP SG13G2. It holds two RV32IM cores at 125 MHz, each with a 4 KB instruction cache and a 4 KB write-through data cache on six SRAM macros, a shared unit that connects the cores to the memory controller over one 64-bit valid/ready link, and two register stages of the packet I/O block's 144-bit pass-through. Every register between pipeline stages is compared with a shadow copy taken 1.2 ns later. A mismatch is sampled once a cycle, blocks every write that a restore could not undo, and the core restores every stage from a one-deep history under SEC-DED and repeats the lost cycle, at a cost of exactly three cycles.

![Routed layout of release 1.0 (flow_run17) after the ECO: core 0 in the west half, core 1 in the east half, instruction cache macros along the north edge and data cache macros along the south edge](runs/routed_flow_run17.png)

**Release 1.0 is not signed off.** It was rebuilt from a clean checkout of commit 0b56eae with an empty build by `make signoff`, routed and drawn in GDS with no router fault, and its whole sign-off run gave SIGNOFF FAIL, on setup and hold. Each miss is listed below and in signoff/pending with its best figure and cause. The figures in the table come from that run (flow_run17) unless the row names another.

## Targets and results

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| clock | 125 MHz, setup at slow 1.08 V 125 C with 5% OCV | -1.056 ns (3,979 of 37,953 ends) by the sign-off command after the ECO; -0.582 ns routed before the ECO by the flow's own timing; best routed -0.436 ns (flow_run18) | flow_run17 | open |
| hold | slow and fast corners | fast -0.548 ns (88 ends), typical -0.120 ns (3 ends), slow met, by the sign-off command; best -0.173 ns after the ECO of flow_run18 | flow_run17 | open |
| peak throughput | 0.99 instructions per cycle per core on hits | 1.00 (lower of the two cores) | bench `test=workload`, flow_run17 sign-off | met |
| detected error | exactly three cycles wherever it occurs | every rollback run passes with three cycles a fault, five for a restart at the restore edge | bench `rollback`, `late_upsets`, flow_run17 sign-off | met |
| size | about 95,000 cells, NUM_CORES 2 | 105,234 synthesized cells, 17,856 registers | flow_run17 | recorded |
| outline | 1.5:1, 62% starting utilization, fixed at RTL freeze | die 2,641.92 x 1,761.48 um (4.654 mm2, 1.4998:1), the locked goal on the die area met | flow_run17 sign-off | met |
| routing | Metal1 to Metal5, grid on Metal5 and TopMetal1 | 0 router violations, 0 overflow on real capacity; routing, grid, DRC and LVS pass | flow_run17 sign-off | met |
| clk_shadow phase | mean insertion of clk_core and clk_shadow within 100 ps | +39 ps slow, +33 ps fast (flow_run18: -27 and +10 ps with trees of 1.73 ns) | flow_run17, `make check-clock-insertion` | met |
| IR drop | 3% per rail (block share 1.0%) | 0.050% static drop at 97.1 mW of workload power | flow_run17 sign-off | met |
| RC correlation | pre-route R and C within 5% of extraction | one generated layer RC table for every stage and the hand-off: C 0.973 to 1.019, R within 2.5% on Metal2 to Metal5 | flow_run17, `make rc-correlation` | met |
| stage margins | WNS at placement, tree and global route within each stage's margin | 7 of 7 within, every difference 0.026 ns or less after placement | flow_run17, `make stage-slack` | met |
| floorplan | 70% at placement, overall and per core half | 73.8%, halves 75.5% and 74.3% | flow_run17 | open |
| bench, coverage | every run passes, 90% lines and branches | 11 of 11 runs on the RTL and the netlists; 99.3% lines, 98.6% branches | flow_run17 sign-off | met |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), control 18 of 20 (90%) | flow_run17 sign-off | met |
| slew, capacitance, fanout | kit limits, slew 1.0 ns | every item passes at every corner in both modes | flow_run17 sign-off | met |
| whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 25 checks pass; slack fails; electrical and mutants fail only on stale pending rows | flow_run17 | open |

## Closed and open

Closed:

- The revised error sample is specified (the plan, Detection and rollback; the interface; review rows 21 to 24), model-checked (`make model`: every run passes and every seeded fault is found), built and tested: the sample stops only the writes into storage without a shadow and the history, the banks run free, the history sits on `clk_shadow` with check bits from the shared D input, and `mcycle` counts outside the rollback. The history loop is met and the freeze loop is gone (runs/flow_run16.rst).
- Both flow results meet their targets on the release run, each as a check of the project's own in CI: one generated layer RC table within 3% of extraction, and every stage prediction within its margin at the sign-off's parasitic corners.
- The hand-off views are written and read back by `make handoff`, each read-back seen to fail on a broken view, and the integration notes are complete (doc/integration.rst).
- The sign-off command passes 25 checks on release 1.0, among them DRC, LVS, antennas, the grid and IR drop, equivalence of the netlists, crossings, the bench on RTL and netlists, coverage, and slew, capacitance and fanout.

Open (each in signoff/pending with its best figure and cause):

- Setup at the slow corner: -1.056 ns in the release. The ECO costs about 0.5 ns on this design, because its delay cells, legalized at 89% utilization, move hundreds of cells by over 12 rows and reroute most nets. Before the ECO the limits are the shadow check bits of the long stages, whose SEC-DED encoder now follows the stage's longest paths, the writes loop to the 512x64 WEN pins and the `mcycle` copies, and the detection loop.
- Hold at the fast corner: -0.548 ns in the release, at shadow bank clock-gate enables that the hold padding never reached. The padding now reaches them (flow_run18: -0.309 ns routed, -0.173 ns after the ECO); the rest are the shadow check bits, where a short and a long path meet in the encoder's last gates.
- Floorplan utilization at placement 73.8% against the project's 70%, after the revision's 1,172 more registers and 753 clock gate copies in the frozen outline.
- The project's own equivalence check of the routed netlist ends INCONCLUSIVE: the 753 clock gate copies that the layout adds have no partner in the RTL. Its bad case now fails as it should. The sign-off's own equivalence and RTL-to-netlist checks pass on the same layout.
- The frozen outline is now a locked goal on the die area, which the release meets.

## Release 1.0

Release 1.0 is commit 0b56eae. From a fresh clone of it, with an empty build folder and an empty home, `make signoff` rebuilt the design to GDS, ran the whole sign-off, wrote and read back the hand-off views, and ran the project's own checks, in 2 h 32 min on this machine with a largest process of 12.8 GB. The sign-off's report, shortened (runs/flow_run17.rst has more, and runs/signoff.csv its figures):

```
PASS  design, size, structure, placement, grid, equiv, antenna, crossings, lvs, coverage, bench,
      power, drc, macros, gatesim, ir, rtl, parasitics, corners, routing, exceptions, constrained,
      clocks, sdc, goals
FAIL  electrical   only the six pending slew rows of flow_run15, under which nothing fails now
FAIL  slack        setup/func/slow -1.0557 ns; hold/func/fast -0.54805 ns; hold/func/typ -0.12034 ns
FAIL  mutants      only the pending row; 26 of 30 (86.7%) and 18 of 20 (90%) caught
SIGNOFF FAIL monywa_cluster (not signed off): 25 passed; failed: mutants, slack, electrical
```

The release is not signed off. Its misses are setup and hold, with the figures and causes above; the electrical and mutant failures are rows of signoff/pending that the release still carried and that its own run showed to be met, and they were removed after it. Commits after 0b56eae (the hold padding of clock gate enables, shallower clock trees, the equivalence check's new bad case) are not part of the release; flow_run18 measures the first two.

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
| `make signoff` | the flow, then the whole sign-off, the hand-off views with their read-back and the own checks side by side (2 h 32 min from an empty build for release 1.0) |
| `make model` | the Murphi models (outside CI, about 22 minutes on three threads) |

The Debian package `rumur` is needed for `make model` only.
