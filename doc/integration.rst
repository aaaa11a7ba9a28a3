Integration
===========

``monywa_cluster`` is delivered as a hard block, a rectangle of 1.5:1 with its long side east to west, holding two self-checking RV32IM cores with their caches, the shared unit that connects them to the memory controller, and two pipeline stages of the packet I/O block's 144-bit path. The memory controller sits against the north edge. The packet I/O path enters on the west edge and leaves on the east edge. This document states what the chip must provide and what it may rely on. The packets of the memory link are specified in the Interface document, and the block's structure and timing derivations are in the plan.

The hand-off views, their read-back and the status below are those of release 1.0 (flow_run17, commit 0b56eae), and the status section also gives those of the later design of record, flow_run19. Figures marked flow_run15 come from the earlier design of record at commit 8886eaf, whose pins, outline, grid and pass-through are those of the release; its clock and timing figures are superseded by the release's where both are given.

Outline and layers
------------------

The outline is frozen at 2,641.92 by 1,761.48 um (4.654 mm2). The block's rows and cells lie inside a core that is inset 22.56 um from the east and west edges and 15.12 um from the north and south edges.

Signals use Metal1 to Metal5. The block's power grid uses Metal5 and TopMetal1, and its TopMetal1 stripes run north to south. TopMetal2 is the chip's, and the chip may route over the block on TopMetal2 only.

Pins
----

Every signal pin lies on the outline. The memory link and clock pins sit in the gap between the two cores' instruction cache macros at the middle of the north edge. The interrupt, reset and scan pins sit in the gap between the data cache macros at the middle of the south edge. On both edges the pins stand 0.96 um apart and take Metal2 and Metal4 in turn, starting with Metal2 at the west end, so that neighbours share no track. Each is 0.20 um wide and reaches 0.72 um into the block. The west and east pins are on Metal5, 11.76 um apart, 0.20 um tall and 0.72 um deep.

.. list-table::
   :header-rows: 1

   * - Edge
     - Place (flow_run15)
     - Layer
     - Order
   * - north
     - x = 1,257.12 to 1,384.80 um, centered on the die's center line
     - Metal2, Metal4 in turn
     - from west to east: ``mem_rsp_data[0]`` to ``mem_rsp_data[63]``, ``mem_rsp_valid``, ``mem_rsp_ready``, ``clk_core``, ``clk_shadow``, ``mem_req_ready``, ``mem_req_valid``, ``mem_req_data[0]`` to ``mem_req_data[63]``
   * - south
     - x = 1,302.24 to 1,339.68 um, centered on the die's center line
     - Metal2, Metal4 in turn
     - from west to east: ``scan_in[k]``, ``scan_out[k]`` for k = 0 to 7, ``irq_external[0]``, ``irq_timer[0]``, ``irq_software[0]``, ``rst_core_n``, ``scan_en``, ``irq_external[1]``, ``irq_timer[1]``, ``irq_software[1]``, ``scan_in[k]``, ``scan_out[k]`` for k = 8 to 15
   * - west
     - y = 21.00 to 1,714.44 um, over the height of core 0's tag column
     - Metal5
     - from south to north: ``fabric_in[0]`` to ``fabric_in[71]``, ``clk_fabric`` (y = 867.72 um), ``fabric_in[72]`` to ``fabric_in[143]``
   * - east
     - at the same heights as the west pins
     - Metal5
     - ``fabric_out[i]`` level with ``fabric_in[i]``, and no pin level with ``clk_fabric``

The clock pins are in the middle of the north group, so the trees of ``clk_core`` and ``clk_shadow`` start on the center line between the two mirrored cores. Each ``fabric_out`` bit is level with its ``fabric_in`` bit, so the neighbours' buses line up across the block. The supply pins are the TopMetal1 stripes described under Power.

The LEF view carries antenna data for every signal pin, the gate or diffusion area behind it and the area of the block's own wire on it, for the chip's antenna check.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - At the block's pins
   * - ``clk_core``
     - 125 MHz (8.0 ns)
     - reference of the memory link, interrupts and reset
   * - ``clk_shadow``
     - 125 MHz (8.0 ns)
     - from the same source as ``clk_core``, 1.2 ns behind it, synchronous, duty cycle 50% plus or minus 1%
   * - ``clk_fabric``
     - 100 MHz (10.0 ns)
     - asynchronous to both, used by the pass-through only

The chip must derive ``clk_core`` and ``clk_shadow`` from one source and deliver ``clk_shadow`` 1.2 ns after ``clk_core`` at the block's pins. The block is timed with exactly that lag. A shorter lag comes off the setup slack of every multicycle path from ``clk_core`` into the shadow banks and their check bits, which are captured 9.2 ns after launch and include the block's worst setup ends. A longer lag comes off the hold slack of every path into a shadow copy, check bit or shadow gate enable. The constraints allow 50 ps of hold uncertainty on each clock, which must cover the skew between the two pins as well as the block's own. In the whole sign-off of flow_run57, the design of record, shadow check bits miss setup by 0.125 ns and the worst hold end into a shadow check bit has 0.001 ns to spare at the fast corner, so the lag has no tolerance in either direction yet.

The falling edge of ``clk_shadow`` clocks the error sample registers, 4.0 ns after the rising edge at a 50% duty cycle. The chip must hold the duty cycle at the pins to 50% plus or minus 1%, which places the falling edge between 3.92 and 4.08 ns after the rising edge. The 80 ps come off the slack of one of the two half-cycle paths (shadow copy to error sample, and error sample to the next ``clk_core`` edge). The functional constraints carry it as 80 ps of extra setup uncertainty on every path that the falling edge launches or captures (1% of the period in the shift mode as well).

Inside the block the trees of ``clk_core`` and ``clk_shadow`` share nothing, and their mean insertion delays are matched within 0.1 ns at every corner. In flow_run15 ``clk_shadow`` lies 0.050 ns (slow) and 0.041 ns (fast) behind ``clk_core`` at the registers, measured after the clock tree stage. The phase at the registers is therefore the phase at the pins.

The timing models give each clock's insertion delay from its pin to the registers. The figures below are the models' clock tree paths for a rising edge with a sharp input (flow_run15).

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``clk_core``
     - 2.11 to 2.30
     - 1.32 to 1.44
     - 0.87 to 0.95
   * - ``clk_shadow``
     - 2.18 to 2.35
     - 1.38 to 1.49
     - 0.95 to 1.02
   * - ``clk_fabric``
     - 0.72 to 0.74
     - 0.48 to 0.50
     - 0.34 to 0.36

Port budgets count from the mean clock arrival at the block's registers, so the chip must clock the memory controller's link registers at the block's ``clk_core`` pin time plus this insertion delay, and the neighbours' pass-through registers at the ``clk_fabric`` pin time plus its insertion delay. The hand-off constraints name the register whose arrival stands for that mean. In shift mode every clock runs at 25 MHz, and their relation is free, because every scan chain is in one clock domain on one edge.

Port budgets and port registers
-------------------------------

Every input goes to a plain port register, or to three voted copies, within a few gates of its pin. Every output comes from a register or from the vote of three. The external delays are the specification's, and the minimum external delay is 0.0 ns on every port. Each port is timed with an ``sg13g2_buf_4`` driver and a 10 fF load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay
     - Left inside the block
   * - ``mem_req_ready``, ``mem_rsp_valid``, ``mem_rsp_data``
     - ``clk_core``
     - 3.2 ns input
     - 4.8 ns from pin to port register, setup and uncertainty included
   * - ``mem_req_valid``, ``mem_req_data``, ``mem_rsp_ready``
     - ``clk_core``
     - 3.2 ns output
     - 4.8 ns from the clock at the register to the pin
   * - ``irq_external``, ``irq_timer``, ``irq_software``, ``rst_core_n``
     - ``clk_core``
     - 4.4 ns input
     - 3.6 ns
   * - ``fabric_in``
     - ``clk_fabric``
     - 5.0 ns input
     - 5.0 ns
   * - ``fabric_out``
     - ``clk_fabric``
     - 4.5 ns output
     - 5.5 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - the chain's clock, shift mode only
     - 10.0 ns input and output
     - 30.0 ns

.. list-table::
   :header-rows: 1

   * - Ports
     - Port registers
   * - ``mem_rsp_valid``, ``mem_rsp_data``
     - the response input register of ``u_link_port``: the valid bit, the framing field (bits 63 to 55) and the register field (bits 47 to 40) in three voted copies, the other bits plain
   * - ``mem_req_ready``
     - no register of its own, it drives only the load enables of the request output register and its spare register
   * - ``mem_req_valid``, ``mem_req_data``
     - the request output register of ``u_link_port``: the valid bit and the framing field voted from three copies, the other bits plain
   * - ``mem_rsp_ready``
     - the ready register of ``u_link_port``, three voted copies, high from two edges after reset
   * - ``irq_external``, ``irq_timer``, ``irq_software``
     - one register of three voted copies for each core (``g_interrupt[k].u_interrupt``)
   * - ``rst_core_n``
     - the three ``clk_core`` reset registers of ``u_reset_control``
   * - ``fabric_in``, ``fabric_out``
     - stage 1 and stage 2 of ``u_fabric_pipe``, in the west and east edge strips
   * - ``scan_in``, ``scan_out``
     - the first and last register of each chain

Reset
-----

``rst_core_n`` is active low and synchronous to ``clk_core`` at the pin. A low level at one edge resets both cores, the shared unit and the memory link. The pass-through is never reset. The block samples the pin with three registers and acts on their majority, so a glitch that one register catches resets nothing. ``rst_core_n`` must be high in shift mode.

Memory link rules
-----------------

The memory controller must follow the rules below. The packets, opcodes and ordering are specified in the Interface document, section Memory link.

* The controller's link port is reset by the same ``rst_core_n``, at the same ``clk_core`` edges. Both sides discard every partial packet and every pending response, so the first beat on each channel after reset is a header. After the release edge R the block raises ``mem_rsp_ready`` after edge R+2. A response beat presented earlier waits, with ``mem_rsp_valid`` and the data held, until ``mem_rsp_ready`` is high.
* At reset the controller also discards every read that it has accepted and not yet answered, and clears its outstanding ``CONFIG_READ``. A write that it accepted before the reset may be performed or dropped, but before any request received after the reset.
* The controller keeps at most one ``CONFIG_READ`` outstanding. It sends the next one only after the ``CONFIG_REPLY`` to the last has moved on the request channel. A ``CONFIG_READ`` sent while a reply still waits is discarded, and no reply is sent for it.
* The controller serves the requests of each core in the order received.
* A sender holds ``valid`` and the data unchanged until the beat moves. ``ready`` may depend on ``valid``. Packets never interleave on a channel.
* ``CONFIG_REPLY`` and ``ALARM`` packets can appear on the request channel at any time between core packets, and the controller takes them like any other packet.

``mem_rsp_ready`` is high in every cycle after edge R+2, and it never depends on the request channel. The controller may therefore stop taking requests while it delivers responses without risk of deadlock.

Pass-through
------------

``fabric_out`` equals ``fabric_in`` as sampled at the second rising edge of ``clk_fabric`` before. Both neighbours rely on this latency of exactly two ``clk_fabric`` cycles. It holds through a reset of the block, because the two stages have no reset and no logic path joins them to the core clocks. In shift mode the two stages form scan chain 15, and ``fabric_out`` then carries that chain's contents.

Stage 1 sits in the west edge strip and stage 2 in the east edge strip. The bus crosses the die on Metal5 and Metal3, with repeaters in the logic regions. The ``clk_fabric`` tree runs from its west pin across the macro field to both stages, and balances them to an insertion delay of 0.72 to 0.74 ns at the slow corner (flow_run15). The chip clocks the neighbours' registers against that delay, as under Clocks.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. Its supply pins are its TopMetal1 stripes, each 2.2 um wide and running north to south from y = 14.9 to 1,746.6 um. The 86 ``VDD`` stripes are centered at x = 30.96 + 30.24 x j um and the 86 ``VSS`` stripes at x = 46.08 + 30.24 x j um, for j = 0 to 85. The chip feeds them from TopMetal2 straps that run east to west over the block, with a full via array at every crossing of a strap with a stripe of the same net.

The feed points assumed for IR-drop analysis are those crossings. With the block's lower left corner at the origin and a die height of H um, the straps come in n = max(2, round(H / 200)) pairs at a pitch P = H / n. ``VDD`` straps are centered at y = (k + 1/4) x P and ``VSS`` straps at y = (k + 3/4) x P, for k = 0 to n-1. At the frozen height of 1,761.48 um this gives 9 pairs at a pitch of 195.72 um, ``VDD`` straps at y = 48.93 + 195.72 x k and ``VSS`` straps at y = 146.79 + 195.72 x k, and 774 feed points on each rail.

The static IR-drop limit is 3% per rail, and the chip's drop and the block's drop add. The block takes 1.0% (12 mV at 1.2 V) from the feed points to any cell or macro supply pin, and the chip takes 2.0% (24 mV) from its supply pads to the feed points. The block's IR-drop analysis uses the feed points above as its only sources. In flow_run15 it gives 0.042% on the worst rail, for 86.9 mW of power on the testbench's workload.

Keep-outs and routing blockages
-------------------------------

The LEF view obstructs the whole outline on Metal1 to Metal5 and on TopMetal1, and it has no shape on TopMetal2. The chip's signal wires reach each pin from outside the outline on the pin's own layer. The chip may cross the block on TopMetal2, and may place TopVia2 only where its straps cross the block's supply stripes of the same net. Nothing of the chip may be placed inside the outline, and no keep-out is needed outside it.

Scan
----

``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]`` are used in shift mode only. With ``scan_en`` high, ``rst_core_n`` high and every clock at 25 MHz, chain k shifts from ``scan_in[k]`` to ``scan_out[k]`` at each active edge of its clock. ``scan_en`` must be low in functional mode.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock and edge
     - Length (flow_run15)
   * - 0 to 9
     - ``clk_core``, rising
     - 1,168 each
   * - 10
     - ``clk_core``, rising
     - 1,169
   * - 11, 12
     - ``clk_shadow``, rising
     - 1,180 each
   * - 13
     - ``clk_shadow``, rising
     - 1,181
   * - 14
     - ``clk_shadow``, falling
     - 6
   * - 15
     - ``clk_fabric``, rising
     - 288

Status of the design
--------------------

The design of record after release 1.0 is flow_run57: synthesis with the specification's setup budget for the shadow check bits, the layer RC table measured again, each core's placement region 85 um into the strip between the halves, a tree stage whose setup repair aims 0.2 ns beyond zero, and an ECO of three passes, the last on the sign-off's own parasitics (commit 3b779b3). It has the same pins, outline, grid, pass-through and clock constraints as the release; inside, the cache macros' writes are stopped through their bit mask instead of WEN. It is not signed off: its whole sign-off run (``make signoff`` at commit 3b779b3) gave SIGNOFF FAIL only on two rows of the pending list that still named the earlier design's hold misses, and with those rows removed the slack check reads OPEN (``signoff run --only slack`` at commit 71b70fd). The design misses setup at the slow corner by 0.125 ns (145 of 38,488 endpoints, the worst at the shadow check bits of core 0's divider state register), meets hold at every corner in both modes, and passes every other check, among them the mutant check, every slew, capacitance and fanout item, recovery and removal, DRC, LVS, antennas, the grid and IR drop (0.083% at 107.1 mW). Its hand-off views were written and read back in that run: 463 signal pins and the supplies in the LEF, every corner's Liberty, and in STA the netlist with its parasitics and constraints at -0.225 ns setup (TNS -9.66 ns) at the slow corner and +0.009 ns hold at the fast corner in the functional mode, beside the flow's -0.226 ns (TNS -9.79 ns) and +0.009 ns. The table of views below gives release 1.0's figures.

Release 1.0 is not signed off. Its whole sign-off run (flow_run17) misses setup at the slow corner by 1.056 ns (3,979 of 37,953 endpoints) and hold at the fast corner by 0.548 ns (88 endpoints) and at the typical corner by 0.120 ns (3 endpoints), in both modes. Every slew, capacitance and fanout item passes, and so do DRC, LVS, antennas, the grid, IR drop (0.050% at 97.1 mW), crossings and equivalence of the netlists. The hold misses lie on paths from ``clk_core`` into shadow bank clock-gate enables, so the block leaves no room for a lag error between the two core clocks yet.

Hand-off views
--------------

``make handoff`` writes every view from the routed database after the ECO into ``build/handoff``, with an index that records the commit of the checkout that wrote them and a checksum of each file. Each corner's parasitics and timing model are written in a session of their own, with one corner loaded. The timing models are made from the functional constraints without their driving cells, which would otherwise be counted into every arc. Each view is then read back once in a fresh session of an open tool, as the chip would read it, and a failed read or a missing cell, pin, layer or net fails the target. Each read-back is first seen to fail on a copy of its view with one fault. These reads are not a second sign-off.

.. list-table::
   :header-rows: 1

   * - View
     - Made from
     - Read back
     - Result (flow_run17)
   * - routed database (``monywa_cluster.odb``)
     - flow_run17 after its ECO, copied as the flow wrote it, in the place and route tool's own format
     - through its DEF
     -
   * - DEF
     - the same layout, as the flow wrote it
     - in OpenROAD, with the set-up's technology LEF and the cell and SRAM LEF views, against the netlist and the outline
     - 171,431 instances and 41,190 fill cells, every instance of the netlist present, no message
   * - GDS
     - the flow's merge of the layout with the kit's cell and SRAM layouts, the file that the sign-off reads
     - in KLayout, for one top cell of the frozen size, a layout for every cell of the netlist, only the kit's layers, and a label over a pin shape for every port
     - 338 cells, 60 of them used by the netlist, 36 layers, 465 labels
   * - LEF
     - the database, abstract with each occupied layer obstructed over the outline
     - in OpenROAD with the kit's technology LEF, against the pin sides, layers and order above, the obstructions and the supply pins
     - 463 signal pins and ``VDD``, ``VSS``, as stated
   * - Verilog netlist
     - the database, without fill cells, scan chains stitched
     - linked in OpenSTA with the set-up's cell and SRAM Liberty views
     - no message
   * - Liberty, slow, typical and fast
     - the database with its parasitics and the functional constraints, one corner a session
     - in OpenSTA, for every port as a pin with its direction, each clock with its insertion delay, setup and hold on every input and a delay from a clock on every output
     - 463 pins, 3 clocks, 233 inputs checked (``scan_en`` is held low in the functional model), 226 outputs, at each corner
   * - SPEF, slow, typical and fast
     - the database, extracted with the kit's nominal rules, every capacitance scaled by 1.12 at the slow corner and by 0.88 at the fast corner as the sign-off's corners are
     - with the netlist in OpenSTA, for a net without parasitics
     - every net annotated but 87 outputs that drive nothing
   * - SDC, functional and shift
     - the committed constraints of each mode, with the register nearest each clock's mean arrival named in place of the sign-off's helper that finds it
     - with the netlist and parasitics in OpenSTA, at the slow and fast corners
     - no message, worst slacks below

The timing read-back prints its worst slack beside the flow's own figure, which the flow's timing script gives on the database with the same parasitics and constraints. The two agree within 1 ps on every worst path between registers. In shift mode the worst setup path ends at ``scan_out[14]``, and there the two timers take the reference register's clock arrival with opposite derates. The target fails where the two differ by more than 0.25 ns.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS, read back (ns)
     - Setup WNS, flow (ns)
     - Hold WNS, read back (ns)
     - Hold WNS, flow (ns)
   * - functional, slow
     - -1.120
     - -1.121
     - +0.130
     - +0.130
   * - functional, fast
     - +1.166
     - +1.166
     - -0.543
     - -0.543
   * - shift, slow
     - +6.912
     - +6.776
     - +0.130
     - +0.130
   * - shift, fast
     - +7.778
     - +7.717
     - -0.543
     - -0.543

The sign-off extracts the layout again with its own extractor and scales that extraction in the same way. On release 1.0 it reads -1.056 ns of setup at the slow corner and -0.548 ns of hold at the fast corner, so the hand-off views are 0.06 ns more pessimistic on setup at the slow corner and agree on hold within 5 ps.

Technology set-up
-----------------

The flow's technology set-up is generated from the installed kit at every build, and it only restricts the kit. ``make handoff`` copies it into ``build/handoff/technology`` with its generator, the stage margins and the correlation record, and an index of its own.

.. list-table::
   :header-rows: 1

   * - Item
     - In ``build`` after a build
     - In the hand-off
   * - cells never placed, with the reason above each group
     - ``flow/platform/cells/dont_use.txt``
     - ``technology/cells/dont_use.txt``
   * - scan flops, barred in synthesis and put in by the scan swap
     - ``flow/platform/cells/scan_only.txt``
     - ``technology/cells/scan_only.txt``
   * - delay cells, for hold repair only
     - ``flow/platform/cells/hold_only.txt``
     - ``technology/cells/hold_only.txt``
   * - cells allowed on clock nets
     - ``flow/platform/cells/clock.txt``
     - ``technology/cells/clock.txt``
   * - tie and fill cells
     - not generated, named in the synthesis script and the flow's settings
     - named in the index
   * - layer RC table
     - ``flow/platform/setRC.tcl``
     - ``technology/setRC.tcl``
   * - routing tracks and technology LEF
     - ``flow/platform/make_tracks.tcl``, ``flow/platform/lef/sg13g2_tech.lef``
     - ``technology/make_tracks.tcl``, ``technology/sg13g2_tech.lef``
   * - stage margins
     - not in ``build``, set in the flow's correlation rules and derived in Stage margins and RC correlation, section Stage margins
     - ``technology/stage_margins.txt``
   * - correlation record
     - ``corr/rc_correlation.log`` and ``corr/stage_*.rpt``
     - ``technology/rc_correlation.txt``, ``technology/stage_slack.txt``

The DEF names the via rules of the set-up's technology LEF, which the kit's own technology LEF names otherwise, so the DEF must be read with the set-up's file.

Not checked
-----------

* The SRAMs' insides in DRC and LVS, since the kit gives them as black boxes.
* The kit's extra DRC rules, left out for a block of this size, and metal density.
* 7,406 of 52,878 compare points of the RTL-to-netlist check in flow_run15's sign-off, which rest on random cycles rather than a proof, and the scan outputs, compared with ``scan_en`` low only.
* The cause of the 0.15 ns of setup slack at the slow corner between the hand-off parasitics and the sign-off's own extraction.
* Any lag error between ``clk_core`` and ``clk_shadow`` beyond the 50 ps of hold uncertainty, which the constraints do not carry.
* The chip's own shapes next to the block's outline in DRC.
* The shift-mode timing model, which is not written. The models are of the functional mode.
