flow_run30: the restore flags timed short in synthesis, with flow_run29's form B
================================================================================

Built in a scratch folder with ``make eco`` on 8 threads from a work tree of commit cf0f46c with two changes that were not committed, so that synthesis and every later stage ran again:

- synthesis timed every path from the freeze and stopped flags' registers within 5.0 ns (a maximum delay in the synthesis script only, 12 registers), so that it would keep the restore selection near each stage register's input instead of folding it into a stage's select logic (flow_run29's cause);
- the tree stage sized up weak cells on near-missing setup paths as in flow_run29's form B.

Timing is the flow's own (extracted, capacitance scaled as the sign-off scales it, one corner a session).

.. list-table::
   :header-rows: 1

   * - Figure
     - flow_run28
     - flow_run30
   * - synthesized cells, area; synthesis's own estimate
     - 107,250, 2,843,676 um2; met with 0.001 ns
     - 105,812, 2,828,985 um2; met with 0.000 ns
   * - hold buffers of the tree stage's general repair
     - 6,319
     - 3,973
   * - weak cells given drive 4 behind the tree
     - none
     - 291
   * - routed: setup at slow (WNS, TNS), hold at fast
     - -0.594 ns, -67.37 ns; -0.145 ns
     - -1.064 ns, -947.52 ns; -0.062 ns, -0.20 ns
   * - after the ECO: setup at slow (WNS, TNS), hold at fast (WNS, TNS)
     - -0.342 ns, -40.30 ns; -0.118 ns, -2.81 ns
     - -1.092 ns, -535.15 ns; -0.150 ns, -2.27 ns
   * - worst path from the stopped flag after the ECO, core 0 and core 1
     - -0.309 ns, +0.262 ns
     - -0.424 ns, -0.416 ns

Synthesis estimated the clock met in both netlists, but the new one built the execute stage's result paths differently: core 1's path from the decode-to-execute register into the execute-to-memory register's result bits (-0.77 ns) runs through a ripple chain of fourteen two-input NAND and NOR gates of drive 1 before the result multiplexer, and the divider's state register misses by up to 0.69 ns. The paths from the stopped flag got worse as well, so the constraint did not keep the restore selection at the registers' inputs in the layout's terms. Not adopted; the design of record stays flow_run28. No whole sign-off ran on this layout.
