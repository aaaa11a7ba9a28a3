flow_run11: estimates from the extraction rules
===============================================

Trial folder ``build/trialA``, on flow_run10's commit with two changes: chain 14's port budget counted from the falling edge of ``clk_shadow``, and every stage of the place and route tool estimating wires from the kit's extraction rules rather than the one-number-per-layer table (``tools/layer_parasitics.tcl``, the flow's ``LAYER_PARASITICS_FILE``).

On flow_run10's placement the same session read -0.81 ns with the table and -1.53 ns with the rules: the table had hidden most of the wire capacitance that routing later brings. With the rules, timing-driven placement and the repairs saw it from the start.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ns)
     - Setup, fast (ns)
     - Hold, fast (ns)
   * - routed, extracted
     - -0.503 (TNS -138.9)
     - +1.232
     - -0.437 (TNS -153.8)
   * - after the ECO, extracted
     - -0.696 (TNS -321.0)
     - +1.232
     - -0.407 (TNS -1.56)

Routed setup is half that of flow_run10, and its total a seventh. The fast corner meets setup now that chain 14 is budgeted on its own edge. Global routing left 493 tracks over the adjusted capacity on 367 gcell edges, none over the real capacity, and detailed routing ended clean. The tree's hold repair again stopped at its buffer limit, and the ECO's hold repair then cost 0.19 ns of setup.

The sign-off command's timing groups (``signoff run --only slack,electrical,clocks`` on a copy of the configuration that names this folder's files) read the ECO's design at -1.004 ns of setup at the slow corner and -0.432 ns of hold at the fast corner (from its path reports). Its setup is 0.31 ns worse than the project's own extraction of the same design, since sign-off extracts the slow corner with the maximum RC; its hold agrees within 0.03 ns. Its slew report lists a hold buffer's input at 1.57 ns against the limit of 1.0.
