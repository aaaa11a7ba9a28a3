Stage margins and RC correlation
================================

The setup paths of ``monywa_cluster`` at the slow corner are long chains of small cells between stage registers. Most of their cells drive a few femtofarads, of which the wire is a large part, so a tenth more wire capacitance costs about 0.3 ns of the 8.0 ns period. Timing seen before routing is therefore only as good as its wire estimates. This document gives the layer RC table's correlation with extraction, the margin that each stage's prediction carries against the extracted design, and the record of the run that measured them.

Estimates before routing
------------------------

The technology set-up writes the layer RC table from the extraction rules that the sign-off also uses. For each routing layer it takes a wire of minimum width between the layers below and above, with one neighbour at the track spacing. Resistance is the rules' own figure for that width, and each via takes the technology LEF's resistance per cut. Placement and clock tree timing estimate each signal net as a Steiner tree at the signal value per um, the mean of the layer values over Metal2 to Metal5. Timing after global routing prices each net's global route with the value of each layer that it uses.

RC correlation
--------------

``make rc-correlation`` extracts the routed design's DEF with the set-up's rules in openroad, whose extraction the sign-off runs too. Where a sign-off run has timed the same layout, its own parasitics of the slow and fast corners are read instead. Clock nets are left out, since the tree's non-default spacing is no part of the signal values.

The extraction gives each net's total capacitance, couplings included, and the sum of its resistors. Each net's totals are set against its routed length on each layer and its via count, and a least-squares solution over all nets, with each net weighted by the inverse of its length, gives the extracted resistance and capacitance per um of each layer and the resistance of each via. Capacitance is solved over the layers alone, since the estimates give vias none. A layer that carries at least 1% of the wire must lie within 5% of the table in both resistance and capacitance, and its solution must have a standard error under 2%, or the layer fails as undecided. The check also prints the table's estimate of the same wires and vias against the extracted totals, and the extracted capacitance per um against the signal value of the placement estimate. It prints the extracted values in the table's form, so that a corrected table can be made from them.

``make rc-correlation-fails`` builds a table of the extracted values, which must pass, and the same table with the capacitance of the layer that carries most wire raised by 10%, on which that layer alone must fail.

Stage margins
-------------

``make stage-slack`` times the database of each stage at the slow and the fast corner, with both corners' libraries and the functional constraints. Placement is timed with ideal clocks, later stages with the built tree. Placement and clock tree timing take wires from the placement, global route timing from the global routes, and the routed design is timed with its extracted parasitics. Each stage's worst slack is compared with the routed design's. Setup is judged at the slow corner, where it is signed off, and hold at both corners.

.. list-table::
   :header-rows: 1

   * - Stage
     - Database
     - Clocks
     - Wires
     - Setup margin (ns)
     - Hold margin (ns)
   * - placement
     - ``3_place.odb``
     - ideal
     - Steiner trees at the signal value
     - 1.05
     - not predicted
   * - clock tree
     - ``4_cts.odb``
     - propagated
     - Steiner trees at the signal value
     - 0.45
     - 0.05
   * - global route
     - ``5_1_grt.odb``
     - propagated
     - global routes at the layer values
     - 0.45
     - 0.03

The margins follow from what each stage leaves out. Two slopes of the design convert a share of wire capacitance into slack. Setup slack at the slow corner moves by up to 0.03 ns for each percent of wire capacitance, and hold slack at the fast corner by 0.002 ns, because hold paths are short and padded with delay cells. Both were measured on the extracted design of flow_run8 with its capacitance scaled by 0.9 and 1.1. The table itself may be 5% off, which is what the correlation allows.

The placement estimate counts each net as its Steiner tree, which is the shortest connection of its pins. Routed wires are longer by their detours around blockages and crowded regions, taken as 10%. The layer mix moves the mean value by under 1%, because the four layers' values lie within 6% of their mean and the routed wire is spread nearly evenly over them. With the table's 5%, the estimate may miss 15% of the wire capacitance, which is 0.45 ns of setup slack and 0.03 ns of hold slack. The clock tree stage carries the same setup margin. Its hold margin adds 0.02 ns for the tree's own wires, which run on Metal3 to Metal5 and are not part of the correlation. Placement adds the tree, which it leaves out altogether. The tree's insertion delay is 1.4 to 1.8 ns at the slow corner, so a path can see up to 0.4 ns of skew, and the 5% early and late derates on up to 1.8 ns of unshared tree take another 0.18 ns. That gives 1.05 ns. Hold is not predicted at placement, because hold repair follows the tree.

A global route is priced from gcell to gcell, so its length may differ from the routed wire by up to a gcell at each end of a net. On the short nets that make up the critical paths this is taken as 10% of their length, which with the table's 5% gives the same 15%, or 0.45 ns of setup slack. The tree is routed by then, so the hold margin is that of the wires alone, 0.03 ns.

The margins cover the estimates only. Repair after a stage changes the netlist, and hold padding can land on setup paths, so a stage's slack is a prediction of the routed design only as far as the later repair leaves its worst paths alone. The margins also assume that the table matches the sign-off's extraction at each corner. The sign-off times the slow corner with the capacitance of its maximum RC corner, about 12% above the nominal rules, and the fast corner with its minimum one. The set-up's table is one nominal set, so against the sign-off every setup prediction is about 0.36 ns more optimistic than the margins allow until the table carries its corners.

``make stage-slack-fails`` compares the same reports with every margin at zero, which must fail, and with a margin for a stage that has no report, which must stop the comparison.

Correlation record
------------------

The figures are from flow_run8, whose placement is that of flow_run6, with the layer RC table as the set-up wrote it and nominal extraction by the set-up's rules. No sign-off run had timed this layout, so the sign-off's corners were not read.

The correlation covered 147,025 routed signal nets with 8,665 mm of wire and 1,090,632 vias. The 3,483 clock nets were left out, and Metal1 carries no routed wire. Every layer fails on capacitance.

.. list-table::
   :header-rows: 1

   * - Layer
     - Share of wire
     - Table C (fF/um)
     - Extracted C (fF/um)
     - C ratio
     - R ratio
     - Verdict
   * - Metal2
     - 19.6%
     - 0.1254
     - 0.1537
     - 1.226
     - 1.020
     - fail
   * - Metal3
     - 30.4%
     - 0.1384
     - 0.1708
     - 1.234
     - 1.009
     - fail
   * - Metal4
     - 25.3%
     - 0.1258
     - 0.1590
     - 1.264
     - 0.995
     - fail
   * - Metal5
     - 24.7%
     - 0.1341
     - 0.1443
     - 1.076
     - 1.002
     - fail

Resistance is within 2% on every layer, and the vias' resistance within 1% of the table's 20 ohm. Against the table's estimate of the same wires and vias, extraction gave 1.004 times the resistance and 1.200 times the capacitance. The extracted capacitance per um of wire is 1.206 times the signal value of the placement estimate. The table counts one neighbour at the track spacing on one side of the wire, which is the likely cause, since routed wires at this density often have neighbours on both sides. Metal5 misses least, likely because it lies under TopMetal1, which holds only supply stripes, where the rules assume a full plane above it. The flow's own extraction in its final report gave 2.2% more capacitance and 0.5% less resistance than this one over all nets, and with it the routed design's setup WNS at the slow corner was -0.795 ns instead of -0.675 ns.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
     - Setup against routed (ns)
     - Verdict
   * - placement
     - -0.624
     - -0.648
     - -1.001
     - +0.051
     - pass
   * - clock tree
     - -0.297
     - -0.538
     - -0.562
     - +0.378
     - pass
   * - global route
     - -0.604
     - -0.546
     - -0.565
     - +0.071
     - pass
   * - routed, extracted
     - -0.675
     - -0.564
     - -0.574
     -
     -

Hold of the clock tree stage lay 0.026 ns (slow) and 0.012 ns (fast) above the routed design's, and that of global route 0.018 and 0.009 ns, all within their margins. Setup TNS at the slow corner was -45.43, -20.66, -502.49 and -825.34 ns from placement to the routed design. The worst routed path runs through 41 cells, nearly all of drive 1, from the divider's state register of core 0 back into it, and its capture clock arrives 0.20 ns before its launch clock.

Every prediction lies within its margin, but not for the reasons that the margins assume. The placement estimate gave 0.80 times and the global route estimate 0.90 times the extracted capacitance of the same nets, each measured once with ``estimate_parasitics -spef_file`` on the stage's database. Both are low mostly because the table is. With the table's values replaced by the extracted ones, the same databases predicted -1.127 ns at placement, -0.668 ns after the tree and -1.348 ns at global route. Placement then lies 0.45 ns and the clock tree stage under 0.01 ns from the routed design, both within their margins. Global route lies 0.67 ns below it, outside its margin, so its routes must count more length than the routed wires on the critical nets, by more than the 10% allowed. With the table as the set-up writes it, that excess cancels most of the table's shortfall.

Scaling the extracted capacitance by 1.12, as the sign-off's slow corner does, gave a setup WNS of -1.036 ns. Scaling it by 0.88 for the fast corner gave a hold WNS of -0.598 ns. These two figures are estimates of the sign-off's result, not its own.

Not run or not checked: the sign-off's own parasitics, the clock nets' correlation, Metal1, TNS against any margin, the repair of a flow run with a corrected table, and any run other than flow_run8.

Second correlation record: flow_run15
-------------------------------------

From flow_run11 on, every stage of the place and route tool estimates wires from the kit's extraction rules rather than from the layer RC table, and the stage predictions are timed with those same estimates (``make stage-slack``). The table remains the wire model of synthesis, and the RC correlation still judges it: on flow_run15's routed design, extraction gave 1.203, 1.265, 1.280 and 1.098 times the table's capacitance on Metal2 to Metal5 and resistance within 2%, so the table fails as before and stays listed as open.

.. list-table::
   :header-rows: 1

   * - Stage
     - Corner, check
     - Predicted WNS (ns)
     - Extracted WNS (ns)
     - Difference (ns)
     - Margin (ns)
     - Verdict
   * - placement
     - slow, setup
     - +0.176
     - -0.557
     - +0.733
     - 1.05
     - within
   * - clock tree
     - slow, setup
     - -0.661
     - -0.557
     - -0.104
     - 0.45
     - within
   * - clock tree
     - slow, hold
     - +0.183
     - +0.194
     - -0.011
     - 0.05
     - within
   * - clock tree
     - fast, hold
     - -0.145
     - -0.186
     - +0.041
     - 0.05
     - within
   * - global route
     - slow, setup
     - -0.622
     - -0.557
     - -0.065
     - 0.45
     - within
   * - global route
     - slow, hold
     - +0.164
     - +0.194
     - -0.030
     - 0.03
     - within
   * - global route
     - fast, hold
     - -0.148
     - -0.186
     - +0.038
     - 0.03
     - outside

The extracted figures are those of the routed design before its ECO, by the set-up's rules at nominal. The placement's prediction is 0.73 ns optimistic because it is read with ideal clocks and before the hold padding behind the tree; the tree and global route stages predict setup within 0.11 ns. Hold at the fast corner after global routing came out 0.038 ns worse than predicted, beyond its margin of 0.03 ns; that miss is listed as open. With the layer table in place of the rules, the same comparison had three of seven predictions outside their margins. Not run or not checked here: the sign-off's own parasitics in the comparison, and any run other than flow_run15.
