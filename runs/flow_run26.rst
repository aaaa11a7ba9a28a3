flow_run26: more room for the ECO's hold cells, on flow_run19's routed design
==============================================================================

Three forms of the ECO (``flow/eco.tcl``) ran in a scratch folder on 4 threads on flow_run19's routed database, each written to a database of its own and timed in fresh sessions, extracted and scaled as the sign-off scales its parasitics. None of them was committed. In flow_run19's ECO, 701 of 779 new delay cells found no free run of eight or nine sites within 40 um of their pins and were taken out again; the routed design had 10,300 runs of one to seven free sites and about 3,000 as wide as a delay cell.

- A: where no run is wide enough, runs of one row within 15 um of the pin and two rows of it are joined by moving the cells between them left within their row.
- B: the same within 40 um and six rows.
- C: form A, and where neither gives room, a delay cell within 40 um whose paths keep over 0.6 ns of hold slack is taken out and its room given to the new cell.

.. list-table::
   :header-rows: 1

   * - Figure
     - flow_run19 ECO
     - A
     - B
     - C
   * - new cells placed, of 779
     - 78
     - 83 (5 in joined runs, 11 cells moved)
     - 126 (48 in joined runs, 405 cells moved)
     - 131 (5 in joined runs, 50 delay cells taken out)
   * - hold at the fast corner
     - -0.143 ns (83 ends)
     - not timed
     - -0.144 ns (77 ends)
     - -0.143 ns (81 ends)
   * - setup at the slow corner
     - -0.379 ns
     - not timed
     - -0.373 ns
     - -0.379 ns

The worst hold ends, the shadow check bits of the fetch and decode-to-execute registers, gained nothing in any form: the cells near them are packed, and the ECO's padding rounds plan further cells on the same paths in the belief that the earlier ones are in, while most are then taken out for want of room. The forms were not adopted; the hold miss at the check bits needs its padding before routing, or a branch of its own in the RTL.

No sign-off ran on these designs.
