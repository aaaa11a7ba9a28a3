flow_run35: flow_run34's synthesis budget with the layer RC table's occupancy measured again
===========================================================================================

Built in a scratch folder with ``make eco`` on 8 threads from a work tree of commit 5ff216b with two changes that were not committed: flow_run34's synthesis budget (0.3 ns more setup uncertainty on the rising-edge paths of the two core clocks, in synthesis alone), and the layer RC table's routed occupancy (``flow/make_platform.tcl``) replaced by the figures that the RC correlation check printed for flow_run28 in the CI run of commit 110fa7f. Every stage ran from the technology set-up on.

The cause of flow_run34's RC correlation miss: the table priced each layer's capacitance with the neighbour occupancy measured on flow_run15, which put a wire on the next track beside 27% of Metal3's sides. flow_run28 and flow_run34 have 19%, and more of Metal3's sides with the nearest wire two tracks away (43% against 38%); Metal5 changed the same way (13% against 18%). The table therefore gave Metal3 about 5% more capacitance than extraction (0.954 of it on flow_run28, 0.948 on flow_run34).

Timing is the flow's own (extracted, capacitance scaled as the sign-off scales it, one corner a session).

.. list-table::
   :header-rows: 1

   * - Figure
     - flow_run28
     - flow_run34
     - flow_run35
   * - RC correlation, capacitance of Metal2 to Metal5 over the table's
     - 0.955, 0.954, 0.970, 0.973
     - 0.962, 0.948, 0.980, 0.960 (Metal3 fails)
     - 0.985, 1.003, 0.993, 1.013
   * - synthesized cells, area; clock at synthesis
     - 107,250, 2,843,676 um2; met
     - 108,851, 2,869,658 um2; missed by 0.17 ns at the margin
     - 109,289, 2,871,546 um2; missed by 0.11 ns at the margin
   * - placed setup at the slow corner, ideal clocks
     - -0.023 ns (TNS -0.135)
     - -0.192 ns (TNS -0.374)
     - -0.249 ns (TNS -1.754)
   * - hold buffers of the general repair; delay cells in front of shadow copies and on short branches
     - 6,319; 8,995 and 21,949
     - 5,804; 9,570 and 20,298
     - 4,822; 11,208 and 19,432
   * - global routing: wire, tracks over the adjusted capacity
     - 12.22 m, 311
     - 12.22 m, 369
     - 12.28 m, 305
   * - routed: setup at slow, hold at fast
     - -0.594 ns (TNS -67.4); -0.145 ns (TNS -4.81)
     - -0.416 ns (TNS -58.3); -0.166 ns (TNS -1.71)
     - -0.503 ns (TNS -139.6); -0.104 ns (TNS -0.96)
   * - ECO: new delay cells placed, taken out for want of room
     - 64, 701
     - 43, 340
     - 119, 232
   * - after the ECO: setup at slow, hold at fast
     - -0.342 ns (TNS -40.30); -0.118 ns (TNS -2.81), 79 ends
     - -0.199 ns (TNS -39.12); -0.158 ns (TNS -0.72), 23 ends
     - -0.426 ns (TNS -40.23); -0.136 ns (TNS -0.64), 22 ends
   * - stage slack (own check)
     - 7 of 7 within
     - 7 of 7 within
     - 7 of 7 within
   * - standard cell area after the ECO
     - 3,060,030 um2
     - 3,036,261 um2
     - 3,036,099 um2

The table's model is mended: every judged layer now reads within 1.5% of extraction in capacitance and 2.2% in resistance. Setup after the ECO is 0.23 ns worse than flow_run34's, at one end: core 0's execute-to-memory register bit 61 misses by 0.43 ns, and the next clk_core ends by 0.22 to 0.23 ns; on clk_shadow the shadow check bits of core 0's instruction cache control register (-0.39 ns) and of the execute-to-memory registers (-0.26 to -0.33 ns) lead. Hold is much as in flow_run34: 22 ends, the worst a shadow check bit of core 0's ``minstret`` counter (-0.136 ns). With the mended table the placement and the tree stage price Metal3 about 5% and the other layers 1 to 4% lighter than before; whether their repairs then left more to routing was not read further. The stage-slack check still finds each stage's prediction within its margin.

Not adopted: setup is worse than flow_run28's after the ECO by 0.084 ns, though the failing ends of setup are no more in sum and hold has 22 failing ends against 79. Both changes are kept out of the repository, since either one alone changes every stage of the design of record; the occupancy figures above are in this record. No sign-off ran on this design.
