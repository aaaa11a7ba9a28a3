flow_run57: a third ECO pass on the sign-off's parasitics
========================================================

flow_run57 is flow_run56's routed design with a third pass of the ECO, which reads the sign-off command's own extraction of the second pass's result. It was built with ``make eco`` on 8 threads in the main build folder from the committed files of 3b779b3: the first two passes ran again and gave flow_run56's reports line for line, the sign-off's extraction of their result took 40 min (most of it the timing that the parasitics check runs), and the third pass 3 min.

The cause
---------

flow_run56's whole sign-off missed setup by 0.226 ns at one end, core 0's divider check bit 13, with core 0's register-file row gates next at -0.150 ns, and hold by 0.068 ns at core 1's decode-to-execute check bit 27. Its ECO had seen other figures. The place and route tool's own extraction, scaled to the sign-off's corners, read the same design at -0.338 ns setup (TNS -26.18 ns), with bit 13 at -0.34 ns, and the ECO's steps found nothing to do on the sign-off's worst ends: no delay cell with hold room to shorten on bit 13's path, no free run beside the weak buffers, and no room near check bit 27 for a new delay cell. Its pins lay in rows at 91% of their sites.

Read on the sign-off's parasitics (the slow and fast corner's files of flow_run56's sign-off, loaded into the ECO's session), the worst paths were:

- bit 13: a 0.40 ns nand2 of drive 1 with four loads and 42 fF, and three and-gates of drive 1 on the divider's compare chain, with 0.08 to 0.29 ns of hold slack at every pin;
- the row gates: core 0's error sample launched on the falling edge of ``clk_shadow`` 0.62 ns after the row gates' ``clk_core`` capture clock arrives, with 0.098 ns of setup slack on the sample's own detection paths against -0.149 ns on its write paths; the sample's three clock inverters hung alone on a leaf buffer whose parent net had six loads, so the ECO's move up the tree broke the fanout limit of 8 and was not made;
- bit 27: short paths from the write-back register and a register-file row through buffers and inverters with 0.16 to 2.5 ns of setup slack, into a D pin with 0.399 ns of setup slack, 1 ps short of the 0.4 ns that the shadow padding asks before it puts a delay cell there.

The fix
-------

The ECO's third pass reads the sign-off's parasitics and adds four moves, each judged by its effect on the timer with those parasitics (commit 3b779b3):

- A gate of drive 1 on a missing setup path takes its stronger twin where the path's end gains 5 ps and the gate's output keeps the ECO's 0.05 ns hold margin; the wider outline takes a free run beside it or room that its row's neighbours open by sliding 3 um at most.
- A buffer, inverter or gate on a missing hold path takes a slower master (the shortest delay cell for a buffer, else the weaker twin) where the miss shrinks, its paths and its driver keep 0.05 ns of setup slack and its slew stays under 0.5 ns.
- A pin that still misses hold gets the shortest delay cell in front of it where its setup, read with the cell in, keeps 0.05 ns; these cells are placed before the cells that pad other pins to the margin.
- An error sample whose clock inverters alone hang on a leaf buffer has the inverters moved up to the buffer's parent net, and the buffer that drove only them is taken out, so the fanout limit holds.

The trials ran on flow_run56's routed database with the sign-off's parasitics of that run. Their figures are read the same way, with the nets that the ECO changed estimated, so they are estimates; one was checked by the sign-off command.

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup (TNS)
     - Hold
   * - flow_run56 as signed off (the sign-off)
     - -0.226 ns (-20.35)
     - -0.068 ns
   * - existing steps only, on the sign-off's parasitics
     - no setup move; 71 delay cells made longer, 78 new cells placed
     - not read
   * - gates sized up (18)
     - -0.149 ns (-19.74), bit 13 from -0.227 to -0.09 ns
     - -0.068 ns
   * - buffers made delay cells (4)
     - -0.149 ns
     - -0.031 ns
   * - cells made slower (22), and the shadow padding's room at 0.35 ns
     - -0.149 ns; the sign-off's timing of this trial (``--only parasitics,slack``, functional mode): -0.1494 ns
     - +0.000 ns; the sign-off's: +0.001 ns
   * - cells made slower, padding as it was
     - -0.149 ns
     - -0.023 ns
   * - core 0's sample inverters one level up
     - -0.104 ns (-3.70), core 0's row gates off the list
     - -0.023 ns
   * - pin delay cells before the padding (flow_run57)
     - -0.104 ns (-3.70)
     - +0.000 ns

The trial with the shadow padding's room at 0.35 ns was not adopted, because the padding's script is an input of the tree stage and the whole layout would have been built again. The pin delay cells of the last trial do the same on the sign-off's parasitics, where the cell's effect is read and not assumed.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - flow_run56
     - flow_run57
   * - third pass: gates sized up; cells made slower; pin delay cells
     - none
     - 18; 22; 2
   * - third pass: new cells placed; without room
     - none
     - 45; 78
   * - error sample inverters moved up the tree
     - none
     - core 0, one level, its leaf buffer taken out
   * - cells added, removed, resized or moved; nets routed again
     - none
     - 226; 360
   * - the flow's own timing after the ECO: setup (TNS); hold
     - -0.338 ns (-26.18); -0.060 ns
     - -0.226 ns (-9.79); +0.007 ns
   * - router violations; antenna nets
     - 0; 0
     - 0; 0

The flow's own timing is read with the place and route tool's extraction (``make eco-timing``), which is 0.1 ns more pessimistic than the sign-off at these ends.

Whole sign-off
--------------

``make signoff`` at commit 3b779b3 on flow_run57's build took 2 h 08 min with the hand-off views and the own checks, with a largest process of 11.7 GB. 28 checks passed, among them electrical (19 of 19), bench (17 of 17), coverage (99.3% of lines, 98.6% of branches), gate-level simulation (24 of 24), the mutant check (26 of 30, 86.7%, and 18 of 20 in control, the same survivors as flow_run56's), DRC, LVS, antennas, the grid, IR drop (0.083% at 107.1 mW), equivalence, crossings and the timing checks other than slack. Slack passed 35 of its 38 items:

- setup at the slow corner, -0.125 ns, 145 of 38,488 ends, 3.795 ns in all (flow_run56: -0.226 ns, 446 ends, 20.35 ns; flow_run55, before the instruction cache repair: -0.151 ns, 145 ends, 4.46 ns), the worst from core 0's divider state register into its shadow check bit 13, then ``mtval``'s check bit 5 (-0.109 ns), execute-to-memory check bit 11 (-0.090 ns) and core 1's register-file row gates (-0.077 ns);
- hold met at every corner in both modes, the worst +0.001 ns at the fast corner, at shadow check bit 8 of core 1's execute-to-memory register (flow_run56: -0.068 ns at 8 ends);
- the two rows of signoff/pending that listed flow_run56's hold misses at the fast corner failed, because nothing failed under them any more.

The run's verdict was therefore SIGNOFF FAIL. The rows were removed (commit 71b70fd), and `signoff run --only slack` at commit 71b70fd, on the same build, then gave the slack check OPEN: 35 of its 36 items pass, and the one that fails, setup at -0.125 ns, is the listed row (SIGNOFF PARTIAL, as every run with --only is).

Core 0's error sample loop is balanced now: its detection paths read -0.011 ns and its row gates -0.015 ns, against +0.098 and -0.150 ns on flow_run56. Divider check bit 13 reads -0.125 ns where the third pass had estimated -0.09 ns: the nets that the pass routed again came out slower than their estimates. Its slowest gate, a nand2 of drive 1 with 0.40 ns, was left as it was, since its stronger twin would leave 0.042 ns of hold at its output against the ECO's 0.05 ns margin; read on flow_run57's own sign-off parasitics, that twin would take the end to -0.045 ns.

The hand-off views were read back: setup -0.225 ns (TNS -9.66 ns) at the slow corner and hold +0.009 ns at the fast corner in the functional mode, beside the flow's -0.226 ns (TNS -9.79 ns) and +0.009 ns. The own checks passed, each first failing on its bad input: four-state, scan shift, floorplan, clock insertion (-12 ps at slow, +7 ps at fast, flow_run56's tree), equivalence (1,288 clock gate copies merged, EQUIVALENT), RC correlation (every judged layer within the 5% limit, Metal3's capacitance at 1.0496) and stage slack with the global-route stage's setup as the one listed miss (flow_run56's stages). runs/signoff.csv holds this run's figures; flow_run57 is the design of record.
