flow_run36 to flow_run43: the ECO moves hold delay off long paths, finds room for its cells, and runs twice
===========================================================================================================

Each run repeated only the ECO, on 8 threads, on the routed design of flow_run35 (flow_run34's synthesis budget and the RC table's occupancy measured again) or of flow_run28 (the design of record until then), in scratch work trees whose ECO scripts were not yet committed. The changes were committed afterwards as they stand after flow_run42 (commits 0aea439, 65ca493 and 320846d). Timing is the flow's own after the ECO (extracted, capacitance scaled as the sign-off scales it, one corner a session).

Causes
------

flow_run35's one end at -0.43 ns, core 0's execute-to-memory register bit 61, ran through a delay cell of 0.71 ns (``sg13g2_dlygate4sd3_1``) that the tree stage's padding of short branches had put on the output of a NOR2 in the adder. The NOR2's carry input carried the long path (-0.426 ns of setup, 0.331 ns of hold); its other input carried the short paths that the cell was there for (0.136 ns of hold, 1.115 ns of setup). Hold had no room to lose the cell where it stood, so the ECO's step that takes out delay cells could not help, but the cell could stand in front of the short input alone. Read on flow_run28's routed design in the same way, 16 delay cells on missing paths had a driver whose output drove the cell alone and whose inputs all but one kept hold room for the cell; on flow_run35's, 38.

The ECO also found no room within 40 um for 232 of the 351 new cells of flow_run35 (701 of 765 on flow_run28): after the tree stage the halves hold standard cells on 97 to 98% of their rows, and the free sites lie in short runs. On flow_run38's result, core 0's side had 2,482 free runs of one site, 909 of two and 532 of three, and 1,061 runs of the eight sites that the shortest delay cell takes. On flow_run40's result, 8,498 of 34,819 delay cells each kept hold room for their own delay, 0.1 ns beyond it.

Steps
-----

- ``flow/delay_move.tcl`` (flow_run36 on): a delay cell on a missing setup path whose driver drives it alone, where every input of the driver but one keeps hold room for the cell's delay at the fast corner, 0.05 ns beyond it, moves in front of that input. The cell stays where it was routed; its three nets are routed again. From flow_run38 on, the short input's own setup slack must also keep room for the wire that the move adds, at 2 ps a micron: in flow_run36 a cell 57 um from its driver put 105 um more wire on a history path into a main copy of core 1's execute-to-memory register, which then missed by 0.35 ns.
- ``flow/slide_room.tcl``: a new cell with no free run near it takes one made by sliding the cells of a row apart, each by 10 um at most (flow_run40 on), or the sites of a delay cell nearby whose paths keep hold room for its whole delay, 0.15 ns beyond it (flow_run41 on).
- Two passes (flow_run42 on): the second pass reads the first pass's routed result extracted afresh. In flow_run38, run a second time by hand, hold went from -0.139 to -0.104 ns: the first pass had taken out, for setup, a delay cell on the worst hold end's path (core 0's ``minstret`` check bit 7) on its estimate of hold, which the nets routed again did not bear out.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Routed design
     - ECO
     - Setup after the ECO (TNS)
     - Hold after the ECO (TNS)
   * - flow_run35
     - flow_run35
     - as committed at 5ff216b
     - -0.426 ns (-40.23)
     - -0.136 ns (-0.64), 22 ends
   * - flow_run36
     - flow_run35
     - delay move, 123 cells moved
     - -0.352 ns (-37.73)
     - -0.136 ns (-0.66)
   * - flow_run37
     - flow_run28
     - delay move, 43 cells moved
     - -0.342 ns (-39.62)
     - -0.118 ns (-2.80)
   * - flow_run38
     - flow_run35
     - delay move with the wire rule, 76 cells moved
     - -0.254 ns (-36.91)
     - -0.139 ns (-0.67)
   * - flow_run38, second pass by hand
     - flow_run35
     - the same, twice
     - -0.264 ns (-34.11)
     - -0.104 ns (-0.47)
   * - flow_run39
     - flow_run28
     - delay move with the wire rule, 32 cells moved
     - -0.351 ns (-40.20)
     - -0.118 ns (-2.80)
   * - flow_run40
     - flow_run35
     - and sliding: 151 new cells placed (32 of them by sliding 195 cells), 200 taken out
     - not read
     - not read
   * - flow_run41
     - flow_run35
     - and delay cells that hold no longer needs: 242 placed (32 by sliding, 91 in place of 94 delay cells), 109 taken out
     - -0.269 ns (-40.61)
     - -0.139 ns (-0.44)
   * - flow_run42
     - flow_run35
     - all of it, two passes; the second placed 45 more, 122 taken out
     - -0.275 ns (-37.43)
     - -0.100 ns (-0.19), 7 ends
   * - flow_run28
     - flow_run28
     - as committed at 5ff216b
     - -0.342 ns (-40.30)
     - -0.118 ns (-2.81), 79 ends

flow_run43 is flow_run42 with a guard that kept a delay cell in place where taking it out would have left its input net over the fanout limit of eight; it changed nothing, to the last digit, and was not kept. The one fanout item that every report of these runs lists, nine loads on ``rebuffer13738`` against a limit of eight, is an antenna diode beside eight bit-mask pins of core 0's data cache tag macro, already in the routed design before the ECO; the ECO's own fanout count does not count the diode. The sign-off's electrical check passed on the same kind of item before (flow_run25).

The RC correlation (``make rc-correlation``) read on flow_run43: every judged layer within 2.2% of extraction in resistance and 1.4% in capacitance (slow Metal2 R 1.022 C 0.986, Metal3 R 1.012 C 1.005, Metal4 R 0.998 C 0.995, Metal5 R 1.003 C 1.012). The stage slack check: 7 of 7 predictions within their margins. The clock insertion check passed (clk_shadow minus clk_core -0.036 ns at the fast corner).

Judged at the ECO, the changes help both designs in TNS and flow_run35's in WNS; on flow_run28's the worst end is core 0's stopped-flag trunk, which has no move of this kind. With flow_run35's routed design the ECO now gives better setup and better hold than flow_run28's on every figure, so the synthesis budget and the occupancy were taken up again with it. The cores' regions were then widened on top of it (flow_run44 to flow_run46).
