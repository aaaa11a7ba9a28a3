flow_run17: release 1.0 from a clean checkout
=============================================

A fresh clone of commit 0b56eae, with an empty build folder and an empty home, ran ``make signoff`` on 8 threads: synthesis, the flow to the routed GDS and its ECO, then the whole sign-off (``-j 8 --record``), the hand-off views with their read-back, and the own checks side by side. The flow took 32 minutes (20:13 to 20:45, the tree stage 14 minutes of it). Other work ran on the machine beside it.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Source
   * - synthesis
     - 105,234 cells, 17,856 registers
     -
     - synthesis log
   * - placement (ideal clocks, layer RC table)
     - -0.109 (TNS -1.94)
     - -1.001 (before any hold padding)
     - stage slack check
   * - clock tree
     - -0.605 (TNS -171.0)
     - -0.577 (TNS -35.7)
     - stage slack check
   * - global route
     - -0.605 (TNS -171.8)
     - -0.577 (TNS -35.5)
     - stage slack check
   * - routed, extracted
     - -0.582 (TNS -201.8)
     - -0.554 (TNS -46.1)
     - stage slack check
   * - after the ECO, extracted
     - -1.121 (TNS -1,327.5)
     - -0.543 (TNS -14.6)
     - hand-off read-back, flow's figure

Placement filled 73.8% of the core (halves 75.5% and 74.3%). The tree stage split 186 register-file and history gates into 753 copies, built the scan enable tree as 2,747 buffers in 11 levels (0.168 ns estimated at the slow corner), and padded 8,079 shadow copies and 12,843 short branches behind 11,661 hold buffers. Global routing left 136 tracks over the adjusted capacity and none over the real capacity, and the router left no violation. The mean insertion delays of ``clk_core`` and ``clk_shadow`` were 2.004 and 2.042 ns at the slow corner and 0.828 and 0.861 ns at the fast corner. The routed design after the ECO holds 35,803 delay cells and 2,998,590 um2 of standard cells.

The ECO padded 593 shadow copies and 3,294 short branches and legalized them at 88.8% utilization; 556 cells moved by more than 12 rows and 179,443 cells were touched, and setup fell by 0.52 ns for 0.01 ns of hold. flow_run18.rst follows this up.

Own checks
----------

- floorplan and scan: fails on its bad input as it should; on the design, utilization 73.8% against 70%, and 2 and 7 cells outside their halves; 18,965 scan flops and clock gates all reached from ``scan_en``. Listed.
- clock insertion: fails on its bad input; on the design +0.039 ns slow, +0.033 ns fast. Pass.
- four-state simulation from reset: fails on its bad input; pass on the design.
- shift simulation: fails on its bad input (chain 5 cut); on the design all 16 chains pass (1,226 to 1,283 registers on the core clocks, 6 on the falling edge, 288 on ``clk_fabric``). The bench of commit 0b56eae still waited on ``clk_core`` for chains 7 to 10, which the new split puts on ``clk_shadow``; with the bench corrected after the release the same netlist passes again.
- RC correlation: fails on its bad input (Metal3 10% off); on the design 0 of 8 layer-corners over 5%: capacitance 0.987, 0.973, 1.019 and 0.985 of the table on Metal2 to Metal5, resistance within 2.5%. Pass.
- stage predictions: fail at zero margins; on the design 7 of 7 within their margins, every difference 0.026 ns or less except placement setup (+0.473 against 1.10). Pass.
- equivalence: did not run within ``make signoff``. Its bad case looked for a NAND gate in front of the link port's output registers, and the revised netlist has none there, so the target stopped before the check. With the bad case moved to an OR-AND-invert gate, it fails as it should (NOT-EQUIVALENT). The check of the routed netlist itself then ended INCONCLUSIVE: the 753 clock gate copies that the layout adds have no partner in the RTL. An allowance for copied clock gates did not help, since it applies only to registers compared one to one, and the check stays open in signoff/pending. The sign-off's own equivalence and RTL checks pass on the same layout.
- hand-off read-back: every view read back, each failing on its broken copy. Static timing of the hand-off netlist with its SPEF and SDC: functional slow setup -1.120 ns (flow -1.121), fast hold -0.543 ns (flow -0.543); shift slow setup +6.912 ns (flow +6.776).

Whole sign-off
--------------

``signoff run signoff/monywa_cluster.toml -j 8 --record --out build/signoff.full`` ran beside the hand-off and the own checks; ``make signoff`` took 2 h 32 min 33 s of wall clock in all, from the empty build, with a largest single process of 12.8 GB resident (``/usr/bin/time -v``). Its report, shortened:

::

    PASS  design, size, structure, placement, grid, equiv, antenna, crossings, lvs, coverage, bench,
          power, drc, macros, gatesim, ir, rtl, parasitics, corners, routing, exceptions, constrained,
          clocks, sdc, goals
    FAIL  electrical   19 of 25 items passed
            fail pending/slew/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
            (the same for the five other slew rows of flow_run15)
    FAIL  slack        31 of 36 items passed
            fail setup/func/slow_1p08V_125C: -1.0557 ns, memory_stage.array_register.main_high[21] to
                 divide_unit.state_register.shadow_check_high[5] of core 1; 3979 of 37953 endpoints miss
            fail hold/func/fast_1p32V_m40C: -0.54805 ns, instruction_cache.control_register.main_high[42]
                 to link.read_pointer_register.shadow_gate of core 1; 88 of 37953 endpoints miss
            fail hold/func/typ_1p20V_25C: -0.12034 ns, the same path; 3 endpoints miss
            (the same hold items in the shift mode)
    FAIL  mutants      2 of 3 items passed
            fail pending/all: nothing fails under the pending row monywa_cluster:mutants:all: remove the row
            all: 86.667 % (at least 85), 26 of 30 caught; control: 90 %, 18 of 20 caught
    N/A   lock, frozen, rebuilt, levels, faults; record: 16 figures written to runs/signoff.csv
    figures: synth_cells=1.0522e+05 die_area_um2=4.6537e+06 cell_area_um2=2.9986e+06 wire_length_um=9.728e+06
             power_mw=97.077 setup_slack_ns=-1.0557 hold_slack_ns=-0.54805 ir_drop_pct=0.050
             lines_percent=99.30 branches_percent=98.56
    SIGNOFF FAIL monywa_cluster (not signed off): 25 passed; failed: mutants, slack, electrical

What failed, and why:

- Electrical and mutants fail only on rows of signoff/pending that the release commit still carried from flow_run15: every slew, capacitance and fanout item passes now that the scan enable tree is built as a sized buffer tree, and the mutants meet both bars (26 of 30, 18 of 20). The rows were removed after this run; the checks themselves pass.
- Setup at the slow corner: -1.056 ns after the ECO, which cost 0.52 ns of the routed design's -0.58 ns (the flow's own figures). The worst paths are the shadow check bits of the divider and execute-to-memory fields, whose SEC-DED encoder now follows the stage's longest paths, and the writes loop from the error sample to the instruction cache WEN and the mcycle copies.
- Hold at the fast corner: -0.548 ns, at shadow bank clock-gate enables that share the main gate's enable, since the hold padding of this commit never reached a clock gate's enable (flow_run18).
- Not checked by the sign-off: the SRAMs' insides in DRC and LVS, the kit's extra DRC rules and metal density; 134 of 56,394 compare points of the RTL-to-netlist check rest on random cycles; the scan outputs (compared with ``scan_en`` at 0 only).
