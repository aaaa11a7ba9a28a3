# Monywa-CPU

Monywa-CPU is the processor subsystem of a radiation-tolerant satellite controller, built as one hard block, `monywa_cluster`, on IHP SG13G2. It holds two RV32IM cores at 125 MHz, each with a 4 KB instruction cache and a 4 KB write-through data cache on six SRAM macros, a shared unit that connects the cores to the memory controller over one 64-bit valid/ready link, and two register stages of the packet I/O block's 144-bit pass-through. Every register between pipeline stages is compared with a shadow copy taken 1.2 ns later; a mismatch freezes the core, restores every stage from a one-deep history under SEC-DED and repeats the lost cycle, at a cost of exactly three cycles.

![Placed layout](runs/placed_flow_run3.png)

The design is **not signed off**. See "Closed and open" below.

## Targets and results

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| clock | 125 MHz (8.0 ns) | placed WNS -0.528 ns at the slow corner, wires estimated | flow_run3 | RESULTS_COMMIT |
| peak throughput | 0.99 instructions per cycle per core | 1.00 | bench `test=workload` | RESULTS_COMMIT |
| size | about 95,000 cells | 105,970 synthesized cells with two cores | flow_run1 | RESULTS_COMMIT |
| outline | 1.5:1, 62% starting utilization | core 2,596.80 x 1,731.24 um | flow_run3 | RESULTS_COMMIT |

## Closed and open

CLOSED_AND_OPEN

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/`, `tests/cases/` | the testbench, its reference model and test programs |
| `model/` | the Murphi models of the link and of the pipeline with rollback |
| `constraints/` | the SDC of the functional and shift modes |
| `flow/` | flow settings and hooks: technology set-up, floorplan, macros, pins, power grid, regions, scan, clock tree, routing |
| `scripts/` | the project's own floorplan and scan check |
| `signoff/` | the sign-off configuration and its pending list |
| `doc/` | the specification (`plan.rst`), interface, integration notes, design review, verification plan |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools, with their versions |

## Building

The project needs the OpenROAD flow scripts with the `ihp-sg13g2` platform, the IHP SG13G2 kit in `$PDK_ROOT`, Verilator, Yosys, KLayout, and the `signoff` command, which is the project's sign-off. The tools for synthesis, place and route, four-state simulation and equivalence, and the steps that each runs, are listed in `tools/README.rst`. Builds go to `build/`.

| Command | Does |
|---|---|
| `make ci` | the test command: bench, mutants, flow at full size as far as it goes, early sign-off, equivalence, own checks |
| `make bench` | the testbench on the RTL, as the sign-off command runs it |
| `make place` | synthesis, floorplan and placement |
| `make model` | the Murphi models (outside CI, about 17 minutes) |
| `make signoff` | the whole sign-off |
