# Monywa-CPU

Monywa-CPU is the processor subsystem of a radiation-tolerant satellite controller, built as one hard block, `monywa_cluster`, on IHP SG13G2. It holds two RV32IM cores at 125 MHz, each with a 4 KB instruction cache and a 4 KB write-through data cache on six SRAM macros, a shared unit that connects the cores to the memory controller over one 64-bit valid/ready link, and two register stages of the packet I/O block's 144-bit pass-through. Every register between pipeline stages is compared with a shadow copy taken 1.2 ns later. A mismatch freezes the core, restores every stage from a one-deep history under SEC-DED and repeats the lost cycle, at a cost of exactly three cycles.

![Routed layout of flow_run15 after the ECO: core 0 in the west half, core 1 in the east half, instruction cache macros along the north edge and data cache macros along the south edge](runs/routed_flow_run15.png)

**The design is not signed off.** It is routed and drawn in GDS with no router, antenna or LVS fault, but it misses setup at the slow corner and hold at the fast corner, and the whole sign-off run lists these and further misses. The figures below come from commit 8886eaf (RTL, constraints and flow of flow_run15, the design of record) and from the runs named in each row. The RTL is frozen (see the specification, Floorplan, RTL freeze).

## Targets and results

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| clock | 125 MHz, setup at slow 1.08 V 125 C with 5% OCV | WNS -0.658 ns, TNS -279 ns after the ECO by the project's extraction; -0.792 ns (2,723 of 34,782 ends, TNS -575.5 ns) by the sign-off command | flow_run15 ECO; whole sign-off of flow_run15 | open |
| hold | slow and fast corners | fast WNS -0.143 ns (TNS -2.2 ns), slow +0.193 ns by the project's extraction; -0.210 ns (65 ends, TNS -4.67 ns) by the sign-off command | flow_run15 ECO; whole sign-off of flow_run15 | open |
| placed WNS | no worse than -0.40 ns at placement | +0.092 ns (slow corner, ideal clocks, estimates from the extraction rules) | flow_run15 | met |
| peak throughput | 0.99 instructions per cycle per core on hits | 1.00 (lower of the two cores) | bench `test=workload` | met |
| size | about 95,000 cells, NUM_CORES 2 | 105,920 synthesized cells, 16,684 registers | flow_run10 (frozen RTL) | recorded |
| outline | 1.5:1, 62% starting utilization | die 2,641.92 x 1,761.48 um (4.654 mm2, 1.4998:1), core 2,596.80 x 1,731.24 um at 61.9% | flow_run10, frozen | met |
| routing | Metal1 to Metal5, grid on Metal5 and TopMetal1 | 0 router violations, 0 overflow on real capacity, 0 unrouted nets | flow_run15 ECO, flow gate | met |
| antennas | no violation | no violation by the sign-off command's antenna check (diodes at every SRAM input net) | whole sign-off of flow_run15 | met |
| clk_shadow phase | mean insertion delays of clk_core and clk_shadow within 100 ps | +50 ps slow, +41 ps fast | flow_run15, `make check-clock-insertion` | met |
| IR drop | 3% per rail (block share 1.0%) | 0.042% (0.5 mV) static drop at 86.9 mW of workload power, fed at the 774 TopMetal2 crossing points of each net that the integration notes state | whole sign-off of flow_run15 | met |
| RC correlation | pre-route R and C within 5% of extraction | layer table: C 1.10 to 1.28 times, R within 2%; the place and route stages estimate from the extraction rules instead | flow_run15 | open |
| stage margins | WNS at placement, tree and global route within the stage margin | 6 of 7 within; global-route fast hold 0.038 ns optimistic against 0.03 | flow_run15 | open |
| floorplan | 70% at placement, overall and per core half | 71.4%, halves 71.8% and 70.8% | flow_run15 | open |
| bench, coverage | every run passes, 90% lines and branches | 10 of 10 runs on the RTL and on the netlists; 98.8% lines, 98.3% branches | whole sign-off of flow_run15 | met |
| mutants | 85% of 30, 70% of 20 in control | 25 of 30 (83.3%); control 18 of 20 (90%) | whole sign-off of flow_run15 | open |
| whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 26 checks pass; slack, electrical and record fail; mutants open | whole sign-off of flow_run15 | open |

## Closed and open

Closed:

- The RTL is frozen, with the frozen outline set in the flow configuration (die 2,641.92 by 1,761.48 um, 4.654 mm2, from the frozen netlist's 2,783,030 um2 of cells and macros at 62% and 1.5:1; flow_run10).
- The whole design builds from this checkout to a routed GDS in about 15 minutes on 8 threads (`make eco`), and CI carries it through the ECO with the flow gate: no unconstrained endpoint, no unmatched constraint, legal macros, every supply pin and signal net connected, no router violation.
- The sign-off command passes, on flow_run15: lock, design, size, structure, antenna, bench, coverage, equivalence of the netlists, grid, crossings, placement, DRC and LVS (and also exceptions, constrained, clocks, sdc, macros, power, IR drop, parasitics, corners, routing, gate-level bench and the RTL-to-netlist check). Its full list is in runs/flow_run15.rst.
- Placed setup is met (+0.092 ns at the slow corner, ideal clocks) now that setup is repaired at placement and the stages estimate wires from the kit's extraction rules.
- The clock trees of `clk_core` and `clk_shadow` have mean insertion delays within 50 ps at both corners; the scan chains shift in simulation; the four-state simulation from reset leaves no control output unknown; the ECO's netlist is proved equal to the RTL.
- The cases of the second review (triplicated reset registers, triplicated link framing state, copies kept through synthesis) are fixed and covered (doc/design_review.rst, rows 18 to 20).

Open (each listed in signoff/pending or below, with its figure):

- Setup at the slow corner: -0.658 ns by the project's extraction, -0.792 ns by the sign-off command. The worst paths are the freeze loop, whose error sample registers sit at the leaves of the `clk_shadow` tree while the clock gates that they stop sit near the root of the `clk_core` tree, so that 1.1 ns of the specification's 2.8 ns from the sample point to the next core edge goes to that skew (runs/flow_run12.rst); and the divider's carry chain into its shadow copies behind their hold padding.
- Hold at the fast corner: -0.143 ns on a few shadow copies and shadow clock gates, -0.210 ns by the sign-off command. Every shadow copy must see its data change no earlier than 1.2 ns after the core edge, which takes 30,349 delay cells in flow_run15.
- Slew: 11 pins at the slow corner over the 1.0 ns limit, the worst the inputs of two buffers of the `scan_en` tree (1.815 ns), which the scan stitch builds and repair leaves alone.
- The sign-off command's record check: no row in runs/signoff.csv yet; the next whole run takes `--record`.
- Mutants: 25 of 30 caught (83.3%) against 85%.
- Floorplan utilization at placement 71.4% (halves 71.8% and 70.8%) against the project's 70%.
- The layer RC table is 10 to 28% low on capacitance; the place and route stages no longer use it, synthesis still does.
- One stage prediction (global-route hold at the fast corner) is 0.038 ns optimistic against a margin of 0.03 ns.
- The frozen outline is declared here, in the specification and in the flow configuration; it is not among the locked limits.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/`, `tests/cases/` | the testbench, its reference model and test programs, and the inputs of the project's own checks |
| `model/` | the Murphi models of the link and of the pipeline with rollback |
| `constraints/` | the SDC of the functional and shift modes |
| `flow/` | flow settings and hooks: technology set-up, floorplan, macros, pins, power grid, regions, scan, clock tree, hold padding, routing, ECO, hand-off views |
| `scripts/` | the project's own checks: floorplan and scan, flow gate, clock insertion, RC correlation, stage slack |
| `signoff/` | the sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | the specification (`plan.rst`), interface, integration notes, design review, margins, verification plan |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools, with their versions and steps |

## Building

The project needs OpenROAD-flow-scripts with the `ihp-sg13g2` platform in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Verilator, Yosys, OpenROAD, KLayout, and the `signoff` command, which is the project's sign-off. The tools that run synthesis, place and route, four-state simulation and equivalence, and the steps that each runs, are listed in `tools/README.rst`. Builds go to `build/`, and a stage runs again when the content of its inputs changes.

| Command | Does |
|---|---|
| `make ci` | the test command that CI runs: bench, coverage and mutants; the flow at full size through routing and the ECO; the flow gate; the early sign-off; every own check, each first on its bad input |
| `make bench` | the testbench on the RTL, as the sign-off command runs it |
| `make eco` | synthesis, floorplan, placement, clock tree, routing and the ECO stage |
| `make handoff` | GDS, LEF, Liberty and SPEF at each corner, netlist and SDC into `build/handoff/` |
| `make signoff` | the flow, the hand-off views, the own checks and the whole sign-off (the sign-off alone took 2 h 22 min with `-j 6` on flow_run15) |
| `make model` | the Murphi models (outside CI, about 17 minutes on two threads) |

The Debian package `rumur` is needed for `make model` only.
