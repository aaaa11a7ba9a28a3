flow_run7: clock tree and first routing
=======================================

The placement of flow_run6 was taken through the clock tree, routing, fill and GDS.

Clock tree
----------

The trees are built of ``sg13g2_buf_4``, ``_8`` and ``_16`` with at most 8 sinks a leaf. Two trials on flow_run6's placement decided the buffer distance. With ``CTS_BUF_DISTANCE`` set, the tree builder took no less than 151 um, and the trees of ``clk_core`` and ``clk_shadow`` grew to 26 to 30 levels and 3.3 to 3.5 ns of insertion delay, which the 5% derates turn into some 0.35 ns of skew between early and late. Without it they have 7 to 10 levels and 1.4 to 1.8 ns, with slews at the registers under 90 ps, so no distance is set.

Built together in one call, the two trees came out with the shadow tree 0.17 ns earlier than the core tree at the slow corner, and the project's check (``make check-clock-insertion``) failed on that trial::

    clock insertion: clk_shadow minus clk_core at slow is -0.170 ns, limit 0.100 ns
    clock insertion: FAIL

``flow/cts.tcl`` now matches the two trees' mean insertion delays before timing repair: it puts ``sg13g2_buf_8`` cells at the root of the earlier tree, one at a time, until the means at the slow corner's late arrival lie within 40 ps. Two buffers went on ``clk_shadow``::

    shadow phase: clk_core 1.822 ns, clk_shadow 1.643 ns at the slow corner
    shadow phase: clk_core 1.822 ns, clk_shadow 1.728 ns at the slow corner
    shadow phase: clk_core 1.822 ns, clk_shadow 1.827 ns at the slow corner

On the tree's database the check then reads +0.004 ns at the slow corner and +0.012 ns at the fast corner. On a copy with four more buffers at the root of ``clk_shadow`` it reads +0.498 ns and fails, as it should (``make check-clock-insertion-fails``).

After the tree the constraints are read again, so that the port budgets count from the mean arrival, and setup and then hold are repaired, the delay cells freed for hold alone. Hold repair added 18,075 cells (8.7% of the cell area) and stopped with 1,990 shadow copies short: their data nets are shared with the main copies, whose setup leaves no room for more delay on the shared net.

Routing
-------

Global routing on Metal2 to Metal5, with the layer adjustments of 0.65, 0.5 and 0.15 and tracks of 0.48 by 0.42 um, left 409 tracks over the adjusted capacity on 356 gcell edges and none over the real capacity (0.2% of the die above 100%, at the inner corner of core 1's instruction cache). Timing is not repaired on the global routes. Antenna repair put in 113 diodes after global routing and 7 after detailed routing, which finished with no violation and no antenna left.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
   * - after the tree and repair (placement wires)
     - -0.183 (TNS -14.15)
     - -0.539 (TNS -12.82)
     - -0.729 (TNS -708.4)
   * - routed, extracted
     - -0.730 (TNS -798.3)
     - -0.545 (TNS -9.85)
     - -0.742 (TNS -615.6)

The routed figures come from one session per corner with the kit's extraction rules, read through a parasitics file (``make route-timing``), not from the sign-off command. Setup reads 0.55 ns worse on the extracted wires than on the placement's estimates: the layer RC table that placement and the tree's repair use gives 8 to 26% less capacitance per layer than extraction, so the repair behind the tree aimed at wires that are faster than the routed ones. The hold misses are into shadow copies and their banks' clock gates, and into some SRAM data inputs. flow_run8 pads the shadow copies where the shared net cannot take more.
