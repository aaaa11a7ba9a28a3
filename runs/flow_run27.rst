flow_run27: the tree stage's padding before its general hold repair, on flow_run25's placement
================================================================================================

Built in a scratch folder with ``make cts`` on 6 threads from flow_run25's placement (placed database and stage sums copied), from a work tree of commit bf5502a with one change that was not committed: in ``flow/cts.tcl`` the padding of shadow copies, check bits and short branches (``flow/shadow_hold.tcl``) ran before the general hold repair instead of after it, so that the general repair would mend only what the padding left and put no cells on nets that a shadow copy shares with its main copy (the cause of flow_run25's worst setup path).

.. list-table::
   :header-rows: 1

   * - Figure
     - flow_run25
     - flow_run27
   * - hold buffers of the general repair
     - 6,319
     - 60 (10 ends left to it)
   * - delay cells in front of shadow copies and on short branches
     - 8,995 and 21,949
     - 13,506 and 23,352 (226 pins in the last round)
   * - delay cells in the design
     - 36,693
     - 41,781
   * - tree stage, on estimates: setup at slow
     - -0.645 ns (TNS -97.3)
     - -1.383 ns (TNS -647.0)
   * - tree stage, on estimates: hold at fast
     - -0.114 ns (65 ends)
     - +0.033 ns
   * - tree stage's run time
     - 13 min 48 s
     - 1 min 22 s

Hold came closed at the tree stage and the stage took a tenth of the time, but setup lost 0.74 ns, as in flow_run24: padding that judges each pin's setup room on its own, before the general repair has spread the delay over shared nets, puts more cells on long paths. The setup paths of this database were not read. The order was not changed; no routing or sign-off ran on this layout.
