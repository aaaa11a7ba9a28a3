Runs
====

Each run of the flow at full size is listed here, with a record of its own for every run that decided something. Slack is setup slack at the slow corner (1.08 V, 125 C) with the 5% derates and 0.24 ns of setup uncertainty of the functional constraints, from wires estimated on the placement with the generated layer RC table, which is not yet correlated with extraction. Hold is read before the clock tree, with ideal clocks, and shows only the shadow copies' 1.2 ns requirement that hold repair is to meet after the tree. Overflow is the global placer's final density overflow. No run has been routed yet.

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

Cell area is that of the placed standard cells. The twelve macros add 983,603 um2 in every run, in a core of 2,596.80 by 1,731.24 um (4,495,684 um2) and a die of 2,641.92 by 1,761.48 um.

flow_run1 to flow_run3 were repaired against constraints that had lost the shadow multicycle on flops in the scan swap, as flow_run4.rst explains; their slack was read with the constraints as committed.

.. image:: placed_flow_run4.png
   :alt: placed layout of flow_run4, core 0 in the west half and core 1 in the east half

The records are flow_run1.rst (first synthesis and placement at full size), flow_run2.rst (slew limit and reset buffers taken out), flow_run3.rst (reset trees built by location) and flow_run4.rst (constraints kept through the scan swap, and cells by unit).
