flow_run1: first synthesis and placement at full size
=====================================================

The whole RTL was synthesized with every register kept as written, then floorplanned, scan-swapped and placed, with two cores (``NUM_CORES`` = 2).

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - flow_run1
   * - cells, all
     - 105,970
   * - of them macros
     - 12
   * - buffers and tie cells
     - 1,957
   * - cells without buffers, ties and macros
     - 104,001
   * - registers
     - 16,684
   * - clock gates
     - 282
   * - standard cell area
     - 1,800,098 um2
   * - macro area
     - 983,603 um2

The count is 11% above the planned 95,000 and far below the specification's ceiling of 190,000. One core would give about half, so ``NUM_CORES`` stays at 2, the value nearest 95,000. The count by unit is in flow_run4.rst.

The synthesis estimate met 8.0 ns with 0.01 ns to spare.

Floorplan
---------

The core was sized for 61.9% utilization of cells and macros: 2,596.80 by 1,731.24 um, in a die of 2,641.92 by 1,761.48 um (1.4998:1). The scan swap then replaced all 16,684 flops by their scan twins, which took utilization to 68%.

Placement
---------

Timing-driven global placement and repair took the cell area to 2,470,257 um2, and utilization to 76.8% of the core (75.8% and 76.1% in the two cores' regions). The project's floorplan check failed on it, since its limit at placement is 70%.

.. list-table::
   :header-rows: 1

   * - Path group
     - Worst slack (ns)
     - Start
     - End
   * - recovery
     - -2.784
     - ``u_reset_control.core_copy2``
     - reset pins of ``g_core[1].u_core.execute_stage.product_register``
   * - clk_shadow
     - -1.015
     - ``g_core[0].u_core.fetch_stage.decode_array_register`` shadow copy
     - ``g_core[0].u_core.rollback.sample_copy`` (falling edge)
   * - clk_core
     - -0.716
     - ``g_core[0].u_core.rollback.sample_copy`` (falling edge)
     - ``g_core[0].u_core.fetch_stage.decode_array_register.main_low``
   * - clk_core
     - -0.507
     - ``g_core[1].u_core.data_cache.data_macro`` (A_DOUT)
     - ``g_core[1].u_core.memory_stage.array_register`` main copy

The recovery path runs through 30 buffers in a row, most of drive 1 with 1.1 ns of slew each: placement had strung them one behind another on the voted reset net, which reaches every register. The comparators' OR into the error sample, the sample's fan-out into the enables, and the data cache's read into the M stage register follow it. WNS was -2.784 ns and TNS -99.99 ns.

The run also showed that the flow repeats exactly: an earlier trial on the same RTL gave the same netlist, the same placement and the same figures to the last digit.
