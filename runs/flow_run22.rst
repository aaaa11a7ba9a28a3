flow_run22: more setup room for the hold padding, alone
=======================================================

Built in a scratch folder with ``make eco`` on 4 threads, from flow_run19's placement (the placed database and its stage sums copied, so that only the tree stage, routing and the ECO ran again), from a work tree of commit fee3861 with one change that was not committed: the tree stage's hold padding asked for 1.0 ns of setup room for a long delay cell and 0.65 ns for a short one, instead of 0.8 and 0.4 (the cell's delay at the slow corner and the tree stage's setup margin of 0.45 ns). flow_run21 had made this change together with another in synthesis.

.. list-table::
   :header-rows: 1

   * - Figure
     - flow_run19
     - flow_run22
   * - delay cells in front of shadow copies and on short branches
     - 8,943 and 21,552 (219 pins in the last round)
     - 7,458 and 23,005 (236 pins in the last round)
   * - utilization after the tree stage, by the detailed placer
     - 89.9%
     - 89.9%
   * - global routing over the adjusted capacity
     - 275 tracks, none over the real capacity
     - 217 tracks on 211 edges, none over the real capacity
   * - routed, setup at the slow corner
     - -0.435 ns (TNS -205.3)
     - -0.414 ns (TNS -180.5)
   * - routed, hold at the fast corner
     - -0.151 ns (TNS -6.80)
     - -0.252 ns
   * - after the ECO, setup at the slow corner
     - -0.379 ns (TNS -115.0, 1,292 ends)
     - -0.304 ns (TNS -103.9, 983 ends)
   * - after the ECO, hold at the fast corner
     - -0.143 ns (TNS -3.72)
     - -0.247 ns (TNS -10.2)
   * - standard cell area after the ECO
     - 3,061,479 um2
     - 3,064,954 um2

Figures are the flow's own, extracted and scaled as the sign-off scales its parasitics. The router left no violation.

Setup gains 0.075 ns after the ECO: the shadow copies of ``minstret`` and the divider state no longer carry delay cells on their long paths, and the worst setup paths are now the error sample's write paths alone (the 512x64 WEN at -0.304 ns, ``core_link`` slot gates at -0.300 ns, ``mcycle`` copies at -0.279 ns). Hold loses 0.10 ns: the check bits and shadow copies of the decode-to-execute register (-0.247 and -0.155 ns) now take their padding on short branches, and the ECO found room near their pins for few more cells. With neither figure closed, the change is not adopted; the tree stage keeps 0.8 and 0.4 ns, and flow_run19 stays the design of record.

No sign-off ran on this layout.
