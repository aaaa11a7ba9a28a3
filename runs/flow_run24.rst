flow_run24: hold padding of several paths of each pin a round, on flow_run19's placement
=========================================================================================

Built in a scratch folder with ``make cts`` on 4 threads from flow_run19's placement (placed database and stage sums copied, so that only the tree stage ran), with commit 5ea6923's ``flow/shadow_hold.tcl``: each round of the padding on short branches took up to eight missing paths of each pin, instead of the worst one, and padded the branch of each, once for the paths that share it. In flow_run19 the 30th round still padded 219 pins.

Timing of the tree stage's database in a session of its own, on estimates from the layer RC table:

.. list-table::
   :header-rows: 1

   * - Figure
     - flow_run19
     - flow_run24
   * - delay cells on short branches, pins padded in the last round
     - 21,552, 219
     - 27,255, 155
   * - delay cells in the design
     - 36,657
     - 42,360
   * - hold at the fast corner
     - -0.087 ns (61 ends)
     - -0.019 ns (1 end)
   * - setup at the slow corner
     - -0.434 ns (TNS -117.0)
     - -1.551 ns (TNS -774.6)

Hold came nearly closed at the tree stage, but setup lost 1.1 ns: a round judges each branch's setup room before any of its cells is in, so that several cells of one round land on one long path, which one path a round never did. The change was reverted (f18f1ce), and flow_run25 was built with one path of each pin a round. A form that counts the cells already planned on each long path was not tried.

No routing or sign-off ran on this layout.
