flow_run10: frozen outline and diodes at the SRAM inputs
========================================================

Commit d7dccf7. The RTL is frozen, and the flow configuration now sets the outline that the floorplan hook had computed in every run since flow_run1: synthesis of the frozen RTL gives 105,920 cells and 2,783,030 um2 of cells and macros, which at 62% and 1.5:1 makes a core of 2,596.80 by 1,731.24 um in a die of 2,641.92 by 1,761.48 um. Before global routing, ``flow/macro_diodes.tcl`` puts an antenna diode beside the first input of every signal net that enters an SRAM (2,072 diodes at the 12 macros), since the sign-off deck failed an SRAM address net of flow_run8 at an antenna ratio of 428 that the router's check had passed.

The whole flow, from synthesis to the ECO's GDS, ran in about 15 minutes on 8 threads: synthesis about 4 minutes, placement under 2, the clock tree and its repair 2 min 25 s, global routing 16 s, detailed routing 45 s and the ECO 36 s. A continuous-integration dry run in a fresh clone of the same commit reproduced every figure below.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Hold, slow (ns)
   * - placement, estimated wires, ideal clocks
     - -1.262 (TNS -53.3)
     - -0.656 (ideal clocks)
     -
   * - routed, extracted
     - -1.046 (TNS -986.1)
     - -0.664 (TNS -141.4)
     - +0.115
   * - after the ECO, extracted
     - -1.107 (TNS -1,136.2)
     - +0.014
     - +0.236

Global routing left 623 tracks over the adjusted capacity on 400 gcell edges and none over the real capacity; detailed routing and the ECO's routing ended with no violation, and the router's antenna check found none.

Three findings decided the next runs.

- The worst placed path (-1.262 ns) and the fast corner's only setup misses (-0.605 ns) were the scan chain of the error sample registers, chain 14. Its registers take the falling edge of ``clk_shadow``, but its port budget in the functional constraints counted from the rising edge, which left the first and last register of the chain no time at all. Its budget now counts from the falling edge.
- Without chain 14, placement missed by 0.641 ns at the instruction tag macro's read enable. 1.3 ns of that path went in its first two cells, a register of drive 1 and an inverter of drive 1 on nets of 0.08 and 0.09 pF: placement repairs slew and capacitance only, so the placed figure is that of an unsized design.
- Routed setup was 0.5 ns worse than behind the tree, and hold repair behind the tree stopped at its default buffer limit with the fast corner at -0.81 ns, which left the rest to the ECO.
