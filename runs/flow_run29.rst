flow_run29: two trials against the stopped flag's paths into the execute-to-memory register
===========================================================================================

Two trials, each built in a scratch folder on 8 threads from a work tree of commit 4e5458e with one change that was not committed. Neither was adopted; the design of record stays flow_run28. Timing is the flow's own (``make route-timing`` and ``make eco-timing``: extracted, capacitance scaled as the sign-off scales it, one corner a session).

Cause read first, on flow_run28's routed design after its ECO
-------------------------------------------------------------

The worst setup end, core 0's ``execute_stage.memory_register.main_high[38]`` (-0.309 ns), is bit 6 of the result field. Its path from the stopped flag's register runs through 29 cells. Walking the fan-in and fan-out of cells on it (in a session of its own on the ECO's database) shows what they are:

- the vote of the three stopped flag copies passes the delay cell and buffer of 0.75 ns that the tree stage's general hold repair put on its trunk, which at least 3,638 ends share, and is then joined with the freeze flag into the restore flag;
- the restore flag runs through its fan-out tree, a chain of buffers and inverters of drive 1 and 2 (seven of them 0.26 to 0.38 ns each), and reaches, about 4.7 ns after the clock edge, a three-input gate whose other inputs are bits of ``decode_stage.execute_register``: synthesis has folded the restore selection into the decode of the result select (jump link, CSR value, quotient, address or ALU result), which feeds the 32 result bits;
- the last six gates are the result multiplexer itself.

The specification places the restore multiplexer at each stage register's input, off the logic paths (the plan, Rollback sequence). The netlist keeps the function but not that structure, so the restore flag's fan-out tree and its hold delay lie on the stage's result select. Of the 60 worst setup ends of ``clk_core`` in flow_run28, 13 start at the stopped flag's register, 31 at the error sample (its loop into the register-file row gates and ``mcycle``) and 16 in the stages' own logic (forwarding into the result, the divider); of the 60 worst of ``clk_shadow``, 19 start at the stopped flag's register.

Form A: the data input kept as a net
------------------------------------

``rtl/stage_register.sv`` kept each stage register's data input as a net of its own (``(* keep *)``), so that the restore selection is the last gate in front of both banks and the encoder, as the specification has it.

.. list-table::
   :header-rows: 1

   * - Figure
     - flow_run28 (flow_run25's layout)
     - form A
   * - synthesized cells, area
     - 107,250, 2,843,676 um2
     - 109,636, 2,860,427 um2
   * - placed setup at the slow corner, ideal clocks
     - -0.023 ns
     - -0.120 ns (the stopped flag's own input, from the history decoders)
   * - hold buffers of the tree stage's general repair
     - 6,319
     - 2,145
   * - routed: setup at slow, hold at fast (WNS, TNS)
     - -0.594 ns, -67.37 ns; -0.145 ns
     - -1.152 ns, -1,245.93 ns; -0.028 ns, -0.17 ns
   * - after the ECO: setup at slow, hold at fast (WNS, TNS)
     - -0.342 ns, -40.30 ns; -0.118 ns, -2.81 ns
     - -1.144 ns, -616.95 ns; -0.136 ns, -3.67 ns

Hold came out better before the ECO, since each shadow copy's short path now ends at a multiplexer of its own and the general repair had a third as much to pad. Setup lost 0.55 ns: with the data input kept, synthesis can no longer merge the last select of a stage's logic with the restore selection, and each of the 2,386 new multiplexers adds a gate to every path into a stage register. The worst end became core 0's divider state register (-0.81 ns), a carry chain of 37 cells whose last gate, an OAI of drive 1, now drives the multiplexer's three loads with a slew of 0.62 ns. Not adopted. A form that keeps the input only where the restore flag has been folded into a select, or that gives the restore selection its own flag copy, was not tried.

Form B: weak cells on near-missing paths sized up behind the tree
-----------------------------------------------------------------

``flow/cts.tcl`` gave drive 4 to each buffer and inverter of drive 1 or 2 with an output slew over 0.15 ns on a path with less than 0.2 ns of setup slack, after the hold padding and before the final legalisation, where every path through the cell kept 0.1 ns of hold room beyond the margin. The ECO does the same on the routed design, but only where a free site lies beside the cell, and found none beside 98 of the 247 weak cells on flow_run28's missing paths. The tree stage ran again on flow_run28's placement (the rest of the build copied, so that only the tree stage, routing and the ECO ran).

.. list-table::
   :header-rows: 1

   * - Figure
     - flow_run28
     - form B
   * - weak cells given drive 4 behind the tree (four rounds)
     - none
     - 447 (562 in the first round without hold room)
   * - routed: setup at slow (WNS, TNS), hold at fast
     - -0.594 ns, -67.37 ns; -0.145 ns
     - -0.291 ns, -53.54 ns; -0.162 ns, -5.15 ns
   * - after the ECO: setup at slow (WNS, TNS), hold at fast (WNS, TNS)
     - -0.342 ns, -40.30 ns; -0.118 ns, -2.81 ns
     - -0.290 ns, -46.83 ns; -0.162 ns, -2.79 ns
   * - router violations after the ECO's routing
     - 0
     - 0

Routed setup gained 0.30 ns, but the ECO, which gained 0.25 ns on flow_run28, then gained nothing: the worst ends are the shadow copies of the execute-to-memory register (-0.29 ns, through the delay cells in front of their own D pins) and the main copy ``main_high[37]`` (-0.24 ns), whose path still runs through the restore flag's trunk delay and one buffer of drive 1 without hold room. The worst hold end, the ``mtval`` register's shadow check bit 0 (-0.162 ns), was not mended by the ECO. Against flow_run28 after the ECO, setup WNS is 0.05 ns better and its TNS 6.5 ns worse, and hold 0.04 ns worse. Not adopted, since neither class closes and the other moves back by about as much.

What the trials leave
---------------------

The stopped flag's paths need the restore selection kept apart from the stage logic and its hold delay kept off the main copies' paths together; each trial did one of them. The cause and the figures above go to the Open items of the README. No whole sign-off ran on either layout.
