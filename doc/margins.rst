Stage margins and RC correlation
================================

The setup paths of ``monywa_cluster`` at the slow corner are long chains of small cells between stage registers, and most of their cells drive a few femtofarads, of which the wire is a large part. Timing seen before routing is therefore only as good as its wire estimates. This document gives the layer RC table that every stage estimates with, its correlation with extraction, the margin that each stage's prediction carries against the extracted design, and the record of the run that measured them.

Layer RC table
--------------

The technology set-up writes the layer RC table at every build from the installed kit's extraction rules and technology LEF, which the sign-off's extraction also reads. Every stage of the flow estimates its wires with this table, synthesis reads it, and it is the table that is handed over.

Resistance per um is the rules' figure for a wire of the layer's width, and each via takes the technology LEF's resistance per cut. Capacitance per um is built from the rules' coupling and fringe values, which the rules give for each side of a wire. Each side is priced by the distance to its nearest other wire, one to six tracks away or none, in the rules' table for the metal that crosses the wire (below it, above it, on both sides or on neither). The shares of these surroundings are the routed occupancy of the design's signal wires, measured on a routed design by the RC correlation check and written into the set-up with the run that measured them. Wire that runs across the layer's direction is priced without neighbours. Extraction draws every routed piece half a width longer at each end, so the value per um of routed length is raised by the width over the layer's mean piece length. The rules are checked to be for the layer's wire width.

The table's common values are nominal, as the rules give them, and belong to the typical corner. The sign-off extracts at nominal and times its slow corner with 1.12 times every capacitance and its fast corner with 0.88 times, with the same resistance at all three (the capacitance unit of its parasitics files). The table gives the flow's slow and fast corners those same scaled values, so that setup is estimated with the maximum capacitance and hold at the fast corner with the minimum. A session without the named corners takes the nominal values. Placement estimates take one value per um for a whole net, the layers' values weighted by their shares of signal wire. The clock value assumes the tree's non-default rule, whose double spacing keeps the nearest neighbour at least two tracks away.

RC correlation
--------------

``make rc-correlation`` judges the table on the design of record, read from the DEF that the sign-off reads. Where a sign-off run has extracted that layout, its own slow and fast parasitics are read. Otherwise openroad extracts the DEF with the set-up's rules, which gives the sign-off's nominal file exactly, and the corners are scaled from it as the sign-off scales them. Each corner of the table is judged against that corner's parasitics. Clock nets and nets on a non-default rule are left out.

Each net's extracted total capacitance, couplings included, and the sum of its resistors are set against its routed length on each layer and its via count. A least-squares solution over all nets, each weighted by the inverse of its length, gives the extracted resistance and capacitance per um of each layer and the resistance of each via. A layer that carries at least 1% of the wire must lie within 5% of the table in both resistance and capacitance, and its solution must have a standard error under 2%, or the layer fails as undecided. The check prints the extracted values in the table's form and the routed occupancy in the form that the set-up takes, measured on one signal piece in twenty.

``make rc-correlation-fails`` builds a table of the extracted values, which must pass, and the same table with the capacitance of the layer that carries most wire raised by 10%, on which that layer alone must fail.

Stage margins
-------------

``make stage-slack`` times the database of each stage at the slow and the fast corner, with both corners' libraries, the functional constraints and the table's values for each corner. Placement is timed with ideal clocks, later stages with the built tree. Placement and the clock tree take wires from Steiner trees of the placement, and the global-route stage from its global routes. The routed design before the ECO is timed with its extracted parasitics at the sign-off's corners, and each stage's worst slack is compared with it. Setup is judged at the slow corner, where it is signed off, and hold at both corners.

.. list-table::
   :header-rows: 1

   * - Stage
     - Database
     - Clocks
     - Setup margin (ns)
     - Hold margin, slow and fast (ns)
   * - placement
     - ``3_place.odb``
     - ideal
     - 1.10
     - not predicted
   * - clock tree
     - ``4_cts.odb``
     - propagated
     - 0.45
     - 0.26, 0.16
   * - global route
     - ``5_1_grt.odb``
     - propagated
     - 0.45
     - 0.26, 0.16

Setup slack at the slow corner moves by up to 0.03 ns for each percent of wire capacitance (flow_run8, with its extracted capacitance scaled by 0.9 and 1.1; flow_run15's routed design moved by 0.006 ns). The table may be 5% off, which is what the correlation allows, and a Steiner tree, the shortest connection of a net's pins, is taken to miss 10% of the routed length. An estimate may therefore miss 15% of the wire capacitance, which is 0.45 ns of setup slack at the clock tree and global-route stages. Placement adds the tree, which it leaves out altogether. A path can see up to 0.4 ns of skew, and the 5% early and late derates apply to the whole of each register's insertion delay, since the trees of ``clk_core`` and ``clk_shadow`` share nothing inside the block. Behind the clock gates that delay reaches 2.5 ns on the routed tree at the sign-off's slow corner in flow_run15 (1.8 ns in flow_run8), so the derates take another 0.25 ns. That gives 1.10 ns. Hold is not predicted at placement, because hold repair follows the tree.

Hold has two parts. The data wires' 15% moves hold slack by 0.05 ns at the slow corner and 0.07 ns at the fast one, from flow_run15's routed design, whose hold slack moved by 0.0035 and 0.0044 ns for each percent of capacitance between the nominal and the corners' parasitics. The estimated tree sets each register's and macro's clock arrival apart from the routed tree's. Over all 16,696 clock pins of flow_run15, the clock tree database put them between 0.029 ns earlier and 0.172 ns later than routed at the slow corner and between 0.053 ns earlier and 0.032 ns later at the fast one, mostly because the Steiner trees of the long trunk nets carry up to two fifths more capacitance than their routes. A hold path's skew can be off by that whole range, 0.20 ns at the slow corner and 0.085 ns at the fast one. The margins are the sums, rounded up. The fast corner's margin exceeds the flow's hold repair margin of 0.1 ns, so a stage that meets hold by that margin can still miss it once routed.

The global-route margin carries the same 15% of wire capacitance, but the place and route tool's pricing of global routes misses by more. It joins each pin to its 7.2 um gcell's route node by a wire of its own (on flow_run55, a two-pin net within one gcell got two such wires of 0.59 and 0.93 fF at the slow corner, against 0.37 fF routed). On flow_run55's global-route database the global routes carried 1.63, 1.52 and 1.31 times the routed capacitance on nets that stay within one, two and three gcells, and 1.09 to 1.17 times on longer nets, against 0.93 to 0.98 times for the Steiner trees. The global-route prediction is therefore pessimistic by more than its margin, and it is listed as missed rather than given a margin derived from the miss.

The margins cover the estimates only. Repair after a stage changes the netlist, and hold padding can land on setup paths, so a stage's slack is a prediction of the routed design only as far as the later repair leaves its worst paths alone.

``make stage-slack-fails`` compares the same reports with every margin at zero, which must fail, and with a margin for a stage that has no report, which must stop the comparison.

Correlation record: release 1.0
-------------------------------

Release 1.0 (flow_run17, commit 0b56eae) is the first run whose every stage estimated from the table itself, so it is the first test of the table that its own data did not shape. It read the routed design before the ECO, extracted by openroad with the kit's rules and scaled to the sign-off's corners (``make rc-correlation stage-slack`` within ``make signoff``).

.. list-table::
   :header-rows: 1

   * - Layer
     - Share of wire
     - Table C, slow (fF/um)
     - Extracted C, slow (fF/um)
     - C, extracted over table
     - R, extracted over table
   * - Metal2
     - 20.2%
     - 0.1742
     - 0.1720
     - 0.987
     - 1.025
   * - Metal3
     - 29.2%
     - 0.1983
     - 0.1930
     - 0.973
     - 1.013
   * - Metal4
     - 25.6%
     - 0.1891
     - 0.1927
     - 1.019
     - 1.000
   * - Metal5
     - 25.0%
     - 0.1650
     - 0.1625
     - 0.985
     - 1.004

Over all nets extraction gave 0.991 times the table's capacitance and 1.004 times its resistance. The vias lie within 1% of the table's 20 ohm.

.. list-table::
   :header-rows: 1

   * - Stage
     - Check
     - Predicted (ns)
     - Extracted (ns)
     - Difference (ns)
     - Margin (ns)
   * - placement
     - slow setup
     - -0.109
     - -0.582
     - +0.473
     - 1.10
   * - clock tree
     - slow setup
     - -0.605
     - -0.582
     - -0.023
     - 0.45
   * - clock tree
     - slow hold
     - +0.131
     - +0.105
     - +0.026
     - 0.26
   * - clock tree
     - fast hold
     - -0.577
     - -0.554
     - -0.023
     - 0.16
   * - global route
     - slow setup
     - -0.605
     - -0.582
     - -0.023
     - 0.45
   * - global route
     - slow hold
     - +0.131
     - +0.105
     - +0.026
     - 0.26
   * - global route
     - fast hold
     - -0.577
     - -0.554
     - -0.023
     - 0.16

Every prediction lies within its margin, and after the tree within 0.03 ns, well inside the margins derived from flow_run15. The margins are kept until more runs of this kind show their spread.

Correlation record: flow_run57
------------------------------

Read by the own checks inside flow_run57's whole sign-off run (``make signoff`` at commit 3b779b3). flow_run57 is flow_run56's layout with a third ECO pass on the sign-off's parasitics, so every stage up to routing is flow_run56's, and the stage predictions and their extracted figures are those of flow_run56's record below, to the last digit: 6 of 7 within their margins, the global-route stage's setup 0.770 ns off against 0.45 ns.

The RC correlation read the routed design after the ECO: 171,617 signal nets with 8,856 mm of wire. Every judged layer lies within the 5% limit at both corners: Metal2 R 1.019 C 0.982, Metal3 R 1.011 C 1.050, Metal4 R 0.998 C 1.006, Metal5 R 1.002 C 1.030 (extracted over the table). Over all nets extraction gave 1.020 times the table's capacitance and 1.003 times its resistance. Metal3's capacitance, 1.0496 times the table's, lies 0.04 point inside the limit (0.1 point on flow_run56); the table's neighbour occupancy is still the one measured on flow_run28's routed wires.

Correlation record: flow_run56
------------------------------

Read by the own checks inside flow_run56's whole sign-off run (``make signoff`` at commit 41a449b). flow_run56 is laid out from synthesis with the same settings as flow_run55, after an RTL change in the instruction cache. The global-route stage is judged on its global routes. The layer RC table's occupancy is still the one measured on flow_run28's routed wires.

The RC correlation read 171,606 routed signal nets with 8,855 mm of wire. Every judged layer lies within 4.9% at both corners: Metal2 R 1.019 C 0.982, Metal3 R 1.011 C 1.049, Metal4 R 0.998 C 1.006, Metal5 R 1.002 C 1.030 (extracted over the table). Over all nets extraction gave 1.020 times the table's capacitance and 1.003 times its resistance. Metal3 lies 0.1 point inside the limit.

.. list-table::
   :header-rows: 1

   * - Stage
     - Check
     - Predicted (ns)
     - Extracted (ns)
     - Difference (ns)
     - Margin (ns)
   * - placement
     - slow setup
     - +0.016
     - -0.204
     - +0.220
     - 1.10
   * - clock tree
     - slow setup
     - -0.199
     - -0.204
     - +0.005
     - 0.45
   * - clock tree
     - slow hold
     - +0.194
     - +0.160
     - +0.034
     - 0.26
   * - clock tree
     - fast hold
     - -0.084
     - -0.073
     - -0.011
     - 0.16
   * - global route
     - slow setup
     - -0.974
     - -0.204
     - -0.770
     - 0.45
   * - global route
     - slow hold
     - +0.270
     - +0.160
     - +0.110
     - 0.26
   * - global route
     - fast hold
     - -0.047
     - -0.073
     - +0.026
     - 0.16

The global-route stage's setup misses its margin by 0.32 ns, and signoff/pending lists it. The other six predictions lie within their margins.

Correlation record: flow_run55
------------------------------

Read by the own checks inside flow_run55's whole sign-off run (``make signoff`` at commit 20055dd). flow_run55 keeps flow_run46's placement; its tree stage repairs setup to 0.2 ns beyond zero and its general hold repair keeps that much setup slack (the flow's margins), the optimism that the flow_run46 record below shows after the tree. The layer RC table's occupancy is still the one measured on flow_run28's routed wires.

The RC correlation read 168,444 routed signal nets with 8,915 mm of wire. Every judged layer lies within 2.1% at both corners: Metal2 R 1.019 C 0.984, Metal3 R 1.010 C 1.010, Metal4 R 0.996 C 0.985, Metal5 R 1.002 C 1.021 (extracted over the table). Over all nets extraction gave 1.000 times the table's capacitance and 1.004 times its resistance.

.. list-table::
   :header-rows: 1

   * - Stage
     - Check
     - Predicted (ns)
     - Extracted (ns)
     - Difference (ns)
     - Margin (ns)
   * - placement
     - slow setup
     - -0.073
     - -0.196
     - +0.123
     - 1.10
   * - clock tree
     - slow setup
     - -0.108
     - -0.196
     - +0.088
     - 0.45
   * - clock tree
     - slow hold
     - +0.235
     - +0.243
     - -0.008
     - 0.26
   * - clock tree
     - fast hold
     - -0.063
     - -0.089
     - +0.026
     - 0.16
   * - global route
     - slow setup
     - -0.108
     - -0.196
     - +0.088
     - 0.45
   * - global route
     - slow hold
     - +0.237
     - +0.243
     - -0.006
     - 0.26
   * - global route
     - fast hold
     - -0.063
     - -0.089
     - +0.026
     - 0.16

Its global-route rows are Steiner estimates, as the stage was then timed. Priced on its global routes, the same database read -0.971 ns slow setup, +0.279 ns slow hold and +0.032 ns fast hold (``make stage-slack`` on flow_run55 rebuilt at 78b6aa5), 0.775 ns off in setup. Every prediction in the table lies within its margin. Setup after the tree is predicted 0.088 ns better than extraction gives, against 0.20 ns in flow_run46 and flow_run50, since the tree stage now leaves fewer paths near zero estimated slack; the paths behind the difference were not read further. The margins stay as derived.

Correlation record: flow_run46
------------------------------

Read by the own checks inside flow_run46's whole sign-off run (``make signoff`` at commit c27dd65). The layer RC table's occupancy was measured on flow_run28's routed wires, not on this layout: the regions reach 85 um further, and the synthesis budget, the ECO and the placement all differ.

The RC correlation read 166,997 routed signal nets with 8,848 mm of wire. Every judged layer lies within 2.2% at both corners: Metal2 R 1.019 C 0.982, Metal3 R 1.009 C 1.009, Metal4 R 0.997 C 0.978, Metal5 R 1.002 C 1.014 (extracted over the table). Over all nets extraction gave 0.996 times the table's capacitance and 1.004 times its resistance.

.. list-table::
   :header-rows: 1

   * - Stage
     - Check
     - Predicted (ns)
     - Extracted (ns)
     - Difference (ns)
     - Margin (ns)
   * - placement
     - slow setup
     - -0.073
     - -0.368
     - +0.295
     - 1.10
   * - clock tree
     - slow setup
     - -0.168
     - -0.368
     - +0.200
     - 0.45
   * - clock tree
     - slow hold
     - +0.243
     - +0.227
     - +0.016
     - 0.26
   * - clock tree
     - fast hold
     - -0.102
     - -0.118
     - +0.016
     - 0.16
   * - global route
     - slow setup
     - -0.175
     - -0.368
     - +0.193
     - 0.45
   * - global route
     - slow hold
     - +0.245
     - +0.227
     - +0.018
     - 0.26
   * - global route
     - fast hold
     - -0.102
     - -0.118
     - +0.016
     - 0.16

Every prediction lies within its margin. Setup after the tree and after global routing is now predicted 0.19 to 0.20 ns better than extraction gives on the routed design before the ECO, against 0.02 ns on flow_run15: the table's capacitance is right on average, so the difference lies in the estimated wires and the routed detours of the halves at 91% of their rows, which was not read further. The margins stay as derived.

Correlation record: flow_run15
------------------------------

The databases of flow_run15 were judged with the table as the set-up now writes it. They were made by stages that estimated from the extraction rules rather than from the table, so the stages' repairs saw other estimates, and the figures below re-time the same databases. The occupancy in the set-up was measured on this design of record, so the correlation is not an independent test of it.

The RC correlation read the routed design after the ECO (161,058 signal nets, 8,838 mm of wire, 1,165,534 vias) with the sign-off's own parasitics from the whole sign-off run of flow_run15. Every layer lies within 3% at both corners, and the vias' resistance within 1% of the table's 20 ohm. Before, the table counted one neighbour at track spacing on one side and had no corners, and extraction gave 1.12 to 1.33 times its capacitance at the typical corner and 1.25 to 1.49 times at the slow one.

.. list-table::
   :header-rows: 1

   * - Layer
     - Share of wire
     - Extracted over table, before (typical, slow)
     - Table C, slow (fF/um)
     - Extracted C, slow (fF/um)
     - Extracted over table, slow and fast
     - R, extracted over table
   * - Metal2
     - 19.5%
     - 1.207, 1.352
     - 0.1742
     - 0.1696
     - 0.974
     - 1.019
   * - Metal3
     - 30.1%
     - 1.307, 1.464
     - 0.1983
     - 0.2026
     - 1.022
     - 1.013
   * - Metal4
     - 25.6%
     - 1.327, 1.487
     - 0.1891
     - 0.1870
     - 0.989
     - 0.996
   * - Metal5
     - 24.8%
     - 1.117, 1.251
     - 0.1650
     - 0.1678
     - 1.017
     - 1.003

Over all nets, extraction gave 1.003 times the table's estimate of the same wires and vias at each corner, against 1.395 times at the slow corner before. On the global-route database, Steiner trees at the table's slow values carried 0.97 to 1.01 times the routed capacitance in every class of net size from under 2 fF to over 30 fF, and the global routes 1.20 times over all nets.

The stage predictions are held against the routed design before its ECO, extracted by openroad and scaled to the sign-off's corners. Before, each stage estimated from the extraction rules at nominal and the routed design was extracted at nominal at both corners, with the earlier margins (setup 1.05 ns at placement, hold 0.05 ns after the tree and 0.03 ns after global routing, at both corners).

.. list-table::
   :header-rows: 1

   * - Stage
     - Check
     - Before, predicted and extracted (ns)
     - After, predicted (ns)
     - After, extracted (ns)
     - Difference (ns)
     - Margin (ns)
   * - placement
     - slow setup
     - +0.092, -0.557
     - -0.134
     - -0.625
     - +0.491
     - 1.10
   * - clock tree
     - slow setup
     - -0.661, -0.557
     - -0.619
     - -0.625
     - +0.006
     - 0.45
   * - clock tree
     - slow hold
     - +0.183, +0.194
     - +0.150
     - +0.236
     - -0.086
     - 0.26
   * - clock tree
     - fast hold
     - -0.145, -0.186
     - -0.247
     - -0.239
     - -0.008
     - 0.16
   * - global route
     - slow setup
     - -0.622, -0.557
     - -0.624
     - -0.625
     - +0.001
     - 0.45
   * - global route
     - slow hold
     - +0.164, +0.194
     - +0.148
     - +0.236
     - -0.088
     - 0.26
   * - global route
     - fast hold
     - -0.148, -0.186 (outside)
     - -0.247
     - -0.239
     - -0.008
     - 0.16

All seven predictions lie within their margins. Priced on its global routes, the global-route stage read -1.551 ns of setup slack, 0.93 ns below the routed design, and +0.201 and -0.203 ns of hold. Setup TNS at the slow corner was -0.13, -382.4, -406.4 and -253.8 ns from placement to the routed design.

The flow's own timing of the routed design (``make route-timing``, the place and route tool's own extraction scaled to the sign-off's corners) read -0.620 ns of setup at the slow corner and -0.227 ns of hold at the fast one, against -0.552 and -0.172 ns at nominal before. After the ECO it read -0.947 and -0.205 ns, where the sign-off read -0.792 and -0.210 ns. The same session with the sign-off's own slow parasitics read -0.793 ns, so the constraints and the timer agree with the sign-off, and the place and route tool's own extraction of the ECO's design makes the divider's padded paths slower than the sign-off's extraction does.

Not run or not checked: a flow run whose stages estimate from this table, the clock nets, which the check leaves out (their value in the table is an estimate), Metal1, TNS against any margin, and any run other than flow_run15.
