flow_run28: the shortest delay cells taken out for setup in the ECO, and a trial of moving hold delay off shared trunks
=======================================================================================================================

The build folder was empty at the start of this run, so ``make eco`` at commit ec63455 rebuilt flow_run25 from the committed files on 8 threads: synthesis, floorplan, placement, the tree stage, routing and the ECO took 14 min 10 s of wall clock, with a largest process of 3.2 GB (``/usr/bin/time -v``). It gave flow_run25's figures to the last digit (routed -0.594 / -0.145 ns, after the ECO -0.393 / -0.118 ns by ``make route-timing`` and ``make eco-timing``), so the flow repeats exactly at a fixed thread count.

Cause read on that routed design
--------------------------------

The worst setup ends are core 0's execute-to-memory register. Read with both corners loaded on the extracted design:

- The shadow copy ``memory_register.shadow_high[38]`` (-0.393 ns) has 1.24 ns of delay cells in front of its D pin at the slow corner (one of drive 3, two of the shortest master), put there by the tree stage's padding with 0.1 ns of hold margin. After routing, their hold slack at the fast corner was 0.145 ns. The ECO's in-place shortening had no shorter master for the shortest delay cell, and a longer cell could not be shortened without going below the ECO's 0.05 ns hold margin.
- The main copy ``memory_register.main_high[38]`` (-0.313 ns) runs from the stopped flag's vote through a delay cell of 0.61 ns and a buffer that the tree stage's general hold repair put on the vote's trunk. 1,178 ends have less than 0.8 ns of hold slack through that cell, the worst 0.046 ns, among them shadow check bits of the decode-to-execute and fetch registers whose setup is also short.

Change adopted: the shortest delay cell taken out
--------------------------------------------------

``flow/setup_swap.tcl`` now also takes out a delay cell of the shortest master that lies on a missing setup path where the hold slack through it at the fast corner keeps room for its whole delay, read on the cell itself (rise and fall, the larger loss and the smaller gain), 0.05 ns beyond. Its loads join its input net and its sites return to the ECO's free room. The rest of the ECO is unchanged. Rerun as ``make eco`` at commit d4d4f64 on flow_run25's routed design (the ECO stage alone ran again):

.. list-table::
   :header-rows: 1

   * - Figure (flow's own timing, extracted and scaled as the sign-off scales)
     - flow_run25 ECO
     - flow_run28 ECO
   * - setup at slow, WNS and TNS
     - -0.393 ns, -44.47 ns
     - -0.342 ns, -40.30 ns
   * - hold at fast, WNS and TNS
     - -0.118 ns, -2.84 ns
     - -0.118 ns, -2.81 ns
   * - delay cells shortened in place for setup
     - 234
     - 330, 105 of them taken out
   * - delay cells lengthened in place for hold
     - 579
     - 597
   * - new cells placed in free room, taken out again for want of room
     - 28, 702
     - 64, 701
   * - router violations after the ECO's routing
     - 0
     - 0

The worst setup end is now the main copy ``main_high[38]`` and its neighbours (-0.31 ns), which the change does not reach; the shadow copies of the same register gained up to 0.05 ns. No whole sign-off ran on this design: the sign-off figures in the README and in signoff/pending stay flow_run25's.

Trial not adopted: hold delay moved off a shared trunk
------------------------------------------------------

A further ECO step was tried in a scratch folder on the same routed design and not committed: a delay cell on a missing setup path was taken off its trunk, and a cell of the same master went in front of each side branch that leaves the trunk between the cell and the first pin of the path whose fast-corner hold keeps room for the cell's delay, placed at once in free room within 40 um.

- In its first form it moved 4 cells onto 10 side branches, and setup fell to -0.449 ns: one new cell went onto a side branch whose own setup path joins the trunk behind the removed cell (into the check bits of the execute-to-memory register), so the branch gained the delay without the trunk's loss.
- With each side branch that gets a cell required to keep setup room for it, no cell could move: every one of the 580 candidates, the delay cells on the stopped flag's vote in core 0 first, had a side branch that misses or nearly misses setup, and 2 more had no room for their branch cells. Setup was -0.342 ns as without the step.

So on this layout the short and long paths of the stopped flag's vote share not only the trunk but their side branches; the delay cannot be moved onto branches of its own after routing. It needs the split before the tree stage's general hold repair, or in the RTL, as flow_run25.rst and the Open items say.

Whole sign-off
--------------

``make signoff`` ran at commit 4e5458e (the bench with the run ``refill_upsets``) on this build, rebuilt once more from an empty build folder on a replaced machine in 11 min 46 s with the same flow figures to the last digit. The sign-off, the hand-off views with their read-back and the project's own checks ran side by side in 1 h 05 min of wall clock, with a largest process of 11.5 GB (``/usr/bin/time -v``). The sign-off command gave SIGNOFF OPEN, not signed off: 28 checks pass and slack is open on the three items that signoff/pending lists; levels, faults and the record comparison do not apply (the record's figures were written to runs/signoff.csv).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command)
     - flow_run25
     - flow_run28
   * - setup at slow, functional mode
     - -0.359 ns, 654 of 38,426 ends, 29.2 ns in all
     - -0.304 ns, 631 of 38,426 ends, 27.3 ns in all
   * - hold at fast, functional and shift modes
     - -0.134 ns, 94 and 95 ends
     - -0.134 ns, 97 and 97 ends
   * - mutants, all and control
     - 25 of 30 (83.3%), failed
     - 27 of 30 (90.0%), 18 of 20, passed (survivor 0 set aside by the command's rule; survivors 2, 18, 32; control 106, 109)
   * - bench, gate-level simulation, coverage
     - 16 of 16, 22 of 22, pass
     - 17 of 17, 24 of 24, pass
   * - slew, capacitance and fanout
     - 19 of 19
     - 19 of 19
   * - power (workload)
     - 106.34 mW
     - 106.34 mW

The worst setup path runs from core 0's stopped flag into the shadow copy ``execute_stage.memory_register.shadow_high[40]``, the worst hold path from a register-file bit into a shadow check bit of the decode-to-execute register. The hand-off views were read back with the flow's figures beside them (functional mode, slow: setup -0.342 ns against the flow's -0.342; fast: hold -0.118 ns against -0.118). The own checks passed, or failed only on a key that signoff/pending lists (the floorplan).
