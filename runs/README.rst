Runs
====

Each run of the flow at full size is listed here, with a record of its own for every run that decided something. Slack is setup slack at the slow corner (1.08 V, 125 C) with the 5% derates and 0.24 ns of setup uncertainty of the functional constraints. Up to flow_run6 it is read on the placement, with wires estimated with the generated layer RC table, and hold is read before the clock tree, with ideal clocks, so that it shows only the shadow copies' 1.2 ns requirement; overflow is then the global placer's final density overflow. From flow_run7 on, slack is read on the routed design extracted with the kit's rules, one session per corner, hold is the worst of the slow and the fast corner, and overflow is that of global routing against the real capacity of the gcell edges (against the adjusted capacity in brackets). DRC count is the router's. From flow_run16 on, the extraction is scaled as the sign-off scales it at each corner (capacitance 1.12 times at the slow corner and 0.88 times at the fast), so that slack predicts the sign-off's; flow_run15's routed design read that way gives -0.620 ns setup and -0.227 ns hold before its ECO, and -0.947 and -0.205 ns after it. Trials that stopped before routing (flow_run23, flow_run24, flow_run27) give the slack of the stage that they reached, as their Stage column says: placement with ideal clocks, or the tree stage on estimates from the layer RC table.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC count
     - Cell area (um2)
   * - flow_run1
     - detailed placement
     - -2.784
     - -99.99
     - -0.688
     - 0.098
     - not routed
     - 2,470,257
   * - flow_run2
     - detailed placement
     - -4.252
     - -168.61
     - -0.703
     - 0.097
     - not routed
     - 2,412,606
   * - flow_run3
     - detailed placement
     - -0.528
     - -11.66
     - -0.705
     - 0.097
     - not routed
     - 2,438,708
   * - flow_run4
     - detailed placement
     - -0.778
     - -25.54
     - -0.645
     - 0.097
     - not routed
     - 2,187,793
   * - flow_run5
     - detailed placement
     - -0.771
     - -40.05
     - -0.665
     - 0.097
     - not routed
     - 2,223,373
   * - flow_run6
     - detailed placement
     - -0.624
     - -45.43
     - -0.648
     - 0.097
     - not routed
     - 2,221,679
   * - flow_run7
     - routed, GDS
     - -0.730
     - -798.25
     - -0.742
     - 0 (409 tracks)
     - 0
     - 2,546,455
   * - flow_run8
     - routed, GDS
     - -0.819
     - -1,125.28
     - -0.581
     - 0 (439 tracks)
     - 0
     - 2,603,104
   * - flow_run8 ECO
     - ECO, routed, GDS
     - -0.909
     - -1,374.30
     - -0.020
     - 0
     - 0
     - 2,706,722
   * - flow_run9
     - routed, GDS; ECO stopped
     - -0.500
     - -125.21
     - -0.761
     - 0 (1,132 tracks)
     - 0
     - 2,528,806
   * - flow_run10
     - routed, GDS
     - -1.046
     - -986.08
     - -0.664
     - 0 (623 tracks)
     - 0
     - 2,685,144
   * - flow_run10 ECO
     - ECO, routed, GDS
     - -1.107
     - -1,136.15
     - +0.014
     - 0
     - 0
     - 2,749,515
   * - flow_run11
     - routed, GDS
     - -0.503
     - -138.87
     - -0.437
     - 0 (493 tracks)
     - 0
     - 2,676,681
   * - flow_run11 ECO
     - ECO, routed, GDS
     - -0.696
     - -321.03
     - -0.407
     - 0
     - 0
     - 2,785,716
   * - flow_run12
     - routed, GDS; ECO trials
     - -0.552
     - -158.95
     - -0.172
     - 0 (567 tracks)
     - 0
     - 2,795,786
   * - flow_run13
     - routed, GDS
     - -0.510
     - -139.11
     - -0.675
     - 0 (not kept)
     - 0
     - not kept
   * - flow_run14
     - routed, GDS
     - -1.310
     - -1,406.42
     - -0.631
     - 0 (not kept)
     - 0
     - not kept
   * - flow_run15
     - routed, GDS
     - -0.552
     - -158.95
     - -0.172
     - 0 (567 tracks)
     - 0
     - 2,795,786
   * - flow_run15 ECO
     - ECO, routed, GDS
     - -0.658
     - -279.13
     - -0.143
     - 0
     - 0
     - 2,809,357
   * - flow_run16
     - routed, GDS
     - -0.548
     - -243.58
     - -0.492
     - 0 (389 tracks)
     - 0
     - 2,945,826
   * - flow_run16 ECO
     - ECO, routed, GDS
     - -0.692
     - -704.13
     - -0.441
     - 0
     - 0
     - 2,980,452
   * - flow_run17
     - routed, GDS
     - -0.582
     - -201.79
     - -0.554
     - 0 (136 tracks)
     - 0
     - 2,941,723
   * - flow_run17 ECO
     - ECO, routed, GDS
     - -1.121
     - -1,327.46
     - -0.543
     - 0
     - 0
     - 2,998,590
   * - flow_run18
     - routed, GDS
     - -0.436
     - -145.59
     - -0.309
     - 0 (312 tracks)
     - 0
     - 2,939,896
   * - flow_run18 ECO
     - ECO, routed, GDS
     - -1.321
     - -2,007.43
     - -0.173
     - 0
     - 0
     - 2,993,229
   * - flow_run19
     - routed, GDS
     - -0.435
     - -205.33
     - -0.151
     - 0 (275 tracks)
     - 0
     - 3,060,661
   * - flow_run19 ECO
     - ECO, routed, GDS
     - -0.379
     - -115.01
     - -0.143
     - 0
     - 0
     - 3,061,479
   * - flow_run20
     - routed
     - -0.469
     - -241.89
     - -0.276
     - 0 (381 tracks)
     - 0
     - 3,217,233
   * - flow_run21
     - routed, GDS
     - -0.618
     - -282.89
     - -0.159
     - 0 (102 tracks)
     - 0
     - 3,044,310
   * - flow_run21 ECO
     - ECO, routed, GDS
     - -0.522
     - -218.54
     - -0.082
     - 0
     - 0
     - 3,045,113
   * - flow_run22
     - routed, GDS
     - -0.414
     - -180.48
     - -0.252
     - 0 (217 tracks)
     - 0
     - 3,063,999
   * - flow_run22 ECO
     - ECO, routed, GDS
     - -0.304
     - -103.85
     - -0.247
     - 0
     - 0
     - 3,064,954
   * - flow_run23 (form A)
     - detailed placement, ideal clocks
     - -0.023
     - not read
     - not read
     - not routed
     - not routed
     - 2,843,676 (synthesized)
   * - flow_run23 (form B)
     - detailed placement, ideal clocks
     - -0.222
     - not read
     - not read
     - not routed
     - not routed
     - 2,839,679 (synthesized)
   * - flow_run24
     - tree stage, estimates
     - -1.551
     - -774.6
     - -0.019
     - not routed
     - not routed
     - not read
   * - flow_run25
     - routed, GDS
     - -0.594
     - -67.37
     - -0.145
     - 0 (311 tracks)
     - 0
     - 3,059,939
   * - flow_run25 ECO
     - ECO, routed, GDS
     - -0.393
     - -44.47
     - -0.118
     - 0
     - 0
     - 3,060,030
   * - flow_run26 (form B)
     - ECO on flow_run19, routed
     - -0.373
     - -113.5
     - -0.144
     - 0
     - not read
     - not read
   * - flow_run26 (form C)
     - ECO on flow_run19, routed
     - -0.379
     - -114.9
     - -0.143
     - 0
     - not read
     - not read
   * - flow_run27
     - tree stage, estimates
     - -1.383
     - -647.0
     - 0.033
     - not routed
     - not routed
     - not read
   * - flow_run28 ECO
     - ECO on flow_run25, routed, GDS
     - -0.342
     - -40.30
     - -0.118
     - 0
     - 0
     - not read
   * - flow_run29 (form A)
     - ECO, routed, GDS
     - -1.144
     - -616.95
     - -0.136
     - not read
     - not read
     - not read
   * - flow_run29 (form B)
     - ECO on flow_run28's placement, routed, GDS
     - -0.290
     - -46.83
     - -0.162
     - 0 (392 tracks)
     - 0
     - not read
   * - flow_run30
     - ECO, routed, GDS
     - -1.092
     - -535.15
     - -0.150
     - not read
     - not read
     - not read
   * - flow_run31
     - ECO on flow_run28's placement, routed, GDS
     - -0.347
     - -58.81
     - -0.105
     - 0 (326 tracks)
     - 0
     - not read
   * - flow_run32
     - ECO, routed, GDS
     - -0.759
     - -145.16
     - -0.136
     - 0 (388 tracks)
     - 0
     - 3,123,093
   * - flow_run33
     - ECO on flow_run28's placement, routed, GDS
     - -0.477
     - -65.05
     - -0.151
     - 0 (337 tracks)
     - 0
     - 3,058,021
   * - flow_run34
     - ECO, routed, GDS, whole sign-off
     - -0.199
     - -39.12
     - -0.158
     - 0 (369 tracks)
     - 0
     - 3,036,261
   * - flow_run35
     - ECO, routed, GDS
     - -0.426
     - -40.23
     - -0.136
     - 0 (305 tracks)
     - 0
     - 3,036,099
   * - flow_run36
     - ECO on flow_run35's routing
     - -0.352
     - -37.73
     - -0.136
     - 0 (305 tracks)
     - not read
     - not read
   * - flow_run37
     - ECO on flow_run28's routing
     - -0.342
     - -39.62
     - -0.118
     - 0 (311 tracks)
     - not read
     - not read
   * - flow_run38
     - ECO on flow_run35's routing
     - -0.254
     - -36.91
     - -0.139
     - 0 (305 tracks)
     - not read
     - not read
   * - flow_run39
     - ECO on flow_run28's routing
     - -0.351
     - -40.20
     - -0.118
     - 0 (311 tracks)
     - not read
     - 3,059,146
   * - flow_run40
     - ECO on flow_run35's routing
     - not read
     - not read
     - not read
     - 0 (305 tracks)
     - not read
     - not read
   * - flow_run41
     - ECO on flow_run35's routing
     - -0.269
     - -40.61
     - -0.139
     - 0 (305 tracks)
     - not read
     - not read
   * - flow_run42
     - ECO on flow_run35's routing, two passes
     - -0.275
     - -37.43
     - -0.100
     - 0 (305 tracks)
     - 0 (flow_run43)
     - 3,036,070 (flow_run43)
   * - flow_run43
     - ECO on flow_run35's routing, two passes
     - -0.275
     - -37.43
     - -0.100
     - 0 (305 tracks)
     - 0
     - 3,036,070
   * - flow_run44
     - ECO, routed, GDS
     - -0.187
     - -45.04
     - -0.032
     - 0 (336 tracks)
     - 0
     - 3,038,765
   * - flow_run45
     - ECO, routed, GDS
     - -0.383
     - -114.99
     - -0.147
     - 0 (559 tracks)
     - 0
     - 3,115,978
   * - flow_run46
     - ECO, routed, GDS
     - -0.267
     - -74.86
     - -0.023
     - 0 (337 tracks)
     - 0
     - 3,087,476
   * - flow_run47
     - ECO on flow_run46's routing
     - -0.609
     - -82.33
     - -0.026
     - 0 (337 tracks)
     - not read
     - not read
   * - flow_run48
     - ECO on flow_run46's routing
     - -0.267
     - -74.65
     - -0.024
     - 0 (337 tracks)
     - not read
     - not read
   * - flow_run49
     - ECO on flow_run46's routing, GDS
     - -0.267
     - -75.32
     - -0.024
     - 0 (337 tracks)
     - 0
     - 3,088,051
   * - flow_run50
     - ECO on flow_run46's routing, GDS
     - -0.267
     - -74.88
     - -0.024
     - 0 (337 tracks)
     - 0
     - 3,087,469
   * - flow_run51
     - ECO on flow_run46's routing
     - -0.268
     - -75.08
     - -0.003
     - 0 (337 tracks)
     - 0
     - 3,088,474
   * - flow_run52
     - tree stage, routing, ECO
     - -0.424
     - -14.84
     - -0.084
     - not read
     - 0
     - not read
   * - flow_run53
     - tree stage, routing, ECO
     - -0.221
     - -8.42
     - -0.009
     - 0 (361 tracks)
     - 0
     - 3,097,902
   * - flow_run54
     - tree stage, routing, ECO
     - -0.225
     - -8.52
     - -0.032
     - 0 (408 tracks)
     - 0
     - 3,097,170
   * - flow_run55
     - tree stage, routing, ECO, GDS
     - -0.225
     - -8.52
     - -0.032
     - 0 (408 tracks)
     - 0
     - 3,097,170
   * - flow_run56
     - synthesis to GDS
     - -0.338
     - -26.18
     - -0.060
     - 0 (196 tracks)
     - 0
     - 3,136,363
   * - flow_run57
     - ECO's third pass on flow_run56's routing, GDS
     - -0.226
     - -9.79
     - +0.007
     - 0 (196 tracks)
     - 0
     - 3,136,488

Cell area is that of the placed standard cells up to flow_run9, and from flow_run10 on that of the routed design's standard cells (its design area less the macros). The twelve macros add 983,603 um2 in every run, in a core of 2,596.80 by 1,731.24 um (4,495,684 um2) and a die of 2,641.92 by 1,761.48 um.

flow_run1 to flow_run3 were repaired against constraints that had lost the shadow multicycle on flops in the scan swap, as flow_run4.rst explains; their slack was read with the constraints as committed.

.. image:: placed_flow_run15.png
   :alt: placed layout of flow_run15, core 0 in the west half and core 1 in the east half

The records are flow_run1.rst (first synthesis and placement at full size), flow_run2.rst (slew limit and reset buffers taken out), flow_run3.rst (reset trees built by location), flow_run4.rst (constraints kept through the scan swap, and cells by unit), flow_run5.rst (scan chains stitched after global placement), flow_run6.rst (regions dissolved after global placement, SRAM capture registers at the pins), flow_run7.rst (clock tree, shadow phase and first routing), flow_run8.rst (shadow copies padded on their own branch, the ECO and the sign-off command's timing groups) flow_run9.rst (layer RC table scaled to extraction), flow_run10.rst (frozen outline, diodes at the SRAM inputs, the first CI dry run of the routed flow), flow_run11.rst (estimates from the extraction rules, chain 14 budgeted on its edge, the sign-off command's timing groups), flow_run12.rst (setup repair at placement, hold padding on short branches, three ways of the ECO), flow_run13.rst (flow_run13 and flow_run14: where the hold padding puts its cells) flow_run15.rst (the first whole sign-off run) and flow_run16.rst (first layout of the revised error sample, with its three loops), flow_run17.rst (release 1.0 from a clean checkout, and its whole sign-off run), flow_run18.rst (shallow clock trees and padded shadow gate enables, and the ECO's harm), flow_run19.rst (synthesis with layout margins, longer hold padding, an ECO that leaves the routed layout in place, the error sample's loop, and the whole sign-off run) flow_run20.rst (hold padding from the start of each short path, reverted) flow_run21.rst (more synthesis margin on the detection paths, which moved the error sample's miss to its write paths, and more setup room for the hold padding) flow_run22.rst (more setup room for the hold padding alone: setup better, hold worse, not adopted), flow_run23.rst (two RTL forms of the error sample judged at placement), flow_run24.rst (hold padding of several paths of each pin a round, reverted), flow_run25.rst (cache writes stopped through the bit mask and the sample at the last gate of every write, the ECO's fanout split and sizing, and the whole sign-off run), flow_run26.rst (more room for the ECO's hold cells, not adopted), flow_run27.rst (the padding before the general hold repair, not adopted) and flow_run28.rst (flow_run25 rebuilt from an empty build folder with the same figures, the shortest delay cells taken out for setup in the ECO, and a trial of moving hold delay off shared trunks, not adopted), flow_run29.rst (the stopped flag's path read cell by cell: synthesis folds the restore selection into the execute stage's result select; two trials against it, the stage register's data input kept as a net and weak cells on near-missing paths sized up behind the tree, neither adopted), flow_run30.rst (the restore flags timed within 5.0 ns in synthesis, with form B: setup -1.092 ns, not adopted) flow_run31.rst (sixty rounds of padding on short branches, with form B: hold -0.105 ns, setup TNS worse, not adopted) flow_run32.rst (the cores' regions 80 um into the strip between the halves, which met the placement utilization bound and improved hold, with setup 0.42 ns worse after the ECO, not adopted), flow_run33.rst (the rollback flags' trunks kept out of the general hold repair: the trunk delay left the stopped flag's paths, but the padding moved onto the execute stage's long paths into the shadow check bits; setup -0.477 ns after the ECO, not adopted), flow_run34.rst (synthesis with the plan's 0.3 ns setup budget for the shadow check bits: sign-off setup -0.186 ns and hold -0.165 ns at 35 ends, but the RC correlation missed on Metal3, not adopted), flow_run35.rst (the same with the RC table's occupancy measured again: every layer within 1.5% of extraction, setup -0.426 ns after the ECO, not adopted), flow_run36.rst (flow_run36 to flow_run43: the ECO moves a delay cell onto the one short input of its driver that needs it, finds room for its new cells by sliding rows and in place of delay cells that hold no longer needs, and runs twice; flow_run35's design then reads -0.275 ns setup and -0.100 ns hold after the ECO, better than flow_run28's on both, so the synthesis budget and the occupancy were taken up) and flow_run44.rst (flow_run44 to flow_run46: the cores' regions 80, 100 and 85 um into the strip with the new ECO; flow_run46 meets the placement utilization bound with hold after the ECO at -0.023 ns and setup at -0.267 ns, adopted; flow_run47 and flow_run48, pins taken off buffered trunks in the ECO, not adopted; flow_run46's and flow_run49's whole sign-off runs; flow_run49 and flow_run50, flow_run46 with its input buffers put back by the ECO) and flow_run51.rst (flow_run51 to flow_run55: the ECO's hold cells moved back along their path to free room, the write gates clocked one buffer later, not adopted, and the tree stage's setup margin of 0.2 ns, adopted; flow_run55's whole sign-off) flow_run56.rst (the instruction cache's sweep start mended and laid out from synthesis, with its whole sign-off) and flow_run57.rst (a third ECO pass on the sign-off's own parasitics, with its trials on flow_run56's routing and its whole sign-off; the design of record).

No routed run meets setup. Up to flow_run10 the place and route tool estimated wires from a layer RC table that gave 8 to 26% less capacitance than extraction, so the routed design was up to 0.9 ns slower than the repairs had seen; from flow_run11 on its estimates follow the extraction rules, and routed setup is about half. From flow_run12 on, setup is repaired at placement and hold is padded on the short branches of the shadow copies' paths. flow_run15 missed setup by 0.66 ns and fast-corner hold by 0.14 ns after its ECO by the project's extraction; its whole sign-off run is in flow_run15.rst. The design of record is flow_run57, which misses setup by 0.125 ns at 145 ends and meets hold in its whole sign-off run (flow_run57.rst); flow_run55, before the instruction cache's change, missed them by 0.151 ns at 145 ends and 0.041 ns at 4 ends (flow_run51.rst). The setup miss is open.

.. image:: routed_flow_run57.png
   :alt: routed layout of flow_run57 after the ECO, the design of record, with each core's region 85 um into the strip between the halves
