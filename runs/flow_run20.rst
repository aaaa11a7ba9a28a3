flow_run20: hold padding from the start of each short path (reverted)
======================================================================

Commit ce7b5d5, built in a scratch folder with ``make final`` on 6 threads, from flow_run19's placement (the placed database and its stage sums copied, so that only the tree stage and routing ran again). It differs from flow_run19 in one step: the tree stage's padding on short branches took up to eight short paths of each missing pin a round, and put each cell at the first input pin from the path's start whose paths all had setup room, so that one cell would serve every check bit and copy that the branch feeds. flow_run19, counting back from the pin one path a round, had padded 21,552 branches in 30 rounds and still padded 219 pins in the last.

.. list-table::
   :header-rows: 1

   * - Figure
     - flow_run19
     - flow_run20
   * - delay cells in front of shadow copies and on short branches
     - 8,943 and 21,552 (30 rounds, 219 pins in the last)
     - 8,943 and 31,263 (20 rounds, 279 pins in the last)
   * - utilization after the tree stage, by the detailed placer
     - 89.9%
     - 93.4%
   * - global routing over the adjusted capacity
     - 275 tracks, none over the real capacity
     - 381 tracks on 372 edges, none over the real capacity
   * - router violations
     - 0
     - 0
   * - routed, setup at the slow corner
     - -0.435 ns (TNS -205.3)
     - -0.469 ns (TNS -241.9)
   * - routed, hold at the fast corner
     - -0.151 ns (TNS -6.80)
     - -0.276 ns (TNS -13.1)
   * - standard cell area, routed
     - 3,060,661 um2
     - 3,217,233 um2

Figures are the flow's own, extracted and scaled as the sign-off scales its parasitics. Padding near the start of a path served fewer ends than expected and took a third more cells, and both setup and hold got worse, so c752bc3 reverts it. No ECO and no sign-off ran on this layout.
