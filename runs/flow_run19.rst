flow_run19: synthesis with layout margins, longer hold padding, and an ECO that leaves the routed layout in place
===============================================================================================================

Built in ``build/flow`` with ``make final placed-report`` on 8 threads from commit e82717d, and taken through the ECO with ``make eco`` at commit acb5b82, whose tree-stage padding is that of e82717d again (c752bc3 reverts flow_run20's change). The whole sign-off of this layout ran at commit 118c439 with ``make signoff``. It differs from flow_run18 in these steps, each aimed at a cause that flow_run18 showed:

- Synthesis times its netlist with a late derate 5% over the layout's and with 0.28 ns more uncertainty on the paths between a falling and a rising edge, the error sample's two loops (``tools/synth.tcl``). flow_run18's netlist met 8 ns with 4 ps to spare on a clock tree of 0.7 ns, where the layout builds 1.7 ns, and its latest path ran from the sample to the ``mcycle`` copies. With 0.4 ns more, synthesis missed its clock by 0.12 ns on a ``core_link`` slot gate; with 0.48 and 0.63 ns more (trials beside this run), by 0.19 and 0.45 ns, so that path is at the limit of its logic.
- The tree stage's hold padding runs up to 30 rounds on short branches instead of 12, and also pads scan data inputs.
- The ECO keeps its own hold margin of 0.05 ns, since its extracted parasitics at the sign-off's corners read within 0.01 ns of the sign-off's hold on release 1.0.
- The ECO places every new cell in the filler room nearest its pin, within 40 um, and leaves every other cell where it was routed; a cell without such room is taken out again. Legalizing all cells (flow_run18) moved 827 cells by more than 12 rows and cost 0.9 ns of setup. With the other cells locked, or free only within 24 um of a new cell, the legalizer found no room on the routed layout and moved new cells up to 1,029 um (setup -6.4 ns on flow_run18's routed design, trials eco19 and eco19b). On flow_run18's routed design the new ECO kept setup at -0.435 ns.
- The ECO moves each core's error sample up the ``clk_shadow`` tree where its write paths miss more than its detection paths (``flow/sample_skew.tcl``), makes delay cells shorter in place where setup misses and hold has room (``flow/setup_swap.tcl``), and longer in place where hold misses and setup has room (``flow/hold_swap.tcl``). A new delay cell found room near its pin for only 90 of 1,242 pins on this layout, so hold is mended mostly by the cells that the tree stage already placed.

.. list-table::
   :header-rows: 1

   * - Figure
     - flow_run18
     - flow_run19
   * - synthesized cells, registers, area
     - 105,234, 17,856, 2,823,628 um2
     - 106,321, 17,856, 2,836,046 um2
   * - placed utilization, by the detailed placer
     - 74.0%
     - 74.1% (73.9% by the floorplan check, halves 75.2% and 74.8%)
   * - placed setup at the slow corner, ideal clocks
     - -0.109 ns (TNS -1.94)
     - -0.238 ns (TNS -0.39)
   * - hold buffers of the tree stage's general repair
     - 9,608
     - 6,703
   * - delay cells in front of shadow copies and on short branches
     - 8,358 and 13,630 (12 rounds)
     - 8,943 and 21,552 (30 rounds, 219 pins still padded in the last)
   * - utilization after the tree stage, by the detailed placer
     - 87.2%
     - 89.9%
   * - global routing over the adjusted capacity
     - 312 tracks, none over the real capacity
     - 275 tracks on 265 edges, none over the real capacity
   * - router violations
     - 0
     - 0
   * - routed, setup at the slow corner
     - -0.436 ns (TNS -145.6)
     - -0.435 ns (TNS -205.3)
   * - routed, hold at the fast corner
     - -0.309 ns (TNS -28.6)
     - -0.151 ns (TNS -6.80)
   * - after the ECO, setup at the slow corner
     - -1.321 ns (TNS -2,007)
     - -0.379 ns (TNS -115.0, 1,292 ends)
   * - after the ECO, hold at the fast corner
     - -0.173 ns (TNS -2.29)
     - -0.143 ns (TNS -3.72)
   * - delay cells in the final netlist
     - not counted
     - 36,707
   * - standard cell area after the ECO
     - 2,993,229 um2
     - 3,061,479 um2

Routed and ECO figures are the flow's own (``make route-timing`` and ``make eco-timing``), extracted and scaled as the sign-off scales its parasitics. The tree stage took 18 min 21 s, detailed routing 46 s. The ECO's own report::

    before  setup WNS  -0.435 ns, TNS  -205.326 ns, hold WNS  -0.151 ns
    1 error samples clocked higher up the clk_shadow tree
    176 delay cells made shorter in place for setup
    795 delay cells made longer in place for hold, 1 of them one site wider
    78 new cells placed in free room, 16.4 um from their pins on average; 701 without room within 40 um taken out again
    1144 cells added, removed, resized or moved; 1981 nets unrouted for routing again

The error sample's loop
-----------------------

Each core's three sample registers sit in one loop: the detection paths end at them 4.0 ns after the shadow edge, and the write paths start there and must reach the register-file gates, the SRAM WEN pins, the ``core_link`` slot gates and the ``mcycle`` copies 2.8 ns later. The routed design before the ECO gave, for each register (slow corner, ns):

.. list-table::
   :header-rows: 1

   * - sample register
     - detection slack
     - write slack
     - sum
   * - core 0, copies 0 to 2
     - -0.153 to -0.161
     - -0.384 to -0.435
     - -0.54 to -0.59
   * - core 1, copies 0 to 2
     - -0.159 to -0.171
     - -0.196 to -0.254
     - -0.36 to -0.42

A later clock at the sample registers gives the detection paths what it takes from the write paths, so the sum is what the loop misses, whatever the tree does at the sample. The write paths are short (the sample's output, the vote, a buffer tree to about a hundred enables and the last gate: seven gates, 1.1 ns), but the tree clocks the sample registers nine buffers below the root of ``clk_shadow`` (2.0 ns) and the instruction cache's 512x64 SRAMs at 1.12 to 1.32 ns, since their read paths need the early clock. The detection paths run from shadow copies clocked at 2.07 ns through the comparators and a tree of 4-input gates (2.9 ns). The ECO moved core 0's sample one buffer up the tree (0.2 ns earlier), which left its detection paths at -0.27 ns and its write paths at -0.31 ns; core 1's loop was left as built.

Closing the loop needs faster loop logic or less skew between its ends, not skew at the sample: a balanced tree of 2-input gates behind the comparators, or the SRAMs and write gates clocked no earlier than the sample's tree level. Neither was tried in this run.

Other misses
------------

After the ECO the worst setup paths are shadow copies of ``minstret`` (-0.379 ns) and of the divider state (-0.37 ns): their main copies meet setup, but the tree stage put delay cells for hold on their long paths (1.4 ns of them on ``minstret``'s, two behind its 64-bit incrementer, three on a branch that the routed incrementer now makes long), where the estimate before routing still showed room. The ECO made 176 such cells shorter where hold had room; ``minstret``'s have none. At the fast corner the misses are the shadow check bits of the fetch, decode-to-execute and execute-to-memory registers (-0.14 ns), whose encoder joins many short branches with the stage's long paths.

Whole sign-off
--------------

``make signoff`` ran at commit 118c439 on the build above (the flow found every stage up to date and did not run again), with the sign-off command (version 1.6d) on 8 jobs, the hand-off views and the project's own checks side by side. It took 2 h 17 min 31 s; the sign-off command's largest process was seen at 10.3 GB (one sample with ps, not a measured peak). Commits made while it ran changed only records, the specification's text and the project's own equivalence check, not the flow's inputs. The report, shortened (runs/signoff.csv has its figures)::

    PASS  lock, design, size, structure, equiv, bench (16 of 16), placement, antenna, crossings,
          coverage, grid, lvs (12 of 12), drc, macros, gatesim (22 of 22), power, rtl, routing, ir,
          mutants, electrical (19 of 19), parasitics, corners, exceptions, constrained, clocks, sdc, goals
    OPEN  slack        33 of 36 items passed
            fail setup/func/slow_1p08V_125C: -0.31805 ns, g_core[0] sample_copy[0]/Q to
                 g_core[0].u_core.data_cache.data_macro.macro/A_WEN; 1105 of 38411 endpoints, 92 ns in all
            fail hold/func/fast_1p32V_m40C: -0.16231 ns, g_core[1] register_file.row[1].high_bits[21]/Q to
                 g_core[1] decode_stage.execute_register.shadow_check_high[25]/D; 104 endpoints, 4.726 ns in all
            fail hold/shift/fast_1p32V_m40C: -0.16229 ns, the same path; 104 endpoints
    SIGNOFF OPEN monywa_cluster (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt,
          levels, faults, record

Every miss is a row of signoff/pending, so the verdict is OPEN, not PASS: the block is not signed off. Against release 1.0 (flow_run17) setup went from -1.056 to -0.318 ns (3,979 to 1,105 endpoints) and hold from -0.548 to -0.162 ns (88 to 104 endpoints), and the typical-corner hold misses are gone. The sign-off's setup figure is 0.06 ns better than the flow's own (-0.379 ns), its hold figure 0.02 ns worse (-0.143 ns). Power on the workload is 106.3 mW at the typical corner, static IR drop 0.063% on VDD and 0.046% on VSS, DRC 0 over 590 rules, mutants 26 of 30 (86.7%) and 18 of 20 in control (90%), coverage 99.3% of lines and 98.6% of branches.

The project's own checks ran beside it (``ci-own``): floorplan (fails as listed: 73.9% placed, 3 and 12 cells outside their halves), clock insertion (+0.010 ns fast), four-state, scan shift, RC correlation (C 0.960 to 0.981, R within 2.1% on Metal2 to Metal5), stage slack (7 of 7 within their margins) and every bad case passed as stated. The equivalence check ran with the gate copies merged, which had been committed during the run, and passed; its pending row, still present at that moment, made ``ci-own`` fail, and was removed after. Both of its bad cases were run again afterwards with ``make equivalence-fails`` and failed as they should. The hand-off views were written and read back: the netlist, parasitics and constraints in STA give setup -0.378 ns and hold -0.143 ns in the functional mode, beside the flow's -0.379 and -0.143 ns.
