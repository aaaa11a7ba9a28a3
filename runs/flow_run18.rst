flow_run18: shallow clock trees and padded shadow gate enables
==============================================================

Commit 620e8a6, built in a scratch folder with ``make eco placed-report`` on 4 threads while the release run (flow_run17) was signed off beside it. It differs from flow_run17 in two fixes, each aimed at a cause that flow_run16 and flow_run17 showed:

- The clock trees are built of drive 8 and 16 buffers with a drive 16 root, and the tree builder no longer balances one core clock against the other. The 5% derate on each tree's insertion comes off every path between ``clk_core`` and ``clk_shadow``, so a shallower tree costs less hold padding and less of the writes loop.
- The hold padding now reaches the enables of the clock gates. ``all_registers -data_pins`` leaves the clock gates out, so none of the 1,040 gate enables had ever been padded: in flow_run16 and flow_run17 the worst fast-corner misses were shadow bank gates, such as ``link.write_pointer_register.shadow_gate`` at -0.553 ns after the tree stage of flow_run16 with 6.7 ns of setup room.

.. list-table::
   :header-rows: 1

   * - Figure
     - flow_run17
     - flow_run18
   * - mean insertion, slow corner (``clk_core`` / ``clk_shadow``)
     - 2.004 / 2.042 ns
     - 1.729 / 1.702 ns
   * - mean insertion, fast corner
     - 0.828 / 0.861 ns
     - 0.738 / 0.748 ns
   * - hold buffers of the tree stage's general repair
     - 11,661
     - 9,608
   * - delay cells in front of shadow copies and on short branches
     - 8,079 and 12,843
     - 8,358 and 13,630
   * - global routing overflow (adjusted capacity)
     - 136 tracks
     - 312 tracks, none over the real capacity
   * - routed, setup at the slow corner
     - -0.582 ns (TNS -201.8)
     - -0.436 ns (TNS -145.6)
   * - routed, hold at the fast corner
     - -0.554 ns (TNS -46.1)
     - -0.309 ns (TNS -28.6)
   * - after the ECO, setup at the slow corner
     - -1.121 ns (TNS -1,327)
     - -1.321 ns (TNS -2,007)
   * - after the ECO, hold at the fast corner
     - -0.543 ns (TNS -14.6)
     - -0.173 ns (TNS -2.29)

Routed figures are the flow's own, extracted and scaled as the sign-off scales its parasitics; flow_run17's routed figures are those of its stage slack check, its ECO figures those of the hand-off read-back. The router left no violation in either run.

Both fixes work on the routed design: setup gains 0.15 ns and hold 0.25 ns. The remaining routed misses are, at the slow corner, the writes loop (the 512x64 WEN of core 0's instruction cache at -0.44 ns and the mcycle copies at -0.40 ns), the shadow copies and check bits of the execute-to-memory register (-0.30 ns) and the detection loop (-0.20 ns); at the fast corner, the check bits of the same shadow bank (-0.31 ns), whose encoder joins long and short paths in its last gates, so that padding for hold costs the setup that those pins do not have.

The ECO is harmful on this design. It placed 3,613 delay cells beside their pins at 88% utilization, and legalizing them moved 827 cells by more than 12 rows (up to 141 um) and touched 174,647 cells in all, so that 125,963 nets were routed again. Hold improved from -0.309 to -0.173 ns, but setup fell from -0.436 to -1.321 ns. flow_run17's ECO did the same (-0.603 to -1.12 ns). The ECO must place its cells in the free sites near each pin and leave the rest of the layout as routed.

Not checked on this run: the sign-off command, the own checks other than the clock insertion (pass: -0.027 ns slow, +0.010 ns fast) and the stage timing.
