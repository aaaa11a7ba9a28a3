flow_run21: more synthesis margin on the detection paths, and more setup room for the hold padding
==================================================================================================

Built in a scratch folder with ``make eco`` on 4 threads, while flow_run19's whole sign-off ran, from a work tree of commit fee3861 with two changes that were not committed:

- Synthesis timed the paths that end at the falling edge of ``clk_shadow`` (the detection paths into the error sample) with 0.95 ns of setup uncertainty instead of 0.60; the paths that start there kept 0.60 ns. A trial synthesis beside the run had shown that more uncertainty on the paths that start there only makes synthesis miss its clock on a ``core_link`` slot gate.
- The tree stage's hold padding asked for 1.0 ns of setup room for a long delay cell and 0.65 ns for a short one, instead of 0.8 and 0.4: the cell's delay at the slow corner (0.54 and 0.18 ns) and the 0.45 ns setup margin of the tree stage against the extracted design (Stage margins and RC correlation). In flow_run19 the padding had put 1.4 ns of delay cells on a ``minstret`` shadow copy's long path, where the estimate before routing still showed room.

.. list-table::
   :header-rows: 1

   * - Figure
     - flow_run19
     - flow_run21
   * - synthesized cells, area
     - 106,321, 2,836,046 um2
     - 105,864, 2,830,652 um2
   * - placed utilization, by the detailed placer
     - 74.1%
     - 73.9%
   * - hold buffers of the tree stage's general repair
     - 6,703
     - 7,181
   * - delay cells in front of shadow copies and on short branches
     - 8,943 and 21,552
     - 8,005 and 20,571
   * - utilization after the tree stage, by the detailed placer
     - 89.9%
     - 89.5%
   * - global routing over the adjusted capacity
     - 275 tracks, none over the real capacity
     - 102 tracks on 101 edges, none over the real capacity
   * - routed, setup at the slow corner
     - -0.435 ns (TNS -205.3)
     - -0.618 ns (TNS -282.9)
   * - routed, hold at the fast corner
     - -0.151 ns
     - -0.159 ns
   * - error sample, core 0: detection and write slack, routed
     - -0.161 and -0.435 ns
     - -0.053 and -0.468 ns
   * - error sample, core 1: detection and write slack, routed
     - -0.171 and -0.254 ns
     - +0.169 and -0.618 ns
   * - after the ECO, setup at the slow corner
     - -0.379 ns (TNS -115.0)
     - -0.522 ns (TNS -218.5)
   * - after the ECO, hold at the fast corner
     - -0.143 ns (TNS -3.72)
     - -0.082 ns (TNS -2.34)
   * - standard cell area after the ECO
     - 3,061,479 um2
     - 3,045,113 um2

Figures are the flow's own, extracted and scaled as the sign-off scales its parasitics; the error sample's slacks are those that the ECO read before it moved a sample. The router left no violation.

The detection paths gained 0.1 to 0.3 ns, and the write paths from the same sample registers lost as much or more: the sum of the two stayed at -0.45 to -0.52 ns, against -0.42 to -0.59 ns in flow_run19. This is the loop that flow_run19.rst describes: margin on one half of it moves the layout's slack to the other half and does not shorten it. The ECO moved core 1's sample up one buffer (writes -0.618 to about -0.41 ns); core 0's tree nets near its sample had no fanout left for three more inverters, so its sample stayed.

The padding with more setup room took fewer cells on short branches and left better hold after the ECO (-0.082 against -0.143 ns), and the shadow copies of ``minstret`` and the divider state no longer lead the setup misses. That change is tried alone on flow_run19's placement in flow_run22.

No sign-off ran on this layout.
