flow_run4: constraints kept through the scan swap
=================================================

After flow_run3, the constraints that the flow wrote after the floorplan were found to name only the shadow banks' clock gates in the shadow multicycle, and no history copy in the hold exception. The scan swap makes every flop anew under its own name, which drops it from the exceptions that name it, so placement had repaired every path into a shadow copy against 1.2 ns instead of 9.2 ns. The swap now reads the constraints again once it is done. Placed timing in every run was read with the constraints as committed, so the figures of flow_run1 to flow_run3 are right, but their repair aimed at the wrong paths and their area is too large.

The RTL had changed since flow_run3 (fixes to the core), so synthesis ran again and gave 105,920 cells (16,684 registers), met 8.0 ns by its own estimate, and a core of the same size.

.. list-table::
   :header-rows: 1

   * - Figure
     - flow_run3
     - flow_run4
   * - WNS (ns)
     - -0.528
     - -0.778
   * - TNS (ns)
     - -11.66
     - -25.54
   * - recovery, worst (ns)
     - 0.62
     - 1.32
   * - clk_core, worst (ns)
     - -0.528
     - -0.778
   * - clk_shadow, worst (ns)
     - -0.304
     - 0.10
   * - placed cell area (um2)
     - 2,438,708
     - 2,187,793
   * - placed utilization
     - 76.1%
     - 70.5%
   * - regions' utilization
     - 76.0%, 75.4%
     - 68.3%, 68.0%

The sign-off command's early run on the placed DEF (``make early``) passed its checks of the constraints in both modes (lock, sdc, constrained, exceptions) with the verdict SIGNOFF PARTIAL. It notes that the shadow multicycle rests on the project's own reasoning, as every multicycle path does.

The error sample's paths now meet, and utilization fell by 5.6 points. The floorplan check still fails, on the core's utilization alone (70.5% against its limit of 70%); the regions, keep-outs, pin sides, macros, routing layers and scan pass.

Every path that misses is an SRAM capture path of the data cache into the M stage register, from -0.778 ns down::

     1    0.159    0.480    7.049    7.049 ^ g_core[0].u_core.data_cache.data_macro.macro/A_DOUT[23]
     1    0.116    0.732    0.778    7.827 ^ rebuffer20801/X (sg13g2_buf_1)
     1    0.003    0.201    0.248    8.076 v g_core[0].u_core._068897_/Y (sg13g2_a22oi_1)
     2    0.006    0.083    0.118    8.194 ^ g_core[0].u_core._068898_/Y (sg13g2_inv_1)
                   0.083    0.000    8.194 ^ g_core[0].u_core.memory_stage.array_register.upper_bits.main_high[84]/D

The capture register stands some way from the macro's pin, so the output pin drives 0.159 pF and a buffer of drive 1 drives another 0.116 pF. The aim of -0.40 ns is not reached. The next steps are to place the capture registers and their restore multiplexers at the macros' pin edges in the flow, and to account in the plan for the scan flop's setup of 0.37 ns, which leaves about -0.1 ns on this path even with the register beside the pin. After the clock tree, the capture registers can also be clocked a little later than the macros.

Cells by unit
-------------

The flow's synthesis keeps only the border of each core, so this count comes from a second synthesis of the same RTL that keeps every module (``make synth-units``). It has 115,384 cells, 9% more than the flow's netlist, since no logic moves across a module's border. The counts are each module's own cells, without those of the modules inside it, summed over both cores. The last row is the remainder to the total.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - ``stage_register`` (68 fields, main, shadow and history copies, comparators, restore)
     - 29,229
   * - ``secded_encode`` (history check bits, register file, caches, link)
     - 18,297
   * - ``secded_decode`` (history correction, register file, caches)
     - 15,814
   * - ``regfile``
     - 9,342
   * - ``multiplier``
     - 9,261
   * - ``core_execute``
     - 6,895
   * - ``dcache``
     - 4,694
   * - ``core_link``
     - 3,119
   * - ``icache``
     - 2,970
   * - ``core_csr``
     - 2,549
   * - ``core_decode``
     - 2,352
   * - ``tmr_register``
     - 2,256
   * - ``divider``
     - 1,969
   * - ``cluster_link``
     - 1,405
   * - ``core``
     - 1,326
   * - ``core_memory``
     - 1,097
   * - ``core_writeback``
     - 596
   * - ``link_port``
     - 485
   * - ``core_fetch``
     - 437
   * - ``fabric_pipe``
     - 288
   * - the rest (clock gates, rollback and reset control, SRAM wrappers, top)
     - 1,003
   * - total
     - 115,384

The protection (stage registers with their codes, and the triplicated registers) takes about half of the cells.
