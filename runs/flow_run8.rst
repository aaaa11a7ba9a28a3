flow_run8: shadow copies padded on their own branch, and the ECO
================================================================

flow_run7 left 1,990 shadow copies short of hold after the tree. A shadow copy shares its main copy's D net, so delay on the shared net costs the main copy's setup, and hold repair stopped where that setup ran out. The shadow copy's own setup check falls 9.2 ns after launch, so a delay cell between the shared net and the shadow copy's D pin alone costs the main copy nothing. ``flow/shadow_hold.tcl`` puts one such cell in front of every shadow copy (and every other register, clock gate or macro data pin) that still misses the hold margin, round after round, for as long as that pin's own setup slack at the slow corner has room for the cell. It runs after hold repair behind the tree, and once more in the ECO::

    shadow hold: round 1, 1583 delay cells, 724 shadow copies without setup room
    shadow hold: round 2, 1365 delay cells, 772 shadow copies without setup room
    shadow hold: round 3, 681 delay cells, 1208 shadow copies without setup room
    shadow hold: round 4, 45 delay cells, 1657 shadow copies without setup room
    shadow hold: round 5, 0 delay cells, 1658 shadow copies without setup room
    shadow hold: 3674 delay cells in front of shadow copies

A first pass that padded only the shadow copies' D pins added 3,092 cells and left the slow corner's hold at -0.538 ns, on the data inputs of the SRAMs and on the shadow banks' clock gates, so the script now takes every register, clock gate and macro data pin. The figures below are those of the final script.

The ECO stage (``make eco``, ``flow/eco.tcl``) then ran on the routed design. It found no slew, capacitance or fanout miss, repaired setup and hold on the extracted design, padded once more where setup had room, routed the 7,594 changed nets again with no violation, found no net left over the antenna rules, and refilled. It took 1 min 35 s and 2.8 GB.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
     - Delay cells
   * - flow_run7, tree (placement wires)
     - -0.183 (TNS -14.15)
     - -0.539 (TNS -12.82)
     - -0.729 (TNS -708.4)
     -
   * - flow_run8, tree (placement wires)
     - -0.274 (TNS -19.37)
     - +0.112
     - -0.565 (TNS -225.3)
     -
   * - flow_run8, routed, extracted
     - -0.819 (TNS -1,125)
     - +0.217
     - -0.581 (TNS -154.0)
     - 20,595
   * - flow_run8, after the ECO, extracted
     - -0.909 (TNS -1,374)
     - +0.254
     - -0.020 (TNS -0.02)
     - 25,943

These figures come from one session per corner with the kit's extraction rules, read through a parasitics file (``make route-timing``, ``make eco-timing``). An earlier version of the ECO, and of these reports, extracted the wires without reading them back, so that the timer saw no wires at all: its repair aimed at figures without wires, and in its session hold read as met where a fresh session did not. That version's result is the one that the sign-off run below judged. The ECO and the reports now write the extracted parasitics and read them back.

The ECO mends hold at both corners but for 0.02 ns at the fast corner. It does not mend setup: the repair made no move on the 4,074 ends that miss, and the hold cells then cost another 0.09 ns. Setup misses by up to 0.91 ns at the slow corner, in the fetch stage's register, the divider's state and the check macro's enable, and in the shadow copies whose padding took the slack that the estimated wires showed::

    g_core[0].u_core.fetch_stage.fetch_register.upper_bits.main_high[28]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    9.21   10.03   -0.82 (VIOLATED)
    g_core[0].u_core.execute_stage.divide_unit.state_register.upper_bits.main_high[86]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    9.26   10.06   -0.80 (VIOLATED)
    g_core[1].u_core.instruction_cache.check_macro.macro/A_MEN (RM_IHPSG13_1P_512x16_c2_bm_bist)    8.92    9.64   -0.72 (VIOLATED)
    g_core[1].u_core.decode_stage.execute_register.upper_bits.shadow_high[1]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)   10.32   11.10   -0.78 (VIOLATED)

The cause is the layer RC table: it gives 8 to 26% less capacitance than extraction on Metal2 to Metal5, so every repair before routing, and the shadow padding's test for setup room, saw faster wires than the routed design has. The next run takes a table scaled to extraction into placement and the tree's repair. This setup miss is listed as open, as is the 0.02 ns of hold.

The sign-off command's timing groups (``signoff run signoff/monywa_cluster.toml --only slack,electrical,clocks``, 31 minutes) judged the first ECO's design, the one repaired without wires::

    FAIL  electrical   16 of 19 items passed, 1869 s
            fail slew/func/slow_1p08V_125C: 9 pins over; worst g_core[0].u_core._070619_/B1 1.042 ns (at most 1), g_core[0].u_core._069051_/A1 1.041 ns (at most 1)
            fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_in[0], scan_in[10], scan_in[11], scan_in[12], scan_in[13] and 11 more
    FAIL  slack        33 of 36 items passed, 1870 s
            fail setup/func/slow_1p08V_125C: -1.4654 ns (at least 0), ...; 4760 of 34766 endpoints miss, by 2412 ns in all
            fail hold/func/fast_1p32V_m40C: -0.10051 ns (at least 0), ...; 55 of 34766 endpoints miss, by 1.959 ns in all

Its setup reads 0.56 ns worse than the session figures of the final ECO, and its hold 0.08 ns worse, partly because that design was repaired without wires and partly because sign-off extracts the slow corner with the maximum RC. The scan inputs reach their chains' first registers with no buffer, which the stitch must add, and an inverter of drive 1 passes the clock to each error sample register, which the clock cell list does not allow. ``flow/cts.tcl`` now gives those six inverters drive 4 (tried on flow_run8's tree, not yet in a run).

The history-to-shadow hold exception still matches after the scan swap and the constraints read after the tree: on the final design it covers 4,450 history and 3,612 shadow copies, and a history copy to its shadow copy has a setup path and no hold path.
