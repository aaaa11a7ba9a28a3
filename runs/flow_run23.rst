flow_run23: two forms of the error sample's RTL, judged at placement
=====================================================================

Built in two scratch folders with ``make placed-report`` on 7 threads each, side by side, from work trees of commit 4fe3a44 with changes that were not committed as such:

- Form A, the write side: a cache SRAM's write stopped through its bit mask instead of WEN; the register-file row requests, the ``core_link`` slot requests and the ``mcycle`` write request kept as nets, and the counter's two sums apart from their selection, so that the error sample meets each write enable at its last gate; the ``core_link`` request slot gates split like the register-file row gates. This form was committed afterwards (854d9d0, 9476ab1) and built as flow_run25.
- Form B: form A, and each field's comparator OR and each unit's mismatch kept as nets, so that the OR tree of the error signal follows the fields and units, whose registers lie together, instead of a tree that synthesis balances over the whole core.

Placed timing with ideal clocks at the slow corner, on estimates from the layer RC table, read in a session of its own on each placed database (the same script for flow_run19's placement beside them):

.. list-table::
   :header-rows: 1

   * - Figure
     - flow_run19
     - form A
     - form B
   * - synthesized cells, area
     - 106,321, 2,836,046 um2
     - 107,250, 2,843,676 um2
     - 106,536, 2,839,679 um2
   * - clock gates split, copies added
     - 186, 1,211
     - 194, 1,226
     - not counted
   * - placed worst setup slack
     - -0.238 ns
     - -0.023 ns
     - -0.222 ns
   * - error sample, core 0: detection and write slack
     - +0.047 to +0.054, -0.004 to +0.028 ns
     - +0.094 to +0.148, +0.137 to +0.140 ns
     - +0.041 to +0.050, -0.222 to +0.004 ns
   * - error sample, core 1: detection and write slack
     - +0.059 to +0.080, +0.106 to +0.189 ns
     - +0.145 to +0.177, -0.023 to +0.073 ns
     - -0.034 to +0.023, +0.087 to +0.107 ns

With ideal clocks the layout's skew between the loop's ends does not show, and the placement's setup repair brings every path near its margin, so these figures judge only the logic and its wires. Form B's detection paths came out about 0.1 ns slower than form A's, not faster, so a tree that synthesis balances over the whole core is not shown to be the cause of the detection paths' length. Form B's paths were not read further (each kept net is an OR of positive polarity, which may cost an inverter at each field and unit). Form B was not adopted. Placed utilization of form A by the floorplan check: 73.9%, halves 74.7% and 75.2%, 4 and 4 cells outside their halves.

No tree, routing or sign-off ran on these placements.
