flow_run3: reset trees built by location
========================================

The repair step of placement now builds each reset net's tree itself. The buffers between the reset gates and the reset pins are taken out, the loads of each net are halved along the wider side of their spread until groups of eight or fewer remain, each group gets a buffer at its centre (drive 4 at the leaves, drive 8 above), and the buffers are grouped the same way up to the reset gate. The core reset net of some 16,700 loads became a tree of five levels. The netlist and the floorplan were those of flow_run2: the content of their inputs had not changed, so only placement ran again.

.. list-table::
   :header-rows: 1

   * - Figure
     - flow_run2
     - flow_run3
   * - WNS (ns)
     - -4.252
     - -0.528
   * - TNS (ns)
     - -168.61
     - -11.66
   * - recovery, worst (ns)
     - -4.252
     - 0.62
   * - clk_core, worst (ns)
     - -0.51
     - -0.528
   * - clk_shadow, worst (ns)
     - -0.24
     - -0.304
   * - reset tree buffers
     - 5,324 in chains
     - 2,754 in 2 trees
   * - placed utilization
     - 75.5%
     - 76.1%

Recovery now passes. Three paths remain over the aim of -0.40 ns, and each needs a change in the RTL or in the placement of its registers:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Start
     - End
     - Cause
   * - -0.528
     - ``g_core[0].u_core.data_cache.data_macro`` A_DOUT[0]
     - ``g_core[0].u_core.memory_stage.array_register.upper_bits.main_high[61]``
     - clock to output 7.02 ns (6.56 ns with the 5% derate and a load of 0.142 pF), two buffers and two inverters for the wire, the restore multiplexer (two gates), and the scan flop's setup of 0.37 ns
   * - -0.44
     - ``g_core[0].u_core.instruction_cache.data_macro``
     - ``g_core[0].u_core.fetch_stage.decode_array_register.upper_bits.main_high[61]``
     - the same on the instruction cache's read
   * - -0.304
     - ``g_core[0].u_core.data_cache.write_register.upper_bits.shadow_high[74]``
     - ``g_core[0].u_core.rollback.sample_copy[1]`` (falling edge of clk_shadow)
     - 3.7 ns of comparator and OR tree across the core in 4.0 ns, less setup and uncertainty

The SRAM capture registers do not sit against the macros' pins: the output pin drives 0.142 pF of wire. With the register beside the pin the path would still be about 0.1 ns short, since the scan flop's setup (0.37 ns) is larger than the plan allowed for. The error sample's OR tree spans the whole core between the shadow edge and the falling edge.

This run, like the two before it, was repaired against constraints that had lost the shadow multicycle on flops in the scan swap (flow_run4.rst), which the large area of placement repair reflects.

The floorplan check failed on utilization (76.1% of the core, 76.0% and 75.4% of the cores' regions, over the 70% limit): the outline is sized from the synthesized area at 62%, the scan swap adds 6 points and placement repair 8. The scan, pin side, macro, keep-out and region checks passed.
