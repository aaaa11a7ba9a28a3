flow_run12: setup repair at placement, hold on short branches, and the ECO
=========================================================================

Trial folders ``build/trialB`` and ``build/trialD``, on flow_run11 with these changes.

- Setup is repaired at placement, before detailed placement (``flow/resize.tcl``). The placed design went from -1.596 ns to -0.024 ns of setup, with ideal clocks and estimates from the extraction rules.
- Hold repair behind the tree may add buffers up to 40% of the cell count (the default of 20% stopped it in flow_run10 and flow_run11).
- The hold padding of shadow copies (``flow/shadow_hold.tcl``) goes on where a copy has no setup room of its own: for each pin that still misses hold, it follows the pin's shortest path back to the last input pin through which every long path still has room for a delay cell, and puts the cell there. A trial on flow_run11's tree database took hold at the fast corner from -0.433 ns (TNS -132) to -0.298 ns (TNS -6.0) in six rounds with 3,469 cells, and setup did not get worse. In the run, twelve rounds put 3,078 cells on short branches.

Behind the tree, setup was -0.524 ns and the worst hold ends were the shadow reset copies, which take the reset pin 1.2 ns after the core edge. Once routed and extracted:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - routed, extracted
     - -0.552 (TNS -159.0)
     - -0.172 (TNS -5.43, 35 ends)
   * - ECO by the flow's general repair
     - -3.972 (TNS -1,469.0)
     - +0.072
   * - ECO by the place and route tool's own routed repair
     - all four rounds taken back; design unchanged
     -
   * - ECO by the hold padding alone, cells beside their pins
     - -0.910 (TNS -355.4)
     - -0.122 (TNS -1.35)
   * - same, with the driving net's room checked
     - -0.821 (TNS -682.2)
     - -0.125 (TNS -1.19)
   * - same, without the setup repair
     - -0.661 (TNS -292.4)
     - -0.145 (TNS -1.87)

Global routing left 567 tracks over the adjusted capacity on 377 gcell edges and none over the real capacity, and every routing, the ECOs' too, ended with no violation.

What the ECO rows showed:

- The general hold repair, on the extracted design, put a delay cell of drive 1 on a net that it took for a wire of none; routed, the net was 0.48 pF and the cell's edge 3.0 ns. The ECO no longer runs it.
- The place and route tool's routed repair (each round repaired, routed, extracted again) improved hold to -0.037 ns in its first round but lost setup, and it took back every round. It is not used.
- A delay cell inserted without a place went near the driver and then drove the net's long wire (0.063 pF, 0.71 ns): the padding now puts each cell beside the pin that it drives.
- A cell's input loads the net that drives its branch, which slowed the divider's carry chain by 0.6 ns over 30 gates: the padding now also needs 0.2 ns of setup room at that net's driver.
- The setup repair made no setup move in the ECO but added eleven hold buffers, four of them in a row in front of a main copy, which cost 0.16 ns. The ECO no longer repairs setup.

The remaining setup misses are the freeze loop. The error sample registers sit at the leaves of the ``clk_shadow`` tree, 2.38 ns behind the edge, and their outputs must reach the enables of the main banks' clock gates, which sit near the root of the ``clk_core`` tree at 1.24 ns: of the 2.8 ns that the specification gives from the sample point to the next core edge, 1.1 ns goes to this skew. On flow_run12's tree both halves of the loop miss, the comparators' OR tree into the sample registers by up to 0.32 ns and the freeze fan-out by up to 0.66 ns, so moving the sample registers' clock would only share the miss between them. The next longest paths are the divider's carry chain into its shadow copies, behind their hold padding, and the register file's write enables.
