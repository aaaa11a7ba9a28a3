flow_run34: synthesis with the plan's setup budget for the shadow check bits
============================================================================

Built first in a scratch folder with ``make eco`` on 8 threads from a work tree of commit 8364343 with one change to ``tools/synth.tcl``, then committed unchanged as 8cacacf and its build copied into ``build/``, where ``make eco`` found every stage's inputs unchanged, for the whole sign-off below. flow_run28's build was copied first, so that the technology set-up was not run again; synthesis and every later stage ran.

The cause, read on flow_run28 and in flow_run29 to flow_run33: the ends that miss setup and hold at once are the shadow check bits (and a few shadow copies) of the fetch, decode-to-execute and execute-to-memory registers, the divider state and the counters. Their SEC-DED encoder adds about 0.8 ns behind the stage's slowest D input, and the padding that hold needs in front of them lies partly on those long paths; on flow_run28, of the 40 worst of the 79 ends that miss hold at the fast corner, 22 missed setup as well and all but one of the others had less than 0.11 ns of setup slack. The plan budgets for this (Timing budgets, Paths): the slowest fields need about 0.3 ns of setup slack on their main copies. Synthesis sized flow_run28's netlist to meet its clock with 0.001 ns to spare and so left none. The change gives the rising-edge paths of ``clk_core`` and ``clk_shadow`` 0.54 ns of setup uncertainty in synthesis alone, 0.30 ns over the constraints' 0.24 ns; the layout and the sign-off time the constraints as written.

Timing is the flow's own (extracted, capacitance scaled as the sign-off scales it, one corner a session).

.. list-table::
   :header-rows: 1

   * - Figure
     - flow_run28
     - flow_run34
   * - synthesized cells, area
     - 107,250, 2,843,676 um2; the clock met with 0.001 ns to spare
     - 108,851, 2,869,658 um2; missed by 0.17 ns at the margin, on a data cache macro's read path
   * - placed, standard cells over rows: core, halves
     - 68.3%; 74.8% and 75.4%
     - 68.7%; 75.9% and 75.5%
   * - placed setup at the slow corner, ideal clocks
     - -0.023 ns (TNS -0.135)
     - -0.192 ns (TNS -0.374)
   * - hold buffers of the tree stage's general repair
     - 6,319
     - 5,804
   * - delay cells in front of shadow copies and on short branches
     - 8,995 and 21,949
     - 9,570 and 20,298
   * - global routing: wire, tracks over the adjusted capacity, Metal2 use
     - 12.22 m, 311, 64.6%
     - 12.22 m, 369, 66.4%
   * - detailed routing violations
     - 0
     - 0
   * - routed, setup at the slow corner
     - -0.594 ns (TNS -67.4)
     - -0.416 ns (TNS -58.3)
   * - routed, hold at the fast corner
     - -0.145 ns (TNS -4.81)
     - -0.166 ns (TNS -1.71)
   * - ECO: new delay cells placed, taken out for want of room
     - 64, 701
     - 43, 340
   * - after the ECO, setup at the slow corner
     - -0.342 ns (TNS -40.30)
     - -0.199 ns (TNS -39.12)
   * - after the ECO, hold at the fast corner
     - -0.118 ns (TNS -2.81), 79 ends
     - -0.158 ns (TNS -0.72), 23 ends
   * - delay cells in the final netlist
     - 36,721
     - 35,168
   * - standard cells after the ECO: area, halves, strip
     - 3,060,030 um2; 98.1% and 97.3%; 36.9%
     - 3,036,261 um2; 98.3% and 97.1%; 32.3%

Setup after the ECO is 0.143 ns better, and the failing ends spread over the classes that flow_run28 had, each within about 0.05 ns of the worst: core 0's divider state and decode-to-execute register (-0.20 and -0.19 ns), the error sample's loop into core 0's register-file row gates (-0.16 to -0.18 ns), core 0's instruction tag macro's MEN (-0.17 ns), and the shadow check bits of core 0's execute-to-memory register (-0.18 ns). Hold is worse at its worst end and far better in sum: 23 ends miss instead of 79. The worst, a shadow check bit of core 0's divider state (-0.158 ns), still has only 0.05 ns of setup slack; the second, a shadow copy of the execute-to-memory register (-0.106 ns), has 1.9 ns of setup slack, so only room stood in the way (the ECO found room within 40 um for 43 of its 383 new delay cells); then four ends between -0.03 and -0.09 ns and seventeen above -0.03 ns. The placement's setup is worse (-0.192 ns), since synthesis missed its own margin on a macro's read path and the placement's repair then aims at the constraints' clock. The stage-slack and clock-insertion checks pass on this design; the floorplan check fails as on flow_run28, with the halves a little fuller.

Whole sign-off
--------------

``make signoff`` ran on this build at commit 8cacacf in 56 min 34 s (largest process 11.6 GB): SIGNOFF OPEN (not signed off), 28 checks pass, slack open.

.. list-table::
   :header-rows: 1

   * - Figure
     - flow_run28 (commit 4e5458e)
     - flow_run34 (commit 8cacacf)
   * - setup, functional mode, slow corner
     - -0.304 ns, 631 of 38,426 ends, 27.3 ns in all
     - -0.186 ns, 585 of 38,410 ends, 29.07 ns in all; worst from core 0's error sample to a register-file row gate
   * - hold, fast corner, functional and shift modes
     - -0.134 ns, 97 ends
     - -0.165 ns, 35 ends; worst into a shadow check bit of core 0's divider state
   * - mutants
     - 27 of 30, 18 of 20 in control
     - 27 of 30, 18 of 20 in control (the same survivors)
   * - power
     - 106.3 mW
     - 105.4 mW
   * - own checks beside it
     - all pass or are listed
     - RC correlation fails: Metal3 capacitance 0.948 of the table's at both corners, against the 5% limit (Metal2 0.962, Metal4 0.980, Metal5 0.960; resistance within 2.3%); floorplan fails as listed; clock insertion (-10 ps slow, -16 ps fast), stage slack (7 of 7), equivalence, four-state and scan shift pass, and the hand-off views were written and read back

Not adopted, and the synthesis change was taken back (commit 4a1c6a5). Setup is 0.118 ns better by the sign-off and hold is 0.031 ns worse at its worst end, with a third as many failing ends; but the layer RC table, which every stage uses and the hand-off carries, no longer predicts extraction within 5% on Metal3 for this netlist. On flow_run28 Metal3 read 0.954 (the RC correlation in a CI run from a fresh clone of commit 110fa7f), already the layer nearest the limit, so the table's model of Metal3 (neighbour occupancy, width) needs mending before this synthesis budget can be taken up; mending it changes every stage's estimates and so needs a run of its own. The build of this run was kept outside the repository.
