flow_run2: slew limit and reset buffers taken out
=================================================

flow_run1 missed recovery by 2.784 ns on a chain of weak buffers on the voted reset net. Two changes were made. The constraints set a slew limit of 1.0 ns, where the kit allows 2.5 ns, and the placement's repair step took every buffer between the reset gates and the reset pins out and let the repair buffer the reset nets anew.

The synthesis, of the RTL as it stood at that time and with the slew limit, gave 105,273 cells (1,913 buffers, 18 tie cells and 12 macros among them). A trial of the two changes on flow_run1's netlist gave a recovery slack of -2.025 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - flow_run1
     - flow_run2
   * - WNS (ns)
     - -2.784
     - -4.252
   * - TNS (ns)
     - -99.99
     - -168.61
   * - recovery, worst (ns)
     - -2.784
     - -4.252
   * - clk_core, worst (ns)
     - -0.716
     - -0.51
   * - clk_shadow, worst (ns)
     - -1.015
     - -0.24
   * - placed utilization
     - 76.8%
     - 75.5%

The data paths improved, but the reset got worse. The repair built a chain again, of 14 buffers, most of drive 1 with up to 0.197 pF and 1.24 ns of slew, over the 1.0 ns limit::

     5    0.120    0.759    0.670    2.083 ^ load_slew47274/X (sg13g2_buf_1)
     ...
     8    0.197    1.242    1.235   10.189 ^ load_slew47420/X (sg13g2_buf_1)
     4    0.176    1.113    1.146   11.335 ^ load_slew47421/X (sg13g2_buf_1)

The place and route tool's repair does not build a tree for a net of some 16,700 loads. A trial on flow_run1's netlist with the platform's footprint rule lifted (``MATCH_CELL_FOOTPRINT`` = 0) gave the same figures, so that rule was left as it is. The fix is in flow_run3.
