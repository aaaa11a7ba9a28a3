flow_run5: scan chains stitched after global placement
=====================================================

The chains are now stitched by location right after global placement, and synthesis writes its stage files for the equivalence job. Synthesis ran again for that reason and gave the same 105,920 cells. Nothing else changed from flow_run4.

The stitch made 16 chains and one scan enable tree. The chain report reads::

    chain  0  clk_core   rising   length  1168  wire   16840.2 um  end g_core\[0\].u_core.execute_stage.product_register.upper_bits.history_high\[62\]$_DFF_PN0_
    chain 11  clk_shadow rising   length  1180  wire   28488.6 um  end g_core\[0\].u_core.memory_stage.array_register.upper_bits.shadow_high\[77\]$_DFF_PN0_
    chain 14  clk_shadow falling  length     6  wire    1065.7 um  end g_core\[1\].u_core.rollback.sample_copy\[2\]$_DFF_NN0_
    chain 15  clk_fabric rising   length   288  wire    7756.9 um  end u_fabric_pipe.stage2\[4\]$_DFF_P_ (no reset)
    scan enable: 16967 pins through 2426 buffers in 4 levels, 2 inverted pins through one inverter and 0 buffers in 0 levels

Chains 0 to 10 hold 1,168 or 1,169 registers each, chains 11 to 13 hold 1,180 or 1,181, chain 14 holds the six error sample registers and chain 15 the 288 pass-through registers, whose stages have no reset.

.. list-table::
   :header-rows: 1

   * - Figure
     - flow_run4
     - flow_run5
   * - WNS (ns)
     - -0.778
     - -0.771
   * - TNS (ns)
     - -25.54
     - -40.05
   * - hold, ideal clocks (ns)
     - -0.645
     - -0.665
   * - placed cell area (um2)
     - 2,187,793
     - 2,223,373

The worst paths are still the data cache's reads into the M stage register (-0.771 ns). The repair of the placement step still buffered the scan enable a second time, since it repaired the nets of ports under case analysis, and that was taken out in flow_run6.
