Integration
===========

``monywa_cluster`` is delivered as a hard block, a rectangle of 1.5:1 with its long side east to west, holding two self-checking RV32IM cores with their caches, the shared unit that connects them to the memory controller, and two pipeline stages of the packet I/O block's 144-bit path. The memory controller sits against the north edge. The packet I/O path enters on the west edge and leaves on the east edge. This document states what the chip must provide and what it may rely on. What is seen at the ports is specified in the Interface document, and the block's structure and timing derivations are in the plan.

Outline and layers
------------------

The outline is fixed at RTL freeze, from the first full synthesis at 62% utilization. The starting estimate is about 2,510 by 1,675 um, and the cell area derived in the plan points to about 2,730 by 1,820 um. The LEF view gives the frozen size.

Signals use Metal1 to Metal5. The block's power grid uses Metal5 and TopMetal1, and its TopMetal1 stripes run north to south. TopMetal2 is the chip's, and the chip may route over the block on TopMetal2 only.

Pins
----

The memory link and clock pins sit in the gap between the two cores' instruction cache macros at the middle of the north edge. The interrupt, reset and scan pins sit in the gap between the data cache macros at the middle of the south edge. North and south pins are on a vertical routing layer, and west and east pins are on Metal5. The LEF view gives each pin's layer and position.

.. list-table::
   :header-rows: 1

   * - Edge
     - Place
     - Order
   * - north
     - centered on the die's center line
     - from west to east: ``mem_rsp_data[0]`` to ``mem_rsp_data[63]``, ``mem_rsp_valid``, ``mem_rsp_ready``, ``clk_core``, ``clk_shadow``, ``mem_req_ready``, ``mem_req_valid``, ``mem_req_data[0]`` to ``mem_req_data[63]``
   * - south
     - centered on the die's center line
     - from west to east: ``scan_in[k]``, ``scan_out[k]`` for k = 0 to 7, ``irq_external[0]``, ``irq_timer[0]``, ``irq_software[0]``, ``rst_core_n``, ``scan_en``, ``irq_external[1]``, ``irq_timer[1]``, ``irq_software[1]``, ``scan_in[k]``, ``scan_out[k]`` for k = 8 to 15
   * - west
     - evenly over the height of core 0's tag column
     - from south to north: ``fabric_in[0]`` to ``fabric_in[71]``, ``clk_fabric``, ``fabric_in[72]`` to ``fabric_in[143]``
   * - east
     - at the same heights as the west pins
     - ``fabric_out[i]`` level with ``fabric_in[i]``, and no pin level with ``clk_fabric``

The clock pins are in the middle of the north group, so the trees of ``clk_core`` and ``clk_shadow`` start on the center line between the two mirrored cores. Each ``fabric_out`` bit is level with its ``fabric_in`` bit, so the neighbours' buses line up across the block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Relation
   * - ``clk_core``
     - 125 MHz (8.0 ns)
     - reference of the memory link, interrupts and reset
   * - ``clk_shadow``
     - 125 MHz (8.0 ns), 50% duty cycle
     - from the same source as ``clk_core``, 1.2 ns behind it at the block's pins, synchronous
   * - ``clk_fabric``
     - 100 MHz (10.0 ns)
     - asynchronous to both, used by the pass-through only

The block is timed with ``clk_shadow`` exactly 1.2 ns behind ``clk_core`` at its pins. A longer lag comes off the hold slack of every path into a shadow copy, and a shorter one off the setup slack of the single-cycle path from each ``clk_core`` reset register to its ``clk_shadow`` copy. The chip must therefore derive both clocks from one source and match their delays up to the block's pins. The falling edge of ``clk_shadow`` times the block's error sample, so its duty cycle must be 50%. Until the routed block's slacks are known, the chip should hold the lag within 50 ps of 1.2 ns and the falling edge within 0.1 ns of 4.0 ns after the rising edge. Both figures are provisional.

Port budgets count from the mean clock arrival at the block's port registers. The Liberty views give the block's clock insertion delays, and the chip balances the memory controller's ``clk_core`` and the neighbours' ``clk_fabric`` registers against them. In shift mode every clock runs at 25 MHz, and their relation is free, because every scan chain is in one clock domain on one edge.

Port budgets
------------

Every input goes to a plain register within a few gates of its pin, and every output comes straight from a register. The external delays are the specification's, and the minimum external delay is 0.0 ns on every port. Each port is timed with an ``sg13g2_buf_4`` driver and a 10 fF load.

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

Pass-through latency
--------------------

``fabric_out`` equals ``fabric_in`` as sampled at the second rising edge of ``clk_fabric`` before. Both neighbours rely on this latency of exactly two ``clk_fabric`` cycles. It holds through a reset of the block, because the two stages have no reset and no logic path joins them to the core clocks. In shift mode the two stages form a scan chain, and ``fabric_out`` then carries that chain's contents.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. Its TopMetal1 stripes are its supply pins. The chip feeds them from TopMetal2 straps that run east to west over the block, with a full via array at every crossing of a strap with a stripe of the same net.

The feed points assumed for IR-drop analysis are those crossings. With the block's lower left corner at the origin and a die height of H um, the straps come in n = max(2, round(H / 200)) pairs at a pitch P = H / n.

* ``VDD`` straps are centered at y = (k + 1/4) x P for k = 0 to n-1.
* ``VSS`` straps are centered at y = (k + 3/4) x P for k = 0 to n-1.
* A ``VDD`` feed point lies at every crossing of a ``VDD`` strap with a ``VDD`` TopMetal1 stripe, at the stripe's center x as the LEF view gives it. ``VSS`` feed points are placed in the same way.

At the starting outline (H = 1,675 um) this gives 8 pairs at a pitch of 209.4 um, with ``VDD`` straps at y = 52.3 + 209.4 x k and ``VSS`` straps at y = 157.0 + 209.4 x k.

The static IR-drop limit is 3% per rail, and the chip's drop and the block's drop add. The block takes 1.0% (12 mV at 1.2 V) from the feed points to any cell or macro supply pin, and the chip takes 2.0% (24 mV) from its supply pads to the feed points. The block's current enters at a feed point about every 200 um from south to north and at every TopMetal1 stripe from west to east, so its own drop is expected to be the smaller one. The chip's share carries the whole die's current through its pads and straps. The block's IR-drop analysis uses the feed points above as its only sources.

Hand-off views
--------------

The Makefile builds every view from the routed database.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Corners or modes
   * - GDS
     - the routed block, merged with the SRAM macros' layouts
     -
   * - LEF
     - outline, pins with their layers, obstructions on Metal1 to Metal5 and TopMetal1, TopMetal1 supply stripes as pins
     -
   * - Liberty
     - port timing and clock insertion delays, each corner written in a session of its own
     - slow (1.08 V, 125 C), typical (1.20 V, 25 C), fast (1.32 V, -40 C)
   * - Verilog netlist
     - the final netlist with the scan chains stitched
     -
   * - SPEF
     - extracted parasitics
     - slow with maximum RC, typical, fast with minimum RC
   * - SDC
     - clocks, port budgets and exceptions, each with its reason
     - functional and shift

The LEF view carries no antenna data for the block's pins, so the chip places an antenna diode next to each block input and next to each gate that a block output drives.

Scan
----

``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]`` are used in shift mode only. With ``scan_en`` high, ``rst_core_n`` high and every clock at 25 MHz, chain k shifts from ``scan_in[k]`` to ``scan_out[k]`` at each active edge of its clock. ``scan_en`` must be low in functional mode. The clock and edge of each chain and the chains' lengths are listed in the plan, section Test, and each chain's ports are timed against its own clock.
