flow_run56: the instruction cache's sweep start, laid out from synthesis
=========================================================================

flow_run56 is the first layout of the instruction cache's mended sweep start (commit 84e0d98), built with ``make eco`` on 8 threads in the main build folder from the committed files of 41a449b. Only the RTL differs from flow_run55, so every stage ran again from synthesis, with the same settings, in 26 min beside a bench run.

The change
----------

A sweep of the instruction cache's tags starts at the edge at which FENCE.I leaves X, or at which the enable of a disabled cache takes effect. At that edge the controller was still idle, so a fetch could read the macros and load the fetch register, and the word and tag entry it read went into D after the sweep had started. D then issued the old instruction. The caches test failed on the old RTL in both cases, with data 1 where the model writes 2: a store that rewrites the instruction directly after FENCE.I in the same cached line, and an enable while the words after the enable's wait come from a valid line whose word was rewritten while the cache was disabled. Now the macros are not read at the edge at which a sweep starts, and when an enable starts it, the words in F and D are dropped and fetched again after the sweep, from the oldest address that has not issued. Both runs pass, and so do the other 16 bench items.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - flow_run55
     - flow_run56
   * - delay cells of the tree stage's general hold repair
     - 15,122
     - 14,100
   * - global routing overflow (over the adjusted capacity)
     - 0 (408 tracks)
     - 0 (196 tracks)
   * - routed, before the ECO: setup (TNS); hold
     - -0.227 ns (-57.82); -0.071 ns
     - -0.318 ns (-48.89); -0.061 ns
   * - ECO: new cells placed; without room, first and second pass
     - not read; 28 and 35
     - 75 and 262; 61 and 73
   * - after the ECO: setup (TNS); hold
     - -0.225 ns (-8.52); -0.032 ns
     - -0.338 ns (-26.18); -0.060 ns
   * - worst setup after the ECO
     - shadow check bits of the decode-to-execute and execute-to-memory registers (-0.23 ns)
     - core 0's divider state register, shadow check bit 13 (-0.34 ns), then ``mtval``'s check bit 5 (-0.22 ns) and more divider check bits (-0.21 ns)
   * - worst hold after the ECO
     - core 1's decode-to-execute check bits 22 and 24
     - core 1's decode-to-execute check bits 27 and 23 (-0.060 and -0.030 ns)
   * - cell area (um2)
     - 3,097,170
     - 3,136,363

All figures are the flow's own timing at the slow corner for setup and the fast corner for hold, read from the written design (``make eco-timing``). The worst setup path runs 8.4 ns from the divider's state register through its quotient logic into the SEC-DED encoder of the shadow check bits, with two delay cells of the tree stage's branch padding halfway (0.55 ns) and two of its shadow padding at the check bit (0.50 ns). The ECO found no hold room to take any of them out. Runs whose inputs differ this little have spread by 0.2 ns in setup before, and this one was not steered.

Stage predictions
-----------------

The global-route stage is now judged on its global routes. Its setup at the slow corner reads -0.974 ns against -0.204 ns extracted, 0.770 ns off against the 0.45 ns margin, and flow_run55's global-route database read -0.971 ns against -0.196 ns. The margins document gives the cause. Two pricings that keep the global routes but take the Steiner tree for short nets were timed on flow_run55's database and not adopted: nets within two gcells gave -0.755 ns, and nets within four gcells -0.424 ns, whose threshold has no reason other than its result. The other six predictions lie within their margins.

Whole sign-off
--------------

``make signoff`` at commit 41a449b on flow_run56's build took 1 h 55 min with the hand-off views and the own checks, against 54 min for flow_run55's, with a largest process of 12.0 GB. The sign-off's routing check re-routed three of its tiles twice. Why the run took twice as long was not read further. It gave SIGNOFF OPEN (not signed off): 28 checks passed, among them electrical (19 of 19), bench (17 of 17, the caches test with its two new runs), coverage (99.3% of lines, 98.6% of branches), gate-level simulation (24 of 24), the mutant check (26 of 30, 86.7%, and 18 of 20 in control), DRC, LVS, antennas, the grid, IR drop (0.08% at 107.1 mW) and equivalence; slack is open on the three items that signoff/pending lists (33 of 36 slack items pass):

- setup at the slow corner, -0.226 ns, 446 of 38,488 ends, 20.35 ns in all (flow_run55: -0.151 ns, 145 ends, 4.46 ns), the worst from core 0's divider state register into its shadow check bit 13; ``mtval``'s check bit 5 (-0.145 ns), more divider check bits (-0.097 ns) and the execute-to-memory check bits (-0.087 ns) follow, and core 0's register-file row gates read -0.150 ns;
- hold at the fast corner, -0.068 ns, 8 ends, 0.231 ns in all, in both modes (flow_run55: -0.041 ns, 4 ends): shadow check bits 27, 23 and 21 of core 1's decode-to-execute register from the write-back register, bit 18 from a register-file row and bit 12 of core 0's execute-to-memory register.

The mutant survivors are 0, 2, 18 and 19, and 106 and 109 in control. The sample differs from flow_run55's, whose survivors were 2, 18 and 32, since the RTL changed. Mutants 0 and 19 change which triplicated register's copy an injection upsets, into one that the vote hides, so by the RTL no test at the ports shows them; this was reasoned and not simulated.

The hand-off views were read back: setup -0.337 ns (TNS -26.12) and hold -0.060 ns in the functional mode, beside the flow's -0.338 ns (TNS -26.18) and -0.060 ns. The own checks passed, each first failing on its bad input: four-state, scan shift, floorplan (halves 69.1% and 69.6% of their rows at placement), clock insertion (-12 ps at slow, +7 ps at fast), equivalence (1,288 clock gate copies merged, EQUIVALENT), RC correlation (every judged layer within 4.9%: Metal2 R 1.019 C 0.982, Metal3 R 1.011 C 1.049, Metal4 R 0.998 C 1.006, Metal5 R 1.002 C 1.030), and stage slack with the global-route stage's setup as the one listed miss (6 of 7). runs/signoff.csv holds this run's figures; flow_run56 is the design of record.
