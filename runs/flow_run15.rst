flow_run15: the design of record and its whole sign-off run
===========================================================

Commit 8886eaf, built in ``build/flow`` with ``make eco`` on 8 threads. The tree stage pads hold as flow_run12 did, and the ECO pads the rest beside each pin with room asked at the driver, with no general hold or setup repair. The routed design before the ECO is flow_run12's to the picosecond.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Hold, slow (ns)
   * - placement (ideal clocks, estimates from the extraction rules)
     - +0.092
     - -0.640 (ideal clocks, before any hold padding)
     -
   * - routed, extracted
     - -0.552 (TNS -159.0)
     - -0.172 (TNS -5.43)
     - +0.208
   * - after the ECO, extracted
     - -0.658 (TNS -279.1)
     - -0.143 (TNS -2.19)
     - +0.193

The ECO put 544 delay cells in front of shadow copies and 422 on short branches, and routed 58,786 nets again with no violation. Global routing left 567 tracks over the adjusted capacity on 377 gcell edges and none over the real capacity. The final design holds 2,809,357 um2 of standard cells and the twelve macros, 84% of the core.

Own checks (``make flow-gate check-floorplan check-clock-insertion equivalence four-state scan-shift rc-correlation stage-slack`` on this build):

- flow gate: no unconstrained endpoint, no unmatched constraint, 12 legal macros, 0 of 458,110 supply pins unconnected, 0 of 164,451 signal nets without wire, 0 router violations; setup and hold miss as above and are listed in signoff/pending.
- floorplan and scan: utilization at placement 71.4% of the core, 71.8% and 70.8% of the cores' halves, against 70%; 9 and 16 cells outside their halves; every one of 16,966 scan flops and clock gates reached from ``scan_en``. Listed.
- clock insertion: mean insertion of ``clk_shadow`` minus ``clk_core`` +0.050 ns at the slow and +0.041 ns at the fast corner (12,849 and 3,541 registers), within 0.1 ns.
- equivalence of the ECO's netlist with the RTL: exit 0.
- four-state simulation from reset and the shift simulation through all 16 chains: pass.
- RC correlation of the layer table: capacitance 1.203, 1.265, 1.280 and 1.098 times the table on Metal2 to Metal5, resistance within 2%. Listed; the stages no longer estimate from the table.
- stage slack, with the flow's own estimates: six of seven predictions within their margins; global-route hold at the fast corner 0.038 ns optimistic against 0.03. Listed.

Whole sign-off
--------------

``signoff run signoff/monywa_cluster.toml -j 6 --out build/signoff.full`` on this build took 2 h 21 min 32 s of wall clock, with a largest single process of 12.2 GB resident (``/usr/bin/time -v``). Other work ran beside it for part of that time. Its report, shortened:

::

    PASS  lock, design, size, structure, antenna, bench, equiv, grid, crossings, lvs, coverage, drc,
          placement, macros, power, parasitics, corners, routing, gatesim, exceptions, constrained,
          clocks, sdc, ir, rtl, goals
    FAIL  electrical   13 of 19 items passed
            fail slew/func/slow_1p08V_125C: 11 pins over; worst scan_enable_3_0_buffer/A 1.815 ns (at most 1),
                 scan_enable_3_1_buffer/A 1.611 ns (at most 1)
            (the same at the typical and fast corners with 4 and 2 pins, and in the shift mode)
    FAIL  slack        33 of 36 items passed
            fail setup/func/slow_1p08V_125C: -0.79238 ns, divide_unit.state_register main_high[68] to
                 shadow_high[66] of core 0; 2723 of 34782 endpoints miss, by 575.5 ns in all
            fail hold/func/fast_1p32V_m40C: -0.21 ns, rollback.freeze_register.copy0 to the shadow clock gate
                 of execute_stage.memory_register of core 1; 65 of 34782 endpoints miss, by 4.672 ns in all
            fail hold/shift/fast_1p32V_m40C: -0.20998 ns, the same path
    OPEN  mutants      25 of 30 caught (83.3%, at least 85); control 90%
    ERROR record       runs/signoff.csv has no row for monywa_cluster: run once with --record, and commit it
    N/A   frozen, rebuilt, levels, faults
    figures: synth_cells=105908 die_area_um2=4.6537e+06 cell_area_um2=2.8094e+06 wire_length_um=9.3874e+06
             power_mw=86.857 ir_drop_pct=0.042 setup_slack_ns=-0.79238 hold_slack_ns=-0.21
             lines_percent=98.82 branches_percent=98.32 clock_skew_ns=0.193 port_skew_ns=0.047
    SIGNOFF FAIL monywa_cluster (not signed off): 26 passed; failed: slack, electrical, record; open: mutants

What failed, and what was left unchecked:

- Setup at the slow corner reads 0.13 ns worse than the project's own extraction (-0.792 against -0.658 ns), since the sign-off times the slow corner with 1.12 times the rules' nominal capacitance. Its worst path is the divider's carry chain into a shadow copy, behind the hold padding that the copy's 1.2 ns requirement needs; the freeze loop follows.
- Hold at the fast corner reads -0.21 ns on 65 ends against -0.143 ns on a few ends by the project's extraction, which is nominal at both corners: the sign-off's fast corner takes 0.88 times the capacitance, which speeds the short paths. The worst is the freeze flag into the enable of a shadow bank's clock gate, which shares the main bank's enable and so has no setup room for padding.
- Slew: the ``scan_en`` tree that the stitch builds drives two buffers whose inputs see 1.8 and 1.6 ns at the slow corner; the repair leaves nets under case analysis alone. The other nine pins at the slow corner are not listed by the report and were not read.
- The record check fails because no whole run has yet been made with ``--record``; ``make signoff`` now passes it.
- Not checked by the sign-off: the kit's extra DRC rules (``[decks] extra_rules = false``) and metal density; the SRAMs' insides in LVS and DRC (the kit's black boxes); 7,406 of 52,878 compare points of the RTL-to-netlist check rest on random cycles, not a proof; the scan outputs in the equivalence and RTL checks (compared with ``scan_en`` at 0 only).
- The hand-off views (``make handoff``, 51 s) were written from this build after the sign-off run: GDS, LEF, netlist, Liberty and SPEF at the slow, typical and fast corners, and the SDC of both modes. They were not checked beyond being written.
