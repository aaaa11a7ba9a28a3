flow_run6: regions dissolved, SRAM capture registers at the pins
================================================================

Two causes were found in flow_run5 and in trial clock trees built on it.

Every cell outside the cores' region groups stood in the 275 um strip between the two halves: 12,816 cells, among them every repair buffer, both reset trees and the whole scan enable tree. The place and route tool keeps any cell that is not a member of a region's group out of that region, although the regions are inclusive. A trial clock tree on flow_run4's placement showed the same: its leaf buffers stood in the strip and drove registers up to a millimetre away, with 1.0 ns of skew and 1.34 m of clock wire. The regions are now dissolved right after global placement (``flow/global_place_post.tcl``), once the cores' cells are in their halves and before any buffer is added.

The registers that capture the SRAM outputs stood some way from the macros' pins, behind a buffer of drive 1. ``flow/sram_capture.tcl`` now finds them by query after global placement: it traces every data output of every macro forward through at most two logic levels, buffers and inverters not counted, takes the buffers off the output nets, and stacks the cells of each cone outward from its pin just outside the halo, gates first. Detailed placement then legalizes them. The report reads::

    g_core\[0\].u_core.data_cache.data_macro.macro                64 outputs placed against, 128 registers,   0 unused,   0 left (wider cones)
    g_core\[0\].u_core.data_cache.tag_macro.macro                 46 outputs placed against,  92 registers,  17 unused,   1 left (wider cones)
    SRAM capture: 248 buffers taken off the outputs, 992 registers and 971 gates moved to the pins, 4 outputs left

The placement repair no longer repairs the nets of ports under case analysis, so the scan enable keeps the one tree that the stitch builds (2,426 buffers, and the floorplan check finds all 16,966 scan pins reached from ``scan_en``).

.. list-table::
   :header-rows: 1

   * - Figure
     - flow_run5
     - flow_run6
   * - WNS (ns)
     - -0.771
     - -0.624
   * - TNS (ns)
     - -40.05
     - -45.43
   * - worst SRAM capture path (ns)
     - -0.771
     - +0.267
   * - hold, ideal clocks (ns)
     - -0.665
     - -0.648
   * - placed cell area (um2)
     - 2,223,373
     - 2,221,679

The capture path of the data cache now reads::

    0.008    0.075    6.759    6.759 ^ g_core[0].u_core.data_cache.data_macro.macro/A_DOUT[23] (RM_IHPSG13_1P_512x64_c2_bm_bist)
    0.003    0.117    0.086    6.846 v g_core[0].u_core._068897_/Y (sg13g2_a22oi_1)
    0.009    0.082    0.110    6.956 ^ g_core[0].u_core._068898_/Y (sg13g2_inv_1)
                                     0.461   slack (MET)

The SRAM capture paths meet with 0.27 ns or more at every macro, better than the specification's aim of -0.40 ns at placement, so the capture registers get no useful skew after the tree. The worst placed paths are now the instruction cache's tag enable (-0.624 ns) and the decode stage's register (-0.478 ns), which timing repair after the tree takes on (flow_run7).

The floorplan check fails on utilization (71.3% of the core, 71.2% and 70.9% of the cores' halves, against 70%) and on 9 and 19 cells of the cores that detailed placement moved out of their halves once the regions were gone. The check now takes each half from the macros, since the placed design has no regions.
