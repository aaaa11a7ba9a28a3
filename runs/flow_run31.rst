flow_run31: sixty rounds of hold padding on short branches, with flow_run29's form B
===================================================================================

Built in a scratch folder with ``make eco`` on 8 threads from a work tree of commit faa4dae with two changes that were not committed; flow_run28's build was copied first, so that only the tree stage, routing and the ECO ran:

- the tree stage's padding of short branches (``flow/shadow_hold.tcl``) ran for up to 60 rounds instead of 30: in flow_run28 the 30th round still padded 224 pins and left the tree stage's fast hold at -0.114 ns;
- the tree stage sized up weak cells on near-missing setup paths as in flow_run29's form B.

Timing is the flow's own (extracted, capacitance scaled as the sign-off scales it, one corner a session).

.. list-table::
   :header-rows: 1

   * - Figure
     - flow_run28
     - flow_run31
   * - delay cells on short branches, pins padded in the last round
     - 21,949, 224 (round 30)
     - 25,215, 67 (round 60; 65 to 73 a round from round 55 on)
   * - weak cells given drive 4 behind the tree
     - none
     - 473
   * - global route overflow, router violations after the ECO
     - 311 tracks over the adjusted capacity, 0
     - 326 tracks over the adjusted capacity, 0
   * - routed: setup at slow (WNS, TNS), hold at fast (WNS, TNS)
     - -0.594 ns, -67.37 ns; -0.145 ns
     - -0.345 ns, -67.95 ns; -0.105 ns, -1.45 ns
   * - after the ECO: setup at slow (WNS, TNS), hold at fast (WNS, TNS)
     - -0.342 ns, -40.30 ns; -0.118 ns, -2.81 ns
     - -0.347 ns, -58.81 ns; -0.105 ns, -0.87 ns

The padding did not converge: from round 55 on each round padded about 70 pins. Hold after the ECO improved by 0.013 ns (TNS from -2.81 to -0.87 ns), and the paths from the stopped flag no longer lead the setup list, but setup WNS stayed and TNS grew by 18.5 ns. The worst setup ends are now the shadow check bits of core 0's execute-to-memory register (-0.347 ns), whose paths from the forwarding of the writeback register run through three delay cells (0.23 to 0.39 ns each) that the padding of short branches put on gates which this long path also passes, and one in front of the D pin, all put there for hold and each within the setup room that the estimates showed at its round; then the forwarding paths into the main copies (-0.21 ns) and the error sample's loop in core 1 (-0.20 ns). Not adopted, since neither class closes and setup TNS moves back; the design of record stays flow_run28. No whole sign-off ran on this layout.

Read again on the tree stage's database with the flow's estimates (slow corner, in a session of its own), the setup WNS there was -1.359 ns (flow_run28: -0.645 ns). The shadow copies and check bits that lead the routed list read 0.2 to 0.6 ns worse there than after routing and the ECO (``shadow_check_high[8]``: -0.631 against -0.347 ns), while the error sample's paths into core 1's register-file row gates read 0.14 to 0.21 ns better (about +0.01 against -0.19 ns). So these long paths did not lose their setup in routing: by the end of the tree stage, after every round of padding and the sizing, the estimates already showed them missing by more than routing did. Which round took them below zero was not read.
