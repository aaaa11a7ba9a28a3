flow_run33: the rollback flags' trunks kept out of the tree stage's general hold repair
======================================================================================

Built in a scratch folder with ``make eco`` on 8 threads from a work tree of commit 874bb18 with one change to ``flow/cts.tcl`` that was not committed; flow_run28's build was copied first, so that only the tree stage, routing and the ECO ran.

The change follows the cause read in flow_run29: the tree stage's general hold repair puts 0.75 ns of delay on the trunk of core 0's stopped flag vote, which thousands of short paths into the shadow copies share, and every setup path from the flag then carries it. Before the general hold repair, the nets within two gates of the stopped and freeze flag registers (buffers and inverters not counted), 1,585 nets with the votes, the restore gates and their buffer trees, were marked as not to be touched, and the mark was taken off again before the padding in front of the shadow copies and on short branches. A first form that kept the mark through that padding stopped the tree stage, since the padding must put cells in front of shadow bank clock gates whose enable nets were marked.

Timing is the flow's own (extracted, capacitance scaled as the sign-off scales it, one corner a session).

.. list-table::
   :header-rows: 1

   * - Figure
     - flow_run28
     - flow_run33
   * - general hold repair of the tree stage
     - 6,319 buffers
     - 6,448 buffers; it stopped at -0.956 ns, with the rows packed where 582 of its fixes wanted cells
   * - delay cells in front of shadow copies and on short branches
     - 8,995 and 21,949
     - 9,587 and 21,167
   * - global routing: tracks over the adjusted capacity, Metal2 use
     - 311, 64.6%
     - 337, 65.0%
   * - detailed routing violations
     - 0
     - 0
   * - routed, setup at the slow corner
     - -0.594 ns (TNS -67.4)
     - -0.484 ns (TNS -86.3)
   * - routed, hold at the fast corner
     - -0.145 ns (TNS -4.81)
     - -0.151 ns (TNS -7.88)
   * - ECO: new delay cells placed, taken out for want of room
     - 64, 701
     - 60, 1,065
   * - after the ECO, setup at the slow corner
     - -0.342 ns (TNS -40.30)
     - -0.477 ns (TNS -65.05)
   * - after the ECO, hold at the fast corner
     - -0.118 ns (TNS -2.81)
     - -0.151 ns (TNS -3.29)
   * - standard cell area after the ECO
     - 3,060,030 um2
     - 3,058,021 um2

The trunk delay is gone: on the worst path after the ECO the stopped flag's vote passes in 0.25 ns instead of about 1.0 ns. The paths from the flag still miss, now at the shadow copies and check bits of core 0's execute-to-memory register (-0.48 ns): past the vote, the restore flag runs through a chain of buffers of drive 1 (4.2 to 6.1 ns after the edge), then the result logic, and the padding in front of the shadow check bits put six delay cells (1.7 ns) on this long path, from the result select's last gates through the encoder. The hold that the trunk had carried moved onto those branches, where it meets the stage's long paths. The main copies' worst ends are now the fetch register and the data cache's pending register (-0.33 ns). The ECO had 1,125 delay cells to place for hold and room for 60, so it gained little: setup after it is 0.135 ns worse than flow_run28's and hold 0.033 ns worse.

Not adopted. The shadow copies' and check bits' short paths from the flags need delay somewhere; on the trunk it costs every setup path from the flags, on the branches it costs the stage's long paths into the shadow copies, which lose the 1.2 ns that the shadow edge gives them. What would separate the two is a restore selection whose short paths reach the shadow bank by a branch that no long path shares, which is the structure that flow_run29's form A gave at 0.55 ns of cost on every stage path.

No sign-off ran on this design.
