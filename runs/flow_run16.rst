flow_run16: first layout of the revised error sample
=====================================================

The RTL of commit b32adb0 (revised error sample), with the layer RC table and the sign-off's parasitic corners of commit 5e05379 and the layout scripts of the revised sample as they stood just before commit 033d115 (sample region, split gates and chains; the scan enable tree was not yet built by its own script). Built in a scratch folder with ``make eco`` on 4 to 6 threads, once on the earlier estimates up to placement and again from synthesis after the layer RC table changed. Timing is read with ``make route-timing eco-timing``, one corner a session, with the extraction scaled as the sign-off scales it (capacitance 1.12 times at the slow corner, 0.88 times at the fast).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Hold, slow (ns)
   * - synthesis
     - 105,234 cells, 17,856 registers (flow_run10: 105,920 and 16,684)
     -
     -
   * - placement (first build, ideal clocks)
     - -0.231 (TNS -0.72)
     - -0.635 (before any hold padding)
     -
   * - routed, extracted
     - -0.548 (TNS -243.6)
     - -0.492 (TNS -19.18)
     - +0.217
   * - after the ECO, extracted
     - -0.692 (TNS -704.1)
     - -0.441 (TNS -7.30)
     - +0.221

Placement filled 74% of the core (flow_run15: 71.4%). The tree stage padded 5,219 shadow copies and 9,771 short branches after 17,715 hold buffers of the general repair; the routed design after the ECO holds 33,391 delay cells and 2,980,452 um2 of standard cells. Global routing left 389 tracks over the adjusted capacity on 380 gcell edges and none over the real capacity. The router and the ECO's router left no violation. The tree stage took 15 minutes, most of it in hold repair.

The three loops
---------------

Worst slack from the error sample registers, at the slow corner with the project's nominal extraction of the routed design after the ECO, read with the same script on both runs. In flow_run15 the sample also stopped every main and shadow bank.

.. list-table::
   :header-rows: 1

   * - Loop, endpoints
     - flow_run15 (ns)
     - flow_run16 (ns)
   * - detection: comparators into the sample
     - -0.279
     - -0.182
   * - freeze: main bank clock gates
     - -0.571
     - not on the sample any more
   * - writes: register-file row gates
     - -0.553
     - -0.282
   * - writes: 512x64 data macros' WEN
     - -0.370
     - -0.464
   * - writes: 512x16 check macros' WEN
     - -0.390
     - -0.144
   * - writes: 64x64 tag macros' WEN
     - -0.364
     - -0.394
   * - writes: request slot gates of core_link
     - -0.322
     - -0.486
   * - writes: mcycle copies
     - (not a write of the sample)
     - -0.650
   * - history: history clock gates
     - -0.409
     - +0.009

The history loop now has its 4.0 ns and is met. The freeze loop is gone. The writes loop still misses: its 2.8 ns leave about 1.1 ns for the vote, the fan-out and the last gate by the specification's own budget, and the longest endpoints lie 0.65 mm and more from the sample region. The mcycle copies are the worst, since the sample selects between the counter's increment and the written value in front of 192 registers.

What limits the rest
--------------------

Beyond the writes loop, the slow corner's worst paths are the check bits of the shadow bank (``shadow_check_high`` of the product, execute-to-memory and divider fields, -0.43 ns before the ECO): the check bits are now encoded from the shared D input, so the encoder's four levels of XOR follow the longest paths of the stage. The detection loop misses by 0.18 to 0.26 ns.

The fast corner's worst hold paths are the enables of shadow bank clock gates that share their main gate's enable net (the core_link pointers, the CSRs): a setup repair buffer after the hold padding took the shadow gate off its padded branch (``rebuffer13677`` and ``rebuffer13678`` in front of ``link.write_pointer_register.shadow_gate``, -0.45 ns), and the ECO's eight rounds of branch padding left them.

The ECO made setup 0.14 ns worse for 0.05 ns of hold: 2,343 delay cells went in and 64 cells moved up to 75 um, since the routed layout had no free room nearer.

Not checked on this run: the sign-off command, the hand-off views, the four-state and shift simulations, the equivalence check. The next run is the release run from a clean checkout (flow_run17).
