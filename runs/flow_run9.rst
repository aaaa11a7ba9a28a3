flow_run9: layer RC table scaled to extraction
==============================================

On flow_run8's routed design, extraction gave each routing layer more capacitance per um than the generated layer RC table: 1.226 times on Metal2, 1.234 on Metal3, 1.264 on Metal4 and 1.076 on Metal5. Placement, the repair behind the clock tree and the shadow padding's test for setup room therefore saw wires faster than routing makes them, and setup fell from -0.274 ns after the tree to -0.819 ns once routed and extracted. The technology set-up (``flow/make_platform.tcl``) now multiplies each layer's capacitance by its factor. The set-up changed, so the whole flow ran again, from synthesis, in the trial folder ``build/flow-rc``.

.. list-table::
   :header-rows: 1

   * - Stage
     - flow_run8 setup, slow (ns)
     - flow_run9 setup, slow (ns)
     - flow_run8 hold, fast (ns)
     - flow_run9 hold, fast (ns)
   * - after the tree and repair (placement wires)
     - -0.274 (TNS -19.37)
     - -0.380 (TNS -16.58)
     - -0.565 (TNS -225.3)
     - -0.752 (TNS -451.5)
   * - routed, extracted
     - -0.819 (TNS -1,125)
     - -0.500 (TNS -125.2)
     - -0.581 (TNS -154.0)
     - -0.761 (TNS -454.6)

Global routing left 1,132 tracks over the adjusted capacity on 853 gcell edges and none over the real capacity, and detailed routing finished with no violation. The routed figures come from one session per corner with the kit's extraction rules, read through a parasitics file. Setup after routing now lies 0.12 ns from the figure after the tree, against 0.55 ns before, and its total fell ninefold. Hold repair behind the tree took 9,805 cells and the shadow padding 6,008, against 18,075 and 3,674, and hold at the fast corner is worse before the ECO. Hold at the slow corner is met in both runs.

In the ECO, setup repair again made no move, and hold repair added 11,604 cells (4.9% of the cell area). Detailed routing of the changed nets then met shorts and spacing violations on Metal2 to Metal5 (317, 160, 115, 80 and 140 at successive reports) and was stopped after eleven minutes, as it did not converge. The run's ECO result, its sign-off and its hand-off views were not reached, and build/flow still holds flow_run8. The ECO's hold padding now has to go where the rows are full, at 78% of the core before it: the next step is to pad hold before routing, with the scaled table, rather than in the ECO.
