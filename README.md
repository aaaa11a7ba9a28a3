# Monywa-CPU

Monywa-CPU is the processor subsystem of a radiation-tolerant satellite controller, built as one hard block, `monywa_cluster`, on IHP SG13G2. It holds two RV32IM cores at 125 MHz, each with a 4 KB instruction cache and a 4 KB write-through data cache on six SRAM macros, a shared unit that connects the cores to the memory controller over one 64-bit valid/ready link, and two register stages of the packet I/O block's 144-bit pass-through. Every register between pipeline stages is compared with a shadow copy taken 1.2 ns later. A mismatch is sampled once a cycle, blocks every write that a restore could not undo, and the core restores every stage from a one-deep history under SEC-DED and repeats the lost cycle, at a cost of exactly three cycles.

![Routed layout of flow_run28 after the ECO: core 0 in the west half, core 1 in the east half, cache macros along the north and south edges](runs/routed_flow_run28.png)

**The block is not signed off.** The design of record is flow_run28: flow_run25's synthesis, placement, tree stage and routing (inputs of commits 5ea6923 and f18f1ce) with the ECO of commit d4d4f64, which also takes out the shortest delay cells on missing setup paths where hold keeps room for them (runs/flow_run25.rst, runs/flow_run28.rst). Its whole sign-off run, `make signoff` at commit 4e5458e, gave SIGNOFF OPEN (not signed off): 28 checks pass, among them the mutant check on the bench with the run `refill_upsets` (27 of 30, 90.0%; 18 of 20 in control); slack is open on the three items that signoff/pending lists (setup at the slow corner -0.304 ns, hold at the fast corner -0.134 ns in both modes). The figures in the table come from that run unless the row names another. The previous design of record, flow_run25, gave SIGNOFF FAIL with setup -0.359 ns, hold -0.134 ns and the mutant check at 83.3% (runs/flow_run25.rst); flow_run19 gave setup -0.318 ns and hold -0.162 ns (runs/flow_run19.rst). Later trials against the worst setup paths (runs/flow_run29.rst to runs/flow_run31.rst, runs/flow_run33.rst) and for the placement utilization bound (runs/flow_run32.rst) were not adopted. flow_run34, synthesis with the plan's setup budget for the shadow check bits, gave SIGNOFF OPEN with setup -0.186 ns and hold -0.165 ns (35 ends) in its whole sign-off, but its layer RC table missed extraction on Metal3 by 5.2%, so it was not adopted either (runs/flow_run34.rst). Release 1.0 (flow_run17, commit 0b56eae) is the last tagged hand-off; it is not signed off either (below).

## Targets and results

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| clock | 125 MHz, setup at slow 1.08 V 125 C with 5% OCV | -0.304 ns (631 of 38,426 ends, 27.3 ns in all) by the sign-off command after the ECO; -0.342 ns by the flow's own timing; flow_run25: -0.359 ns (654 ends); flow_run19: -0.318 ns (1,105 ends, 92 ns) | flow_run28 | open |
| hold | slow and fast corners | fast -0.134 ns (97 ends) in both modes by the sign-off command; typical and slow met | flow_run28 | open |
| peak throughput | 0.99 instructions per cycle per core on hits | 1.00 (lower of the two cores) | bench `test=workload`, flow_run28 sign-off | met |
| detected error | exactly three cycles wherever it occurs | every rollback run passes with three cycles a fault, five for a restart at the restore edge | bench `rollback`, `late_upsets`, flow_run28 sign-off | met |
| size | about 95,000 cells, NUM_CORES 2 | 107,250 synthesized cells (107,238 counted by the sign-off), 17,856 registers | flow_run25, flow_run28 sign-off | recorded |
| outline | 1.5:1, 62% starting utilization, fixed at RTL freeze | die 2,641.92 x 1,761.48 um (4.654 mm2, 1.4998:1), the locked goal on the die area met | flow_run28 sign-off | met |
| routing | Metal1 to Metal5, grid on Metal5 and TopMetal1 | 0 router violations, 0 overflow on real capacity; routing, grid, DRC and LVS pass | flow_run28 sign-off | met |
| clk_shadow phase | mean insertion of clk_core and clk_shadow within 100 ps | -13 ps at the slow corner and +27 ps at the fast corner | flow_run28, `make check-clock-insertion` | met |
| IR drop | 3% per rail (block share 1.0%) | ir check passes, static, at 106.3 mW of workload power (flow_run19: 0.063% on VDD, 0.046% on VSS) | flow_run28 sign-off | met |
| RC correlation | pre-route R and C within 5% of extraction | one generated layer RC table for every stage and the hand-off: C 0.954 to 0.973, R within 2.3% on Metal2 to Metal5 | flow_run28, `make rc-correlation` | met |
| stage margins | WNS at placement, tree and global route within each stage's margin | 7 of 7 within | flow_run28, `make stage-slack` | met |
| floorplan | standard cells at most 70% of the rows at placement, overall and per core half (bound derived in the plan) | 68.3% overall; halves 74.8% and 75.4%; 4 and 4 cells outside their halves. flow_run32 met it (69.4% and 69.4%, no cell outside) with setup 0.42 ns worse, not adopted | flow_run28 (flow_run25's placement), `make check-floorplan` and `make density` of commit 47d5f5c | open |
| equivalence (own) | routed netlist equal to the RTL | EQUIVALENT, with the layout's 1,226 clock gate copies proven equal to their originals and merged; both bad cases fail | flow_run28, `make equivalence` | met |
| bench, coverage | every run passes, 90% lines and branches | 17 of 17 bench items on the RTL, 24 of 24 gate-level items, coverage passes | flow_run28 sign-off | met |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30 (90.0%), 18 of 20 in control (flow_run25's sign-off: 25 of 30, before `refill_upsets`) | flow_run28 sign-off | met |
| slew, capacitance, fanout | kit limits, slew 1.0 ns | 19 of 19 items pass | flow_run28 sign-off | met |
| whole sign-off | SIGNOFF PASS | SIGNOFF OPEN (not signed off): 28 checks pass; slack open on the three listed items; 1 h 05 min with the hand-off and own checks, largest process 11.5 GB | flow_run28 | open |

## Closed and open

Closed:

- The revised error sample is specified (the plan, Detection and rollback; the interface; review rows 21 to 24), model-checked (`make model`: every run passes and every seeded fault is found), built and tested: the sample stops only the writes into storage without a shadow and the history, the banks run free, the history sits on `clk_shadow` with check bits from the shared D input, and `mcycle` counts outside the rollback. The history loop is met and the freeze loop is gone (runs/flow_run16.rst).
- Both flow results meet their targets on the design of record, each as a check of the project's own in CI: one generated layer RC table within 4% of extraction, and every stage prediction within its margin at the sign-off's parasitic corners.
- The ECO no longer harms the layout: it puts new cells only into free room near their pins, lengthens and shortens the delay cells already in place, and moves a core's error sample up the tree where that shares the loop's miss better (flow_run19: setup -0.435 to -0.379 ns by the flow's own timing; release 1.0's ECO had cost 0.5 ns).
- The project's own equivalence check passes on the routed netlist.
- The hand-off views are written and read back by `make handoff`, each read-back seen to fail on a broken view (doc/integration.rst).
- Every check of the sign-off command but slack passes on the design of record, among them DRC, LVS, antennas, the grid and IR drop, equivalence of the netlists, crossings, the bench on RTL and netlists, coverage, slew, capacitance and fanout, and the mutant check (27 of 30, 90.0%; 18 of 20 in control), which had failed at 83.3% on flow_run25 before the bench run `refill_upsets`: that run fires a fault at each edge of an instruction line refill and catches the error sample stuck at 1 in the way-0 bit mask (doc/verification.rst).

Closed since flow_run19: the cache macros' writes are stopped through the bit mask instead of WEN, and the error sample meets every write enable at its last gate (the writes side of the loop went from -0.38 to -0.44 ns to -0.10 ns routed in core 0); the `core_link` slot gates are split; the ECO splits nets over the fanout limit itself and sizes up weak cells on missing paths (runs/flow_run25.rst).

Open (each in signoff/pending with its best figure and cause):

- Setup at the slow corner: -0.304 ns (flow_run28's sign-off; -0.359 ns in flow_run25's, -0.318 ns in flow_run19's with far more failing ends). The worst paths run from core 0's stopped flag into the execute-to-memory register's main and shadow copies: synthesis folds the restore selection into the stage's result select, so the flag's fan-out tree of weak buffers and the hold delay that the tree stage put on its trunk lie on the stage's result paths (runs/flow_run29.rst). Moving that hold delay onto side branches after routing found no branch with setup room (flow_run28); keeping each stage register's data input as a net put the restore selection last but cost 0.8 ns on the stages' own paths, and sizing up weak cells on near-missing paths behind the tree gained 0.05 ns after the ECO for 0.04 ns of hold (flow_run29); timing the restore flags short in synthesis slowed the result paths (flow_run30, -1.092 ns), and sixty rounds of padding on short branches improved hold to -0.105 ns by the flow's own timing but put delay cells on the shadow check bits' long paths (flow_run31, setup -0.347 ns with more failing ends). Keeping the flags' trunks out of the tree stage's general hold repair took the trunk delay off these paths, but the padding then went onto the execute stage's long paths into the shadow check bits, and the ECO found room for 60 of 1,125 delay cells (flow_run33, -0.477 ns after the ECO). Giving synthesis the plan's 0.3 ns budget for the shadow check bits' encoder on every rising-edge path brought the sign-off's setup to -0.186 ns (flow_run34), with hold at -0.165 ns at 35 ends; it waits on the layer RC table's model of Metal3, which read 0.948 of extraction on that netlist (0.954 on flow_run28) against the 5% limit. With the table's neighbour occupancy measured again every layer came within 1.5%, but that run's setup after the ECO was -0.426 ns (flow_run35). Then the error sample's loop, whose two halves still sum to -0.24 to -0.30 ns routed, now short on the detection side (the comparators and the OR tree). A tree that follows the fields was slower (flow_run23).
- Hold at the fast corner: -0.134 ns (flow_run28's sign-off), at shadow check bits whose SEC-DED encoder joins many short branches with long paths. The routed layout has no room near their pins for more delay cells (flow_run26); padding several branches a round, or before the general hold repair, nearly closed hold at the tree stage but cost 0.7 to 1.1 ns of setup (flow_run24, flow_run27).
- Floorplan: the bound is re-derived in the plan (Floorplan, Placement utilization bound) from global routing and the density of each half: routing does not bind (no overflow over the real capacity, Metal2 at 64.6%), but the halves end at 97 to 98% of their rows and the ECO found no room for 701 of 765 delay cells, so a half may be at most 70% full at placement, counted as standard cells over rows. flow_run28 meets it overall (68.3%) and misses it in both halves (74.8% and 75.4%), with 4 and 4 cells outside them. flow_run32 moved the cores' regions 80 um into the strip between the halves and met it, and hold improved, but setup after the ECO was 0.42 ns worse, at counter and divider check bits where the padding lay on long paths; it was not adopted (runs/flow_run32.rst).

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
| `make signoff` | the flow, then the whole sign-off, the hand-off views with their read-back and the own checks side by side (2 h 32 min from an empty build for release 1.0; 1 h 05 min on the built flow_run28, on a later machine with 15 threads) |
| `make density` | standard-cell density of each core's half, the strip between them and 100 um bins, at placement, after the tree stage and after the ECO |
| `make model` | the Murphi models (outside CI, about 22 minutes on three threads) |

The Debian package `rumur` is needed for `make model` only.
