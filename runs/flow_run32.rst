flow_run32: the cores' regions 80 um into the strip between the halves, for the placement utilization bound
==========================================================================================================

Built in a scratch folder with ``make eco`` on 8 threads from a work tree of commit 96242a8 with changes that were not committed; flow_run28's build was copied first, so that synthesis was not run again. The changes:

- a setting ``CORE_REGION_REACH = 80`` (um): each core's placement region (``flow/regions.tcl``) reached 80 um past the inner edge of its check macros into the strip between the halves, so that each half had 1.612 mm2 of rows instead of 1.476 mm2, and the strip 0.200 mm2 instead of 0.470 mm2. The reach was derived from flow_run28's placement: the halves held 2.22 mm2 of standard cells, which need 3.21 mm2 of rows at 69%, a point under the bound for the spread between runs. The error sample registers, fixed at the centre of their core's logic, moved 40 um toward the strip with it;
- a step after detailed placement that moved each core cell whose centre lay outside its half to the nearest free run of sites inside it (12 cells; the legalizer then moved no cell). A first form that only set the cells inside the edge and legalized again left a register that the legalizer pushed straight back out, since the free room lay in the strip;
- the floorplan check measured against the same halves.

Timing is the flow's own (extracted, capacitance scaled as the sign-off scales it, one corner a session). Densities are from ``scripts/density_map.tcl`` with the halves drawn as each run drew them.

.. list-table::
   :header-rows: 1

   * - Figure
     - flow_run28
     - flow_run32
   * - placed, standard cells over rows: core, halves, strip
     - 68.3%; 74.8% and 75.4%; 25.2%
     - 68.8%; 69.4% and 69.4%; 59.2%
   * - floorplan check
     - fails: halves over 70%, 4 and 4 cells outside their halves
     - passes
   * - placed setup at the slow corner, ideal clocks
     - -0.023 ns (TNS -0.135)
     - -0.075 ns (TNS -0.155)
   * - hold buffers of the tree stage's general repair
     - 6,319
     - 4,598
   * - delay cells in front of shadow copies and on short branches
     - 8,995 and 21,949
     - 11,013 and 23,096
   * - after the tree stage: standard cells, halves, strip
     - 3.047 mm2; 97.7% and 96.9%; 36.8%
     - 3.117 mm2; 92.9% and 92.4%; 65.8%
   * - global routing: wire, tracks over the adjusted capacity, Metal2 use
     - 12.22 m, 311, 64.6%
     - 12.81 m, 388, 66.9%
   * - detailed routing violations
     - 0
     - 0
   * - routed, setup at the slow corner
     - -0.594 ns (TNS -67.4)
     - -0.862 ns (TNS -261.8)
   * - routed, hold at the fast corner
     - -0.145 ns (TNS -4.81)
     - -0.069 ns (TNS -1.51)
   * - ECO: new delay cells placed, taken out for want of room
     - 64, 701
     - 223, 423
   * - after the ECO, setup at the slow corner
     - -0.342 ns (TNS -40.30)
     - -0.759 ns (TNS -145.16)
   * - after the ECO, hold at the fast corner
     - -0.118 ns (TNS -2.81)
     - -0.136 ns (TNS -1.61)
   * - standard cell area after the ECO
     - 3,060,030 um2
     - 3,123,093 um2

The room came as planned: the halves ended at 93% of their rows instead of 97 to 98%, routed hold was half as far off, and the ECO placed three times as many delay cells. Setup went the other way. The worst routed path runs from core 1's ``minstret`` counter (a chain of AND gates, 5.7 ns from its clock pin to the chain's last gate) through three delay cells that the tree stage's padding of short branches put on the chain's own branch (1.10 ns) and two more in the check-bit encoder, into the shadow check bits of the same register (-0.862 ns). After the ECO the worst ends are that register's shadow check bits and core 0's divider state (main copies -0.63 ns, shadow check bits -0.74 ns), and the same check bits miss hold at the fast corner by up to 0.14 ns: short and long paths meet in the encoder, so the padding that hold needs lies on the long path too. In flow_run28 these registers were not among the worst; the wider regions spread each core over 7% more width (4.8% more wire) and the padding, which is chosen path by path on estimates, fell differently.

Not adopted: the design of record stays flow_run28, whose halves miss the bound. Both changes are kept out of the repository, and the plan (Floorplan, Placement utilization bound) records the trial. What the trial shows is that the bound can be met on the frozen outline, and that it then gives the hold padding and the ECO their room, but that the counter and divider registers' encoders need a branch of their own for the padding before wider regions pay for their wire.

No sign-off ran on this design.
