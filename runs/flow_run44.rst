flow_run44 to flow_run46: the cores' regions reach into the strip between the halves, with the new ECO
=====================================================================================================

Each run was built with ``make eco`` on 8 threads from the technology set-up on, over flow_run35's synthesis (flow_run34's setup budget, the RC table's occupancy measured again; the netlist was copied, since its inputs were the same), with the ECO of flow_run42 (two passes, the delay move, room by sliding and from delay cells that hold no longer needs), and with flow_run32's two changes for the placement utilization bound: each core's placement region reaches ``CORE_REGION_REACH`` past the inner edge of its check macros into the strip between the halves, and a step after detailed placement (``flow/keep_in_halves.tcl``) puts the core cells that the repairs leave outside their half back onto the nearest free sites inside it. The three runs differ in the reach alone. flow_run46's inputs were committed (d1c4e10), and its build was then redone from the committed files with the same figures to the last digit (the ECO ran again, since its scripts' comments had changed). Timing is the flow's own (extracted, capacitance scaled as the sign-off scales it, one corner a session); densities are from ``make density``, standard cells over the rows of each part, with the halves drawn as each run drew them.

.. list-table::
   :header-rows: 1

   * - Figure
     - flow_run42 (no reach)
     - flow_run44 (80 um)
     - flow_run45 (100 um)
     - flow_run46 (85 um)
   * - placed: halves; strip; whole core
     - not read (flow_run35's placement; flow_run28's was 74.8% and 75.4%)
     - 70.1% and 69.7%; 59.0%; 69.3%
     - 69.6% and 68.6%; 82.0%; 69.6%
     - 69.7% and 69.1%; 64.2%; 69.1%
   * - floorplan check
     - fails (halves over 70%)
     - fails: core 0's half 70.1%
     - passes
     - passes
   * - cells put back inside their half after placement
     - none (no such step)
     - 13
     - 4
     - 10
   * - after the tree stage: halves; strip
     - not read
     - 90.5% and 89.1%; 65.3%
     - not read
     - 91.0% and 90.6%; 72.0%
   * - global routing: wire; tracks over the adjusted capacity (none over the real capacity)
     - 12.28 m; 305
     - 12.26 m; 336
     - 12.59 m; 559
     - 12.31 m; 337 (Metal2 at 69.6% of its tracks)
   * - routed: setup at slow; hold at fast
     - -0.503 ns (TNS -139.60); -0.104 ns
     - -0.305 ns (TNS -58.97); -0.077 ns, read by the ECO's first pass
     - -0.387 ns (TNS -134.70); -0.149 ns (TNS -4.95)
     - -0.368 ns (TNS -155.73); -0.101 ns (TNS -1.61)
   * - ECO, first pass: delay cells moved; new cells placed (by sliding, in place of a delay cell); taken out for want of room
     - 76; 242 (32, 91); 109
     - 15; 228 (38, 106); 76
     - not read
     - 22; 237 (33, 107); 88
   * - ECO, second pass: new cells placed; taken out
     - 45; 122
     - 63; 78
     - not read
     - 28; 86
   * - after the ECO: setup at slow
     - -0.275 ns (TNS -37.43)
     - -0.187 ns (TNS -45.04)
     - -0.383 ns (TNS -114.99)
     - -0.267 ns (TNS -74.86)
   * - after the ECO: hold at fast
     - -0.100 ns (TNS -0.19), 7 ends
     - -0.032 ns (TNS -0.09)
     - -0.147 ns (TNS -1.84)
     - -0.023 ns (TNS -0.06), 4 ends
   * - after the ECO: halves; strip; whole core
     - not read
     - 90.9% and 89.5%; 65.5%; 88.8%
     - not read
     - 91.4% and 91.0%; 72.2%; 90.2%
   * - standard cell area after the ECO
     - 3,036,070 um2
     - 3,038,765 um2
     - 3,115,978 um2
     - 3,087,476 um2

The reach of 80 um came from flow_run32, where it put both halves at 69.4% with flow_run28's netlist. flow_run34's budget made the netlist larger (2,871,546 against 2,843,676 um2), and core 0's half then read 70.1%. 85 um is the shortest reach in steps of 5 um that puts both halves under the bound: each 5 um adds about 8,650 um2 of rows to a half. flow_run45 took 100 um for a margin, and setup and hold came out worst of the three; its worst paths lie inside the cores (the execute-to-memory registers' main copies at -0.38 and -0.35 ns, core 1's register-file row gates at -0.31 ns, core 1's decode-to-execute check bits at -0.15 ns of hold), not in the strip, which it filled to 82%. The spread between the three runs, whose inputs differ by 5 to 20 um of region edge, is as large as any change made to the design, so no single run ranks the reach.

flow_run46 was adopted: it meets the placement utilization bound in both halves and has every core cell inside its half, hold after the ECO is nearly met (4 ends, the worst -0.023 ns, shadow check bits 9 to 11 of both execute-to-memory registers), and setup after the ECO is -0.267 ns against flow_run28's -0.342 ns. Its worst setup paths are core 1's error sample loop: the ECO's first pass clocked core 1's sample one tree level higher, which left its detection paths at -0.206 ns and its write paths into the register-file row gates at -0.267 ns (core 0's loop: detection +0.050, writes -0.141 ns; its second pass moved core 0's sample one level). The shadow check bits of core 0's execute-to-memory register (-0.24 ns) and of core 1's ``mtval`` and ``mcause`` follow. Setup TNS is twice flow_run42's (-74.86 against -37.43 ns), most of it on core 1's row gates.

Own checks on flow_run46: RC correlation passes (slow Metal2 R 1.019 C 0.982, Metal3 R 1.009 C 1.009, Metal4 R 0.997 C 0.978, Metal5 R 1.002 C 1.014); stage slack 7 of 7 within their margins; clock insertion: clk_shadow minus clk_core -0.002 ns at slow and -0.001 ns at fast; floorplan check passes.

Two ECO trials on flow_run46's routed design, not adopted
---------------------------------------------------------

Core 1's detection paths in flow_run46 run from a decode-to-execute main copy through a delay cell of 0.74 ns and two inverters that the tree stage's general hold repair put on the copy's output, a trunk that the comparator shares with the execute stage's paths into the next stage's shadow copies; the comparator ends at the sample's falling edge and needs none of that delay. A step before the ECO's shortening of delay cells moved a pin on a missing setup path onto the earliest net of the same polarity of the chain of buffers, inverters and delay cells that drives it, where the pin's hold slack kept room for the chain's delay, 0.05 ns beyond it, and the move gained at least 0.1 ns after 2 ps a micron of added wire.

- flow_run47, onto any net of at most four loads: 168 and 63 pins moved in the two passes, setup after the ECO -0.609 ns (TNS -82.33), hold -0.026 ns. Loads of a buffer of drive 4 had gone onto the NAND3 of drive 1 before it (0.68 ns into 0.046 pF), on the shadow check bits of core 1's data cache override register.
- flow_run48, onto register outputs alone, each once a round: 6 pins moved, setup -0.267 ns (TNS -74.65), hold -0.024 ns, core 1's detection paths -0.159 ns instead of -0.206 ns after the sample's move, its write paths unchanged at -0.266 ns.

flow_run47 lost 0.34 ns, and flow_run48's gain in TNS (0.2 ns) is below the spread between runs, so the step was not kept. No sign-off ran on either.

Whole sign-off of flow_run46
----------------------------

``make signoff`` at commit c27dd65 on flow_run46's build took 1 h 00 min 55 s with the hand-off views and the own checks, with a largest process of 12.4 GB. It gave SIGNOFF FAIL (not signed off): 27 checks passed; the electrical check failed on one of its 19 items, and slack was open on the three items that signoff/pending lists.

- Electrical, ``port_buffers``: ``fabric_in[74]``, ``[88]``, ``[91]``, ``[92]`` and ``[94]`` reached their pass-through registers with no buffer between. The placement had given them input buffers; the setup repair behind the tree took them out (it took out 2,238 buffers in flow_run46 against 756 in flow_run28), though those paths have 3.8 ns of setup slack. Every other electrical item passed.
- Setup at the slow corner: -0.267 ns, 528 of 38,543 ends, 71.68 ns in all (flow_run28: -0.304 ns, 631 ends, 27.3 ns). The worst path runs from core 1's error sample to a register-file row gate.
- Hold at the fast corner: -0.038 ns, 7 ends, in both modes (flow_run28: -0.134 ns, 97 ends). The worst path runs from core 1's ``mscratch`` main copy to the execute-to-memory register's shadow check bit 9.
- Mutants: 27 of 30 (90%) and 18 of 20 in control (90%), survivors 2, 18 and 32, and 106 and 109 in control, as before.
- The hand-off views were read back: setup -0.267 ns and hold -0.023 ns in the functional mode beside the flow's -0.267 and -0.023 ns. The own checks passed, each first failing on its bad input: equivalence (1,343 clock gate copies proven equal to their originals and merged, EQUIVALENT), four-state, scan shift, clock insertion, RC correlation, stage slack, floorplan.

flow_run49: flow_run46 with input buffers in the ECO
----------------------------------------------------

The ECO (``flow/eco.tcl``, commit c2d9f79) gives every input port whose net reaches a cell other than a buffer, an inverter or a delay cell a buffer of drive 1 in front of those cells, before its repairs; on flow_run46's routed design it put five back, on the five ports that the sign-off named. A first form that took only buffers as such gave 24 ports a buffer, among them 18 ``fabric_in`` ports in front of their inverters of drive 8 and ``rst_core_n`` in front of its delay cell, which the sign-off had passed, and was dropped. After the ECO: setup -0.267 ns (TNS -75.32), hold -0.024 ns (TNS -0.06), by the flow's own timing.

Whole sign-off of flow_run49, and flow_run50
--------------------------------------------

``make signoff`` at commit 8af202f on flow_run49's build took 1 h 11 min 11 s, with a largest process of 12.7 GB. It gave SIGNOFF FAIL (not signed off): 28 checks passed, the electrical check among them (19 of 19, the five ports buffered), and the slack check failed on one item that signoff/pending does not list besides the three that it does: recovery at the slow corner, -0.246 ns, from the ``clk_shadow`` reset register to the reset pin of core 0's error sample register 0 (1 of 13,762 ends). The flow's own timing showed the same miss (-0.25 ns) in its group of asynchronous checks, which the ECO does not repair. Its cause: the five port buffers stood at their ports and drove wires that broke the slew limit, so the ECO's first pass ran the design repair, which also rebuffers nets that break no limit, and a reset net of core 0's sample came out 0.77 ns slower than its siblings'. Setup was -0.267 ns (528 ends, 71.76 ns) and hold -0.039 ns (7 ends) in both modes, as in flow_run46; mutants 27 of 30 and 18 of 20.

flow_run50 puts each port buffer at the centroid of the cells that it drives (commit f6eb4c3). The ECO's first pass then found no slew, capacitance or fanout miss and ran no design repair; the recovery of core 0's sample is met by 0.12 ns. After the ECO: setup -0.267 ns (TNS -74.88), hold -0.024 ns (TNS -0.06), by the flow's own timing.

Whole sign-off of flow_run50
----------------------------

``make signoff`` at commit f6eb4c3 on flow_run50's build took 58 min 24 s with the hand-off views and the own checks, with a largest process of 12.0 GB. It gave SIGNOFF OPEN (not signed off): 28 checks passed, among them electrical (19 of 19), recovery and removal, the mutant check (27 of 30, 90%; 18 of 20 in control, 90%; survivors 2, 18 and 32, and 106 and 109 in control), bench, coverage, gate-level simulation, DRC, LVS, antennas, the grid, IR drop at 108.1 mW and equivalence; slack is open on the three items that signoff/pending lists:

- setup at the slow corner, -0.267 ns, 528 of 38,543 ends, 71.58 ns in all, the worst from core 1's error sample to a register-file row gate;
- hold at the fast corner, -0.039 ns, 7 ends, in both modes, the worst from core 1's ``mscratch`` main copy to the execute-to-memory register's shadow check bit 9.

The hand-off views were read back: setup -0.267 ns (TNS -74.67) and hold -0.024 ns in the functional mode, beside the flow's -0.267 ns (TNS -74.88) and -0.024 ns. The own checks passed, each first failing on its bad input: four-state, scan shift, floorplan, clock insertion (-2 ps at slow, -1 ps at fast), equivalence (1,343 clock gate copies merged, EQUIVALENT), RC correlation (every judged layer within 2.2%), stage slack (7 of 7). runs/signoff.csv holds this run's figures.
