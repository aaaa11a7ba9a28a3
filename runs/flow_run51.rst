flow_run51 to flow_run55: hold branch cells moved back to free room, and the tree stage's setup margin
=====================================================================================================

Each run was built with ``make eco`` on 8 threads from flow_run50's build folder, so that synthesis, the floorplan and the placement were those of flow_run50 and only the stages whose inputs had changed ran again. A run on flow_run50's routed design ran the tree stage again, since ``flow/shadow_hold.tcl`` is one of its inputs, wrote the same tree database and so left routing alone. Timing is the flow's own: the routed design extracted with the kit's rules and scaled as the sign-off scales it, one corner a session. Trials marked "ECO only" ran the ECO's two passes by hand from the same routed database with the same scripts and settings as ``make eco``; on flow_run53's routed design that way gave its figures again to the last digit.

Causes read on flow_run50
-------------------------

- Hold: every one of the 7 ends that missed hold in the sign-off (shadow check bits 9 to 11 of the execute-to-memory registers) had a branch pin with setup room on its shortest path, and the ECO put a delay cell there in both passes, but beside those pins the rows hold no free run: within 80 um of one of them lie 27 free single sites, 8 double and 2 of four, where the shortest delay cell takes eight. The cell was taken out again each time (88 and 89 cells in the two passes).
- Setup: core 1's error sample loop was 0.47 ns short. Its write paths end at the register-file row gates, at bit 0 of each row, which holds on the free clock, and at the ``core_link`` request slot gates: after the ECO the three classes read -0.267, -0.222 and -0.193 ns, the next class (the ``mcycle`` copies) +0.086 ns. The gates see their clock about 0.6 ns before the sample registers, which sit at the bottom of the ``clk_shadow`` tree. The detection paths into core 1's sample lay within 0.3 ns of each other from -0.206 ns down (a main copy behind a 0.74 ns hold delay cell, then shadow copies of the decode-to-execute register with no delay at all). The tree stage had read the write paths at -0.15 ns; its setup repair works to zero, and its general hold repair pads paths down to zero estimated setup slack, while the stage slack record reads setup after the tree 0.19 to 0.20 ns better than the routed design.

Runs
----

- flow_run51 (commit edfb0ec): where a short-branch delay cell finds no free run within its reach beside its pin, the search goes on back along the same shortest path to the next pin whose long paths keep room for the cell and near which a free run lies; where there is none, the first pin is kept.
- flow_run52 (not adopted): flow_run51, and behind the tree every clock pin of the register-file row gates, of bit 0 of each row and of the request slot gates takes its clock through one more buffer of drive 8 (1,023 pins behind 178 buffers). The register-file rows' read paths had 2.35 ns of setup slack and hold into their data pins 0.21 ns or more at the fast corner. ``clk_core``'s mean insertion rose from 2.074 to 2.110 ns at the slow corner, against 2.063 ns for ``clk_shadow``.
- flow_run53 (not adopted): flow_run52 with flow_run54's setup margin.
- flow_run54 (commit 20055dd): flow_run51, and behind the tree setup is repaired to 0.2 ns beyond zero and the general hold repair keeps 0.2 ns of setup slack on the paths that it pads (``SETUP_SLACK_MARGIN``), the optimism that the stage slack record measured.
- flow_run55: flow_run54 built in the main build folder from the committed files of 20055dd.

.. list-table::
   :header-rows: 1

   * - Figure
     - flow_run50
     - flow_run51
     - flow_run52
     - flow_run53
     - flow_run54
   * - delay cells of the tree stage's general hold repair
     - 9,571
     - 9,571 (same tree)
     - 6,780
     - 7,740
     - 15,122
   * - routed, before the ECO: setup (TNS); hold
     - -0.368 ns (-155.73); -0.101 ns
     - the same routing
     - -0.399 ns (-66.13); -0.063 ns
     - -0.275 ns (-54.87); -0.089 ns
     - -0.227 ns (-57.82); -0.071 ns
   * - ECO: new cells without room, first and second pass
     - 88; 89
     - 64; 55
     - 35; 116
     - 42; 21
     - 28; 35
   * - ECO: branch cells moved back to free room, first and second pass
     - none (no such step)
     - 99; 7
     - not read
     - 57; 4
     - 90; 13
   * - after the ECO: setup (TNS); hold
     - -0.267 ns (-74.88); -0.024 ns
     - -0.268 ns (-75.08); -0.003 ns
     - -0.424 ns (-14.84); -0.084 ns
     - -0.221 ns (-8.42); -0.009 ns
     - -0.225 ns (-8.52); -0.032 ns
   * - worst setup after the ECO
     - core 1's sample to the register-file row gates
     - the same
     - core 1's data cache override check bit (-0.42 ns); divider main copies (-0.30 ns)
     - shadow check bits of ``mtval`` and the execute-to-memory registers (-0.22 ns); row gates -0.08 ns
     - shadow check bits of the decode-to-execute and execute-to-memory registers (-0.23 ns); main copies -0.13 ns; row gates -0.09 ns
   * - worst hold after the ECO
     - execute-to-memory check bit 9
     - core 0's execute-to-memory check bit 9
     - core 0's fetch register check bits
     - core 0's execute-to-memory check bit 7
     - core 1's decode-to-execute check bits 22 and 24, behind the freeze flag
   * - RC correlation (``make rc-correlation``)
     - passes, within 2.2%
     - not run (flow_run50's routing)
     - not run
     - fails: Metal3 C 1.057, Metal5 C 1.053
     - passes: Metal5 C 1.021 the farthest
   * - cell area (um2)
     - 3,087,469
     - 3,088,474
     - not read
     - 3,097,902
     - 3,097,170

flow_run51 mends hold at the pins where the ECO had found no room, and leaves setup as it was. It was adopted.

The write gates' later clock (flow_run52) took core 1's loop off the top: TNS fell from -75 to -15 ns, the sample's two sides read -0.072 and -0.030 ns in the ECO's first pass, and the row gates ended at -0.08 ns. Other classes then led, the worst at -0.42 ns. With the setup margin (flow_run53) it gave -0.221 ns and hold -0.009 ns, better in hold than flow_run54 at the decode-to-execute check bits that the register file feeds, but the RC correlation then failed on Metal3 and Metal5: their signal wires had a neighbour on the next track beside 25% and 20% of their sides, against 19% and 13% in flow_run50 and flow_run54, which the layer RC table's occupancy does not model. The cause was not read. flow_run54 reaches the same setup without the later clock, with the table within its 5%, so the later clock was not kept.

With the setup margin (flow_run54) the tree stage's general hold repair put 15,122 delay cells instead of 9,571, on paths that keep 0.2 ns of estimated setup slack: TNS after the ECO fell from -75.08 to -8.52 ns, the error sample's loop is no longer the worst class, and setup is led by the shadow check bits' long stage paths, the class that the plan's 0.3 ns budget in synthesis is there for. Hold after the ECO is 0.03 ns worse, at two check bits behind core 1's freeze flag whose branch pins again lie where the rows are full. It was adopted.

Trials of the ECO alone, not adopted
------------------------------------

- Logic gates of drive 1 sized up in place to drive 2 on missing setup paths, each change timed at once and given back without a gain of 5 ps (ECO only, on flow_run50): of 292 such gates on the paths, none was kept: 11 gave no gain, 177 had no hold room and 104 no room beside them. The library has no drive 2 for the NAND3, NAND4, O21AI, XNOR2 and XOR2 gates that most of the loop's gates are. The pass stopped with an error in the step that takes unplaced cells out again, which was not read further.
- A delay cell whose paths keep over 1.0 ns of setup slack placed up to 80 um from its pin where nothing nearer has room (ECO only): on flow_run50's routed design -0.268 ns (TNS -74.75) and -0.004 ns, 4 and 1 cells so placed; on flow_run53's -0.199 ns (TNS -8.51) and -0.005 ns, 11 cells; on flow_run54's -0.222 ns (TNS -8.53) and -0.033 ns, 10 cells. The gains lie within the spread of the runs, and a third pass on flow_run53's mended nothing more.

flow_run55 and its whole sign-off
---------------------------------

flow_run55 is flow_run54 rebuilt in the main build folder with ``make eco`` on 8 threads from the committed files of 20055dd, over flow_run50's synthesis, floorplan and placement (6 min 52 s: the tree stage, routing and the ECO). It gave flow_run54's figures to the last digit: setup -0.225 ns (TNS -8.52 ns) and hold -0.032 ns (TNS -0.05 ns) after the ECO, cell area 3,097,170 um2.

In its ECO the error sample's loop reads, by the flow's own timing: core 0's detection paths -0.028 ns and write paths +0.010 ns; core 1's -0.079 and -0.094 ns, 0.17 ns short in all against 0.47 ns in flow_run50. Core 1's write classes read -0.094 ns at the register-file row gates, -0.049 ns at bit 0 of the rows and -0.005 ns at the request slot gates.

``make signoff`` at commit 20055dd on flow_run55's build took 53 min 39 s with the hand-off views and the own checks, with a largest process of 12.1 GB. It gave SIGNOFF OPEN (not signed off): 28 checks passed, among them electrical (19 of 19), the mutant check (27 of 30 and 18 of 20 in control, survivors 2, 18 and 32, and 106 and 109 in control, as before), bench (17 of 17), coverage, gate-level simulation (24 of 24), DRC, LVS, antennas, the grid, IR drop at 108.1 mW and equivalence; slack is open on the three items that signoff/pending lists (33 of 36 slack items pass):

- setup at the slow corner, -0.151 ns, 145 of 38,543 ends, 4.46 ns in all (flow_run50: -0.267 ns, 528 ends, 71.58 ns), the worst from core 1's memory-to-writeback main copy into the execute-to-memory register's shadow check bit 12; ``mtval``'s check bit -0.106 ns and core 1's register-file row gates -0.086 ns follow;
- hold at the fast corner, -0.041 ns, 4 ends, 0.084 ns in all, in both modes (flow_run50: -0.039 ns, 7 ends): shadow check bits 22 and 24 of core 1's decode-to-execute register from the freeze flag's copy 1 (-0.041 and -0.027 ns), bits 22 and 23 of core 0's from a register-file row (-0.011 and -0.004 ns).

The hand-off views were read back: setup -0.223 ns (TNS -8.33) and hold -0.032 ns in the functional mode, beside the flow's -0.225 ns (TNS -8.52) and -0.032 ns. The own checks passed, each first failing on its bad input: four-state, scan shift, floorplan, clock insertion (-2 ps at slow, -1 ps at fast), equivalence (1,343 clock gate copies merged, EQUIVALENT), RC correlation (every judged layer within 2.1%: Metal2 R 1.019 C 0.984, Metal3 R 1.010 C 1.010, Metal4 R 0.996 C 0.985, Metal5 R 1.002 C 1.021), stage slack (7 of 7; setup after the tree predicted 0.088 ns better than extraction, against 0.20 ns in flow_run50). runs/signoff.csv holds this run's figures; flow_run55 is the design of record.
