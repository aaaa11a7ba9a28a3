Runs
====

Each run of the flow at full size is listed here, with a record of its own for every run that decided something. Slack is setup slack at the slow corner (1.08 V, 125 C) with the 5% derates and 0.24 ns of setup uncertainty of the functional constraints. Up to flow_run6 it is read on the placement, with wires estimated with the generated layer RC table, and hold is read before the clock tree, with ideal clocks, so that it shows only the shadow copies' 1.2 ns requirement; overflow is then the global placer's final density overflow. From flow_run7 on, slack is read on the routed design extracted with the kit's rules, one session per corner, hold is the worst of the slow and the fast corner, and overflow is that of global routing against the real capacity of the gcell edges (against the adjusted capacity in brackets). DRC count is the router's.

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

Cell area is that of the placed standard cells. The twelve macros add 983,603 um2 in every run, in a core of 2,596.80 by 1,731.24 um (4,495,684 um2) and a die of 2,641.92 by 1,761.48 um.

flow_run1 to flow_run3 were repaired against constraints that had lost the shadow multicycle on flops in the scan swap, as flow_run4.rst explains; their slack was read with the constraints as committed.

.. image:: placed_flow_run4.png
   :alt: placed layout of flow_run4, core 0 in the west half and core 1 in the east half

The records are flow_run1.rst (first synthesis and placement at full size), flow_run2.rst (slew limit and reset buffers taken out), flow_run3.rst (reset trees built by location), flow_run4.rst (constraints kept through the scan swap, and cells by unit), flow_run5.rst (scan chains stitched after global placement), flow_run6.rst (regions dissolved after global placement, SRAM capture registers at the pins), flow_run7.rst (clock tree, shadow phase and first routing), flow_run8.rst (shadow copies padded on their own branch, the ECO and the sign-off command's timing groups) and flow_run9.rst (layer RC table scaled to extraction).

No routed run meets setup. Up to flow_run8 the layer RC table that placement and the tree's repair use gave 8 to 26% less capacitance than extraction, so the routed design was up to 0.9 ns slower than those steps saw; flow_run9 scales the table and misses by 0.50 ns once routed. flow_run8's ECO leaves 0.02 ns of hold at the fast corner by the project's extraction and 0.10 ns by the sign-off command's. These misses are open.
