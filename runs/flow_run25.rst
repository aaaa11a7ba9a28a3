flow_run25: the error sample at the last gate of every write, cache writes stopped through the bit mask
=========================================================================================================

Built in ``build/flow`` with ``make eco placed-report`` on 8 threads. Synthesis and placement ran at commit 5ea6923, the tree stage and routing at commit f18f1ce (the tree stage was started once with 5ea6923's padding, stopped, and run again after that padding was reverted, see flow_run24), and the ECO at commit b5f3697. Against flow_run19 it changes:

- RTL (854d9d0, form A of flow_run23): a cache SRAM's write is stopped through its bit mask, whose setup at the slow corner is negative, instead of WEN (0.53 ns on flow_run19); the register-file row requests, the ``core_link`` slot requests and the ``mcycle`` write request are kept as nets and the counter's two sums apart from their selection, so that the error sample meets every write enable at its last gate.
- Layout (9476ab1): the ``core_link`` request slot gates are split like the register-file row gates.
- ECO: a core's error sample may be clocked later where its detection paths miss by more (e57fc43; tried here and not kept, since the one buffer of drive 4 moved more than the gap); a fanout over the limit is split by one buffer of drive 4 at the farthest loads, and the design repair runs only for what is left, with the routed cells held (after two forms that failed, see below); buffers and inverters of drive 1 and 2 with slow outputs on missing setup paths are sized up in place where hold and the free sites beside them allow (``flow/setup_resize.tcl``).

.. list-table::
   :header-rows: 1

   * - Figure
     - flow_run19
     - flow_run25
   * - synthesized cells, area
     - 106,321, 2,836,046 um2
     - 107,250, 2,843,676 um2
   * - clock gates split, copies added
     - 186, 1,211
     - 194, 1,226
   * - placed utilization by the floorplan check, halves
     - 73.9%, 75.2% and 74.8%
     - 73.9%, 74.7% and 75.2%
   * - placed setup at the slow corner, ideal clocks
     - -0.238 ns
     - -0.023 ns (TNS -0.135)
   * - hold buffers of the tree stage's general repair
     - 6,703
     - 6,319
   * - delay cells in front of shadow copies and on short branches
     - 8,943 and 21,552 (219 pins in the last round)
     - 8,995 and 21,949 (224 pins in the last round)
   * - tree stage, on estimates: setup at slow, hold at fast
     - -0.434 ns, -0.087 ns (61 ends)
     - -0.645 ns, -0.114 ns (65 ends)
   * - utilization after the tree stage
     - 89.9%
     - 90%
   * - global routing over the adjusted capacity
     - 275 tracks, none over the real capacity
     - 311 tracks on 296 edges, none over the real capacity
   * - routed, setup at the slow corner
     - -0.435 ns (TNS -205.3)
     - -0.594 ns (TNS -67.4)
   * - routed, hold at the fast corner
     - -0.151 ns (TNS -6.80)
     - -0.145 ns (TNS -4.81)
   * - after the ECO, setup at the slow corner
     - -0.379 ns (TNS -115.0)
     - -0.393 ns (TNS -44.5)
   * - after the ECO, hold at the fast corner
     - -0.143 ns (TNS -3.72)
     - -0.118 ns (TNS -2.84)
   * - delay cells in the final netlist
     - 36,707
     - 36,721
   * - standard cell area after the ECO
     - 3,061,479 um2
     - 3,060,030 um2

Routed and ECO figures are the flow's own (``make route-timing`` and ``make eco-timing``), extracted and scaled as the sign-off scales its parasitics; tree-stage figures were read on its database in sessions of their own with the layer RC table. The tree stage took 13 min 48 s, detailed routing 33 s; the router and the ECO's routing left no violation.

The error sample's loop
-----------------------

Routed, before the ECO (slow corner, ns). The detection side is as in flow_run19; the write side lost its macro endpoints and most of its skew:

.. list-table::
   :header-rows: 1

   * - sample
     - detection slack
     - write slack
     - sum
     - flow_run19's sum
   * - core 0
     - -0.197
     - -0.105
     - -0.30
     - -0.54 to -0.59
   * - core 1
     - -0.141
     - -0.097
     - -0.24
     - -0.36 to -0.42

.. list-table::
   :header-rows: 1

   * - write endpoints, worst of each class (routed)
     - flow_run19
     - flow_run25
   * - cache macros (WEN, now the bit mask)
     - -0.12 to -0.31
     - +0.04 and better
   * - ``core_link`` slot gates (clocked at 1.20 ns, now 1.58 ns)
     - -0.29 and -0.20
     - -0.07
   * - ``mcycle`` copies
     - -0.27 and -0.18
     - -0.08
   * - register-file row gates and bit 0
     - -0.19 to -0.13
     - -0.11 to -0.07

The sum is still short by 0.24 to 0.30 ns, now on the detection side: the comparators and the OR tree (flow_run23's form B, a tree that follows the fields, was slower). The ECO's later clock for the sample was tried on both cores and taken back, since a buffer of drive 4 (about 0.1 ns) made the write side the worse one.

The ECO
-------

Its report::

    before  setup WNS  -0.594 ns, TNS   -67.365 ns, hold WNS  -0.145 ns
    0 error samples clocked higher up the clk_shadow tree, 0 clock buffers put in front of error samples
    4 nets over the fanout limit split by a buffer
    0 slew, capacitance and fanout misses
    234 delay cells made shorter in place for setup
    9 buffers and inverters on missing setup paths sized up in place
    579 delay cells made longer in place for hold, 0 of them one site wider
    28 new cells placed in free room, 23.8 um from their pins on average; 702 without room within 40 um taken out again
    850 cells added, removed, resized or moved; 1506 nets unrouted for routing again

The first ECO on this routed design left setup at -1.158 ns: the design repair mended four nets of fanout nine on the bit-mask nets by chains of drive-1 buffers and sized their drivers down from drive 4 or 8 to drive 1, and the 64x64 macro's bit mask went from +0.16 to -1.16 ns. Giving the drives back afterwards overlapped the cells that the repair had put beside them (the detailed placer's check failed), and holding the routed cells during the repair still left its chains (-1.054 ns). Splitting each such net with one buffer of drive 4 at its farthest loads, before the repair, cleared the slew misses behind them as well (the bit mask at +0.17 ns). Sizing up the weak cells then took the worst path, from the stopped flag into core 0's execute-to-memory register through nine cells of drive 1 at 0.26 to 0.38 ns each, from -0.51 to -0.31 ns; 156 of the 278 weak cells on missing paths had no hold room and 114 no free sites beside them.

After the ECO the worst setup ends are that register's shadow copies (-0.39 ns) and main copies (-0.31 ns) in core 0, whose path runs through a hold delay cell of the tree stage's general repair (0.61 ns) on the net that the shadow copy shares; then the error sample's loop. The worst hold ends are the shadow check bits of the fetch, decode-to-execute and execute-to-memory registers, as in flow_run19.

Whole sign-off
--------------

``make signoff`` ran at commit 6e9fa84 on the build above (the flow found every stage up to date), with the sign-off command (version 1.6d) on 8 jobs, the hand-off views and the project's own checks side by side. It took 2 h 10 min 10 s; the largest process reached 11.6 GB (maximum resident set size reported by ``/usr/bin/time -v`` around ``make signoff``). No flow input was committed while it ran. The report, shortened (runs/signoff.csv has its figures)::

    PASS  lock, design, size, structure, equiv, antenna, grid, bench (16 of 16), crossings, coverage,
          lvs (12 of 12), placement, drc, power, macros, rtl, gatesim (22 of 22), ir, routing,
          parasitics, electrical (19 of 19), corners, exceptions, clocks, constrained, sdc, goals
    OPEN  slack        33 of 36 items passed
            fail setup/func/slow_1p08V_125C: -0.35897 ns, g_core[0] stopped_register.copy1/Q to
                 g_core[0] execute_stage.memory_register.shadow_high[38]/D; 654 of 38426 endpoints, 29.18 ns in all
            fail hold/func/fast_1p32V_m40C: -0.13449 ns, g_core[0] register_file.row[6].high_bits[14]/Q to
                 g_core[0] decode_stage.execute_register.shadow_check_high[21]/D; 94 endpoints, 3.756 ns in all
            fail hold/shift/fast_1p32V_m40C: -0.13447 ns, the same path; 95 endpoints
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    SIGNOFF FAIL monywa_cluster (not signed off): 27 passed; failed: mutants; open: slack;
          not applicable: frozen, rebuilt, levels, faults, record

The block is not signed off. Against flow_run19's sign-off, setup went from -0.318 to -0.359 ns but from 1,105 to 654 failing ends and from 92 to 29 ns in all, and fast hold from -0.162 to -0.134 ns (104 to 94 ends). The mutant check failed on a new survivor in the changed RTL: the error sample stuck at 1 in the instruction cache's way-0 bit mask, which no bench run reaches; it is listed in signoff/pending after the run, with the test that it needs, which was not written in this session. Survivors 0, 2, 18 and 32 are the earlier ones.

The project's own checks ran beside it (``ci-own``): floorplan (fails as listed: 73.9% placed, 4 and 4 cells outside their halves), clock insertion (-0.013 ns slow, +0.027 ns fast), four-state, scan shift, equivalence (1,226 clock gate copies proven equal and merged, then EQUIVALENT), RC correlation (C 0.953 to 0.973, R within 2.3% on Metal2 to Metal5), stage slack (7 of 7 within their margins), and every bad case failed as it should. The hand-off views were written and read back.
