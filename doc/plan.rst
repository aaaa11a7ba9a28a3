Monywa-CPU cluster
==================

Monywa-CPU is the processor subsystem of a radiation-tolerant satellite controller, built on IHP SG13G2. The block ``monywa_cluster`` contains two RV32IM cores, each with a 4 KB instruction cache and a 4 KB write-through data cache, a shared unit that connects both cores to the memory controller over one 64-bit link, and the 144-bit pass-through path of the packet I/O block. The cores run at 125 MHz on ``clk_core`` (8.0 ns). Every register between pipeline stages, and every other piece of core state that the pipeline reads, is compared with a shadow copy taken 1.2 ns later on ``clk_shadow``. A mismatch freezes the core for one cycle, restores every stage from a one-deep history under SEC-DED and executes the lost cycle again. A detected error costs at most three cycles.

The detection and replay scheme follows "Organic Computing at the System on Chip Level" (Bouajila et al.), sections III and IV. What is seen at the ports is specified in the Interface document. Pin sides, port budgets and the rules that the chip must follow are in the Integration notes. The faults found in this plan, with their fixes, are listed in the Design review.

The block is implemented flat as one level with one sign-off configuration and one clock tree build, which is the simplest way to hold the 1.2 ns shadow phase at every register. The sizing parameter ``NUM_CORES`` is 2, and its accepted range is 1 to 3. The floorplan below holds for 2 only, and any other value needs a new floorplan and another review.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
     - Estimate (cells)
   * - ``monywa_cluster``
     - top level: cores, shared unit, pass-through, port and reset registers
     -
   * - ``core`` (2 instances)
     - one core with its two caches and its ``core_link``
     - 45,000 to 55,000 each
   * - ``core_fetch``, ``core_decode``, ``core_execute``, ``core_memory``, ``core_writeback``
     - the five pipeline stages
     -
   * - ``regfile``
     - 31 registers of 32 data and 7 check bits, two read ports, one write port
     - 4,500
   * - ``multiplier``
     - two stages, partial products to carry-save in X, final add in M
     - 5,000
   * - ``divider``
     - iterative, 34 cycles a division
     - 1,000
   * - ``core_csr``
     - machine-mode CSRs, traps and interrupts
     - 1,500
   * - ``icache``, ``dcache``
     - tag check, way select, refill, SEC-DED and parity, the store pending register (data cache)
     - 2,500 each
   * - ``stage_register``
     - one protected field: main, shadow with SEC-DED check bits, comparator, history, delayed history enable, restore input
     - about 13 a bit
   * - ``rollback_control``
     - error OR, error sample, freeze, restore and resume sequencing, triplicated
     - 150
   * - ``core_link``
     - request and response buffers between a core and the shared unit
     - 1,500
   * - ``cluster_link``
     - arbiter, packet framing, configuration decoder and registers, error counters, alarms, injection
     - 3,000
   * - ``link_port``
     - port registers of the memory link and the two-entry request output stage
     -
   * - ``reset_control``
     - the triplicated reset registers of ``clk_core`` and ``clk_shadow`` and their votes
     -
   * - ``fabric_pipe``
     - two 144-bit stages on ``clk_fabric``
     - 300
   * - ``tmr_register``
     - three copies, majority vote, voted feedback, one injection point a copy
     -
   * - ``secded_encode``, ``secded_decode``
     - Hsiao code, 7 check bits for 32 data bits
     -
   * - ``sram_512x64``, ``sram_512x16``, ``sram_64x64``, ``clock_gate``
     - wrappers of ``RM_IHPSG13_1P_512x64_c2_bm_bist``, ``RM_IHPSG13_1P_512x16_c2_bm_bist``, ``RM_IHPSG13_1P_64x64_c2_bm_bist`` and ``sg13g2_slgcp_1``
     -

The estimates are replaced by the first full synthesis, whose count per unit is kept in the run records. The derivation of the sizes is under Derived sizes below.

Pipeline
--------

Each core is a five-stage pipeline followed by a write-back register.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Registered at its end
   * - F
     - the instruction cache's data, check and tag SRAMs read the fetch address that they latched at the start of F
     - both ways' raw words and check bits, the raw tag entry, PC
   * - D
     - tag compare, way select, decode, register read, SEC-DED syndromes of the instruction and the operands, hazards
     - operands, immediate, control
   * - X
     - bypass, ALU, shifter, branch resolution and redirect, multiplier partial products to carry-save, divider step, load and store address
     - result, carry-save pair, store data
   * - M
     - the data cache's data, check and tag SRAMs read, multiplier final add
     - both ways' raw words and check bits, the raw tag entry, the store pending register's word and address match as they stood at the read, result
   * - W
     - tag compare, way select, merge of pending store data, load SEC-DED syndrome, alignment and sign extension
     - write-back register

The register file is written from the write-back register at the edge that ends the cycle after W. The outputs of X, M and W and the write-back register bypass into X, and a register-file write is seen by a read in D in the same cycle. A taken branch or jump costs two cycles because branches resolve in X. A load or a multiply followed by a use of its result costs one cycle, and a division 34. A non-zero SEC-DED syndrome in an operand or a cache word stalls its stage for one correction cycle, and the corrected word is written back. Peak throughput is one instruction per cycle per core for independent instructions that hit.

Every SRAM output goes into a register with only the restore input in between, because the 512x64 macro's clock-to-output leaves about 0.35 ns of the cycle (see Timing budgets). The next fetch address and the data cache's read address are computed in the cycle before the SRAM latches them. F and M register the raw tag entry, and D and W compare it.

The store pending register holds one store between its tag check in W and its write into the data SRAM. A load that reads a word which the pending register holds gets the pending data merged in W, from the word and address match that M registered with the SRAM output. When a refill writes a set that the instruction held in M has already read, M repeats its read before it moves on. The store pending register drains before a refill's first write.

Detection and rollback
----------------------

A mismatch between a register and its shadow is acted on by one decision a cycle, the voted error sample. It stops only what a restore cannot undo: the writes into storage that has no shadow, and the history copies. Everything else runs on and is overwritten by the restore. An earlier form of the scheme stopped every bank of the core from the sample, which had to reach about a thousand clock gate enables before the next core edge, and placed and routed timing missed that loop by about 1 ns at the slow corner (run record of flow_run12).

Protected state
~~~~~~~~~~~~~~~

Every register between stages is a ``stage_register``, and so is every other piece of core state that the pipeline reads: PC, the CSRs other than ``mcycle``, divider state, cache controller state and the store pending register, the core's own pointers into ``core_link`` and its reservation count, the interrupt registers, the SRAM request and last-read registers, the write-back register, and a CSR write of ``mcycle`` on its way to the counter. A ``stage_register`` has three copies.

.. list-table::
   :header-rows: 1

   * - Copy
     - Clock
     - D input
     - Function
   * - main
     - ``clk_core``, gated per stage bank
     - stage logic, or the corrected history while the freeze flag is set
     - drives the logic
   * - shadow
     - ``clk_shadow``, gated per bank with the main bank's enable latched 1.2 ns later
     - the main copy's D input, and the check bits that the field's encoder computes from it
     - compared with the main copy, the source of the history
   * - history
     - ``clk_shadow``, its gate opens one shadow edge after the shadow bank's
     - the shadow copy's output and the shadow bank's check bits
     - the main copy's value after the previous core edge, the source of a restore

At shadow edge k, 1.2 ns after core edge k, the shadow copy takes the value of core edge k and the history copy takes the shadow copy's output, which is the value of core edge k-1. The history therefore holds the value that the main and shadow copies agreed on one cycle earlier. The check bits, seven for each 32 bits, are computed from the shared D input and captured with the shadow copy in the shadow bank, and the history takes them from there. An upset of a shadow copy after its capture therefore reaches the history as a correctable word, never as a valid code word of a wrong value. The main bank has no check bits.

The history gate of a field opens at a shadow edge when the field's shadow gate was open at the shadow edge before, unless the voted sample, the freeze flag or the resume flag closes it (see Rollback sequence). This delayed enable is a register on ``clk_shadow`` that takes the shadow gate's enable at every shadow edge. It is held in two copies whose outputs are ORed, and each copy has an injection point. A lost capture would leave the history one value behind while the main and shadow copies agree, so nothing would detect it, and a stale history copy of a ``core_link`` pointer stops the link. A spurious capture takes the value that the history already holds, or that value as a correctable word.

Each bit's comparator is an XOR of the main and shadow outputs, and the comparators of a core are ORed into one error signal. A triplicated register in ``rollback_control`` samples that signal once per cycle on the falling edge of ``clk_shadow``, 5.2 ns after the core edge and 4.0 ns after the shadow edge. Every rollback control of the core comes from the voted sample or from the triplicated freeze and resume flags, which are loaded from it. A mismatch that arrives after the sample point is therefore never seen by part of the core only. The sample is never split into local copies, because copies that disagree could block a write without a rollback.

``mcycle`` is kept outside the rollback in a triplicated register with voted feedback and one injection point a copy, because a restore would set it back by the cycles that the rollback undoes. It counts every cycle, including those of a rollback, and the Interface document states what a read returns. ``minstret`` remains a ``stage_register``, so a replayed instruction is counted once.

Rollback sequence
~~~~~~~~~~~~~~~~~

Suppose that the registers captured at core edge j mismatch, through an upset of a main or shadow copy, a transient caught by one copy only, or a path that reached the main copy late. The sample taken at j + 5.2 ns is then set, and it must act before two edges:

* Core edge j+1, at every write into storage without a shadow. These are the register-file write, every write of a cache SRAM (stores, refills and invalidation), every write by the core into ``core_link``, and the counter's load of a CSR write of ``mcycle``. A cache SRAM's write is stopped through its bit mask (see Writes into storage without a shadow).
* Shadow edge j+1, 1.2 ns after core edge j+1, at the gate of every history bank, so that the history does not take the shadow copies of edge j.

The sample does not stop the main and shadow banks or the SRAM reads. The core then goes through the edges below, where V(k) is the value that a main copy holds after core edge k. The history column gives what happens at the shadow edge 1.2 ns after the core edge of its row.

.. list-table::
   :header-rows: 1

   * - Edge
     - Main and shadow copies
     - History copies
     - Cache SRAMs
     - Writes into storage without a shadow
   * - j
     - capture V(j), the shadow copies and their check bits 1.2 ns later
     - take V(j-1) where the field was loaded at edge j-1
     - read and write as the pipeline requests, the last-read register loaded at each read
     - as requested
   * - j+1, freeze
     - not stopped, capture values computed from V(j), which the restore discards, freeze flag set
     - closed by the sample
     - not stopped for reads (MEN), bit mask held empty by the sample
     - blocked by the sample, one error event sent to the shared unit
   * - j+2, restore
     - the freeze flag selects the corrected history V(j-1) into every main copy, the shadow copies take the same value and its check bits 1.2 ns later, resume flag set
     - closed by the freeze flag
     - read the address in the restored last-read register, bit mask held empty by the freeze flag
     - blocked by the freeze flag
   * - j+3, resume
     - capture V(j) again
     - closed by the resume flag
     - repeat the access of edge j
     - repeat the writes of edge j

From edge j+4 on, every edge does what edge j+1 would have done without the error, three cycles later. The comparators are masked from edge j+1 to edge j+2, so the sample taken at j+1 + 5.2 ns is ignored, since every value captured at the freeze edge is overwritten by the restore. The freeze flag is held for hold past the shadow edge that follows edge j+2, so that the shadow copies and the history gates still see it there, and the resume flag is held in the same way past the shadow edge after j+3. The history is closed at that last shadow edge because it would take back the value that it already holds, and the correction events, which are counted from the history, would then be counted twice (see Decisions under Protected fields of a core).

Each SRAM reads at edge j+2 the address that its last-read register held after edge j-1, which is the value restored into that register at the same edge. Its output is then what it was between edges j-1 and j, whether or not the SRAM read at edge j-1. A read that an SRAM makes at edge j+1, from an address computed from the upset state, changes only the output that the restore reads again, so MEN is not stopped by the sample.

A detected error therefore costs three cycles, or zero to three where the rollback overlaps a read of the core on the link or a full request buffer (see the interface specification, Error injection), and the values of edge j are captured again at edge j+3. The reference scheme costs two cycles because it feeds the history registers straight into the stage logic. Restoring into the main copies costs one cycle more, but it keeps the restore multiplexer off the logic paths and lets every SRAM repeat its read at the same edge.

The sample taken at j+2 + 5.2 ns checks the restored state. If it is set, edge j+3 is a freeze edge and the sequence restarts from the same history, which the sample closes at the shadow edge after j+3 and which has not been loaded since shadow edge j. That error costs two more cycles, five in all. An error detected in the values of edge j+3 or later starts a new sequence, which restores the history as it stood after shadow edge j (the value restored at edge j+2), and costs three more cycles. Each freeze sends one error event to the shared unit, which counts it. A history word with a double-bit error cannot be restored. The core then stops, and the shared unit reports it as the Interface document states.

Writes into storage without a shadow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cache SRAMs, the register file, the core's side of ``core_link`` and ``mcycle`` have no shadow. Every write into them takes its address, data and enables straight from ``stage_register`` main outputs, gated only by the voted sample and the freeze flag. The sample blocks the writes of edge j+1 and the freeze flag those of edge j+2. The writes of edge j were computed from V(j-1), so the resume edge repeats them with the same value at the same address. These are under a hundred enables a core: 31 register-file row enables, the bit masks of the six macros (per way, so two to five enables a macro), four ``core_link`` request slots and the two halves of ``mcycle``. The sample meets each of them at its last gate: the request that the enable gates (a row, a slot, a way, a CSR write of ``mcycle``) is kept as a net of its own in the RTL, so that synthesis cannot fold the sample deeper into the logic, and the counter's two sums are kept apart from the selection between them.

A cache SRAM write keeps MEN and WEN as the write register asks and is stopped by an empty bit mask. At the slow corner the bit mask's setup time is negative (-1.10 to -0.31 ns on the 512x64 and 64x64 macros, -0.79 to -0.05 ns on the 512x16), where WEN's is -0.22 to 0.97 ns (the kit's Liberty); at the slews of flow_run19 (WEN setup 0.53 ns) the mask leaves the writes loop about 1.2 ns more than WEN did. A write with an empty mask changes no bit, and its output is what the access gives without WEN: the word at the address where REN is set (the kit's model returns the merged word, which is then the stored one), and the last word read where it is not. This is the same as the write that the sample stopped through WEN in the earlier form, so the sequence, the restore and the replay are unchanged.

Every cache SRAM write comes from the store pending register or from the refill registers. A read of a word that the pending register holds merges the pending data, so a read repeated after the write returns what the original read returned. Reads may take their address from logic, because the SRAM request register captures the same net at the same edge, and a transient on that net makes its copies disagree. The word address is folded into the data check bits and the set index into the tag parity, so an access to the wrong word or the wrong set is detected.

A CSR write of ``mcycle`` or ``mcycleh`` is taken into protected field 21 at the edge at which the instruction leaves X, and the counter takes it from that field's main copy at the next edge, when the sample and the freeze flag allow. A read in between gets the written value from field 21, so software sees the write take effect as for any other CSR. A write that a rollback undoes is repeated, which sets the same value again. The three copies of the counter share one incrementer, so a transient there is not detected (see Fault coverage).

``core_link`` is split at the rollback boundary. The core's request write pointer, response read pointer and reservation count are ``stage_register`` fields and roll back. The shared unit's side (request read pointer, response write pointer and buffer entries) is never frozen or restored. Its pointers are triplicated, and its response entries carry the check bits that the shared unit computes from its response input register. Because the code is linear, the refill folds the word address into those check bits with an XOR of the address term before it stores them in the check macro, and no check bit is computed again from the data.

The shared unit reads the history copies of the core's write pointer and read pointer through their SEC-DED decoders, across a path of 6.8 ns from ``clk_shadow`` to ``clk_core``, so it sees a pointer one cycle after the core's write, and an upset of the history copy or of its shadow source is corrected on the way. It reads a request entry only after the history copy of the write pointer has passed it, and starts a packet only when all of its beats are visible. A response entry is freed only after the history copy of the read pointer has passed it. A rollback therefore neither repeats nor loses a link transfer.

Residual detection window
~~~~~~~~~~~~~~~~~~~~~~~~~

An upset of a main copy is detected before the next core edge only if its mismatch reaches the error sample register before the sample point. From the sample point to the next core edge, 2.8 ns of the 8.0 ns cycle (35%), it is not. The mismatch must also cross the comparator and the OR tree, so the window opens earlier by that path's delay, estimated at about 1.0 ns at the typical corner and 2.0 ns at the slow corner. This gives about 3.9 ns of each cycle at the typical corner, as an estimate until placed timing gives the OR tree's delay.

An upset of a main copy in that window is taken at the next edge by both copies of every register downstream and by any write into storage without a shadow that uses it. What follows depends on the struck field:

* A field that is loaded at that edge loses the mismatch, and the upset passes unseen. It no longer reaches the history, which takes the shadow copy. Such an upset changes a result only if the struck bit is used in that cycle.
* A field that holds (a CSR, a stalled stage register, a ``core_link`` pointer) keeps its mismatch, which the next sample sees. The rollback restores the field and everything downstream from the history, which never took the upset value, and the replay writes again what the upset value wrote, with the right value at the same address. Only a write whose address or enable came from the upset bit (a register-file destination, for example) is left at the wrong place.

An upset of a shadow copy in the window does not reach the sample of its cycle. If the field is loaded at the next edge, the shadow copy is overwritten 1.2 ns later, and the history may have taken the upset value at that shadow edge, with check bits computed before the upset, so a restore corrects it. If the field holds, its mismatch starts a rollback at the next sample, which restores the corrected history. An upset of a shadow copy whose mismatch reaches the sample causes a rollback that repairs nothing and is counted.

A later sample point would shorten the window but leave less time for the writes loop (see Timing budgets). An earlier clock at the sample registers, which the ECO may give a core whose write paths miss by more than its detection paths, lengthens that core's window by the same time, and nothing else in this section changes.

Caches
------

Both caches are 4 KB, two-way, with 32-byte lines, 64 sets and one LRU bit per set. The 512x64 data macro holds the same word of both ways at one address, way 0 in bits 31:0 and way 1 in bits 63:32. The 512x16 check macro holds each way's seven SEC-DED check bits, with the word address folded in. The 64x64 tag macro holds, at the set's address, both ways' tags, valid bits and parity bits, with the set index folded into the parity, and the set's LRU bit. The data cache is write-through with no write allocate. Addresses with bit 31 set are never cached, and software keeps shared data there because the caches are not coherent. FENCE.I invalidates the instruction cache.

A single-bit data error is corrected in a correction cycle, and the corrected word is written back. A tag parity error or a double-bit data error invalidates the line, which is then fetched again as a miss. Both kinds are counted. This is safe in both caches because the instruction cache is never written by the core and the data cache is write-through, so memory always holds the current line. A change of a cache enable takes effect when that cache is idle, and enabling a cache invalidates it in 64 cycles.

Link and shared unit
--------------------

The link carries packets of 64-bit beats on a request channel and a response channel, each with valid and ready. The packet formats, opcodes, ordering rules and reset behaviour are specified in the Interface document, sections Memory link and Reset. On the request channel the shared unit sends line reads, word reads and word writes for each core, configuration replies and alarms. On the response channel the memory controller sends read data and configuration packets. Packets never interleave on a channel.

Each core has at most one read outstanding and posts its writes in program order, and the controller serves each core's requests in order. A core reserves buffer space for a response before it sends the read, so every response beat has a place. The arbiter grants whole packets round-robin among the cores and the shared unit's own packets. The controller keeps at most one configuration read outstanding, and the shared unit holds one reply slot for it, so ``mem_rsp_ready`` never depends on the request channel.

Every input of the link goes to a plain port register within a few gates of its pin, and every output comes straight from a register. ``mem_req_ready`` reaches only the load enables of a two-entry request output stage, so the request channel moves one beat per cycle without a combinational path from ``mem_req_ready`` into the arbiter.

Every piece of control state in ``cluster_link`` is a ``tmr_register`` with voted feedback and one injection point for each copy: the arbiter's grant and pointer, the packet framing counters and state, the handshake registers, the reply slot, the configuration registers, the error counters and thresholds, the alarm state and the injection state. One upset therefore neither hangs the link nor acts as a configuration write. The beat data registers are plain. The shared unit's rules as implemented, its latencies and its injection indices are listed at the end of this document.

Configuration, counters and error injection
-------------------------------------------

Configuration packets set the cache enables of each core, set and read each core's error counter and threshold, and arm error injection. The registers, their reset values, the counting rules and the alarms are specified in the Interface document, sections Configuration registers and Errors and alarms. When a counter reaches its non-zero threshold, the shared unit sends one alarm packet.

Error injection arms a one-shot fault in a chosen core, in one copy of one protected field, in the register file, in a cache data or tag macro, or in one copy of a triplicated register. It is how the testbench, which cannot reach inside the design, exercises detection, rollback, correction and voting. The format and timing of the ``INJECT`` register are in the Interface document, section Error injection. Each protected field and each triplicated register has an index, and the list is at the end of this document.

Reset
-----

``rst_core_n`` is the only reset, and it resets the ``clk_core`` domain alone. That domain holds both cores, the shared unit and the memory link's port registers. The shadow copies follow it on ``clk_shadow``. The pass-through on ``clk_fabric`` has no reset and keeps running.

Three reset registers sample ``rst_core_n`` at every ``clk_core`` edge. A majority vote of their outputs drives the asynchronous reset pins of every ``clk_core`` register through a buffered tree, which is timed by recovery and removal. The vote is a two-level sum of products of the three register outputs, which synthesis keeps as it is written. Its output cannot glitch when one input changes, and at release, when all three inputs rise, it rises once. One upset in one reset register therefore resets nothing, and one upset during reset releases nothing.

Three more reset registers on ``clk_shadow`` each sample ``rst_core_n`` at the shadow edge 1.2 ns after a ``clk_core`` edge, under the shadow multicycle, so they take the value that the ``clk_core`` reset registers took at that edge. Their vote, built the same way, drives the reset tree of the shadow copies. The shadow copies are thus released at the shadow edge 1.2 ns after the release edge R, and their first capture, 1.2 ns after edge R+1, pairs with the main copies' first capture at edge R+1. History copies reset to their main copy's reset value with valid check bits, so no error event follows a reset. Each of the six reset registers has an injection point. Both reset trees are held inactive while ``scan_en`` is high.

A reset of the ``clk_core`` domain alone does the following:

* A low level at one edge is enough. While the domain is in reset, ``mem_req_valid`` and ``mem_rsp_ready`` are low, so neither channel moves a beat.
* Every partial packet on both channels, every request not yet sent and every response not yet delivered to a core is discarded. The memory controller's link port is reset by the same ``rst_core_n`` and discards its own partial packets and pending responses.
* The configuration registers take their reset values. Both caches are enabled, and the error counters, thresholds, injection and status registers are cleared.
* The domain is released at edge R, the first edge that samples ``rst_core_n`` high. ``mem_rsp_ready`` rises after edge R+2 and stays high. Each core starts at address ``0x0000_0000`` and waits for the 64 cycles in which both caches are invalidated.
* The register file and the SRAM contents are not initialized.
* The pass-through keeps its exact two-cycle latency on ``clk_fabric`` throughout.

Pass-through
------------

``fabric_in`` is registered at stage 1 on the west edge, in the strip that holds core 0's tag column, and at stage 2 on the east edge, in the strip that holds core 1's tag column, both on ``clk_fabric``. ``fabric_out`` comes straight from stage 2. The bus enters and leaves on Metal5 over the tag columns, and crosses the die on Metal5 and Metal3 with repeaters in the logic regions where it needs them. The ``clk_fabric`` tree runs across the macro field to reach both stages. The latency is exactly two ``clk_fabric`` cycles. The stages hold data only and have no reset, so no word is lost after a reset elsewhere.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Registers
   * - ``clk_core``
     - 125 MHz (8.0 ns)
     - 25 MHz
     - main copies, register files, ``core_link`` buffers, shared unit, port registers, ``clk_core`` reset registers
   * - ``clk_shadow``
     - 125 MHz from the same source, 1.2 ns behind ``clk_core`` at the pins, 50% duty cycle within 1%
     - 25 MHz
     - shadow and history copies, delayed history enables and ``clk_shadow`` reset registers on the rising edge, error sample registers on the falling edge
   * - ``clk_fabric``
     - 100 MHz (10.0 ns), asynchronous to the others
     - 25 MHz
     - pass-through stages

No logic path crosses between ``clk_fabric`` and the core clocks. ``clk_core`` and ``clk_shadow`` are synchronous. Their trees are built together, and their mean insertion delays must match within 100 ps at every corner, so that the phase at the registers stays within 0.1 ns of 1.2 ns. The clock nets use only the clock gate and buffers and inverters of drive 4 and up. Every stage bank of main and shadow copies has its own ``clock_gate``, and every 32-bit chunk of a history bank has one.

Both trees fan out by at most eight at every level, the kit's fanout limit, which sign-off applies to clock nets too, so that they need as few levels as their register counts allow. About 8,600 registers on each clock need at least five levels, since 8 to the fourth power is 4,096. The clock pins sit at the north center, up to about 3 mm along the rows and columns from the farthest register, and buffers of drive 16 at the root carry that distance in the upper levels. In flow_run15 the trees were 10 to 12 and 8 to 10 levels deep, with about 2.2 ns of insertion delay at the slow corner and 0.9 ns at the fast corner, or about 0.18 ns and 0.075 ns a level.

The depth of the trees is itself a budget. The two trees share nothing inside the block, so the 5% derate on each tree's insertion delay comes off every path between ``clk_core`` and ``clk_shadow``, 0.1 ns for each nanosecond of insertion. Each level less gives every path into a shadow copy about 8 ps of hold at the fast corner, where its hold padding is sized, and the writes loop from the error sample about 18 ps of setup at the slow corner. The shallower tree is padded at its root until the mean insertion delays match, so the deeper tree sets both. For the same reason the tree builder may not delay one tree to spare hold cells on paths into the other, since the padding of the other tree would follow.

A clock gate's enable is timed against the gate's own clock pin, which is earlier than its registers' by the tree below the gate. A register-file row gate or a history gate of more than eight registers, or with registers more than 200 um apart, is therefore split in the layout into copies of at most eight registers within 200 um, each placed at the center of its registers, so that the tree serves each copy with at most one buffer. The copies share the gate's clock, enable and scan enable.

Timing budgets
--------------

Setup is timed at the slow corner (1.08 V, 125 C) with 5% OCV and a setup uncertainty of 0.24 ns (3% of 8.0 ns). Hold is timed at the slow and fast corners with 50 ps uncertainty. The kit figures below are read from the kit's Liberty at the slow corner for typical slews and loads, and every margin derived from them is an estimate until placed timing replaces it.

Rollback loops
~~~~~~~~~~~~~~

Four loops carry a detected error from the shadow copies to the edges at which it must act. Times count from core edge j.

.. list-table::
   :header-rows: 1

   * - Loop
     - From
     - To
     - Time
     - Endpoints
   * - detection
     - shadow copies, shadow edge at 1.2 ns
     - error sample, falling edge of ``clk_shadow`` at 5.2 ns
     - 4.0 ns on ``clk_shadow``
     - three sample registers a core
   * - writes
     - error sample at 5.2 ns
     - core edge j+1 at 8.0 ns
     - 2.8 ns, ``clk_shadow`` falling to ``clk_core``
     - under a hundred write enables a core
   * - history
     - error sample at 5.2 ns
     - shadow edge j+1 at 9.2 ns
     - 4.0 ns on ``clk_shadow``
     - the history gates, one for each 32-bit part of a field, 71 a core before splitting
   * - restore
     - freeze flag, core edge j+1
     - core edge j+2, and the shadow edge 1.2 ns later
     - 8.0 ns into the main copies and write enables, 9.2 ns into the shadow copies and history gates
     - about 1,740 restore selects, the write enables and the history gates of a core

The writes loop is the tightest. Its budget is derived below.

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - sample point to the next core edge
     - 2.80
   * - setup uncertainty
     - -0.24
   * - derate on the two trees, which share nothing inside the block (5% of about 2.3 ns of insertion delay on each, flow_run12)
     - -0.23
   * - insertion-delay mismatch between ``clk_core`` and ``clk_shadow``
     - -0.10
   * - clock-to-output of a sample register
     - -0.45
   * - setup of the write enable at its endpoint: a register-file row gate or ``core_link`` slot gate (latch), an ``mcycle`` flop, or a macro's bit mask (negative), up to
     - -0.35
   * - left at a 50% duty cycle
     - 1.43
   * - duty-cycle allowance of ``clk_shadow`` (1% of 8.0 ns)
     - -0.08
   * - left for the vote, the fan-out and the final gate
     - 1.35

The vote, a fan-out over at least 0.65 mm to each macro row and the final gate are estimated at about 1.25 ns, so the loop has about 0.1 ns of margin at the estimate. The layout takes more: on flow_run19 the tree clocked the macros 0.7 to 0.9 ns before the sample registers, since their read paths need the early clock, and clock gates 0.4 to 0.8 ns before them, by the tree below the gate; with WEN as the macros' endpoint the loop missed by 0.42 to 0.59 ns routed. The bit mask's setup takes back most of the macros' share, and its placed and routed setup is kept in the stage slack record at every stage. The sample registers therefore sit at the center of their core's region, the core's side of ``core_link`` is placed inside the region near them, and the sample is never split into local copies. A clock gate's enable must arrive before the edge at its own clock pin, which is earlier than its registers' edge by the tree below the gate, so the register-file row gates, the ``core_link`` request slot gates and the history gates are kept at most one buffer level above their registers, by splitting a gate where needed. The sample registers' clock may be moved later by useful skew where the write endpoints leave room, with the reason written beside it, since a later sample also shortens the residual window. Where the write paths of a core's sample miss by more than its detection paths, the ECO may instead clock the sample registers higher up the ``clk_shadow`` tree, by whole buffer levels, until the two sides are as near equal as the levels allow: the sum of the two slacks is fixed by the loop, and the move only shares it out. The residual window of that core then opens earlier by the same time (flow_run19: core 0's sample one level up, 0.2 ns at the slow corner and about 0.1 ns at the typical corner, estimate).

``clk_shadow`` must have a duty cycle of 49% to 51% at the pins. A 1% error moves the falling edge by up to 80 ps, so the functional constraints add 0.08 ns of setup uncertainty to every path that starts or ends at the falling edge: the detection, writes and history loops. The Integration notes state the requirement for the chip.

Paths
~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Time available
     - Derivation and reason
   * - ``clk_core`` to ``clk_core``
     - 8.0 ns
     - After 0.24 ns of uncertainty, about 0.45 ns of clock-to-output and about 0.35 ns of scan-flop setup, about 7.0 ns remain for logic before the 5% derate. Stages are kept to about 20 gate levels.
   * - SRAM output to its capture register
     - 8.0 ns
     - The 512x64 macro's clock-to-output is up to 6.56 ns, 6.89 ns with the 5% derate. The restore multiplexer takes about 0.21 ns and the flop's setup about 0.31 ns, and the uncertainty 0.24 ns. About 0.35 ns remain, so nothing but the restore input may sit between an SRAM output and its register.
   * - ``clk_core`` into a shadow copy, setup
     - 9.2 ns
     - A multicycle of two on setup, applied only to rising-edge captures on ``clk_shadow``. The shadow copy always has 1.2 ns more than its main copy.
   * - shared D input through the encoder into the shadow bank's check bits, setup
     - 9.2 ns
     - The same multicycle. A D input that just meets its main copy's setup settles at 7.41 ns, and the check bit must settle by 8.28 ns (9.2 ns less the uncertainty, the setup, the derate on the two trees and the mismatch), which leaves 0.87 ns for the encoder. The encoder is a tree of about 14 inputs a check bit, four levels of XOR2 at about 0.25 to 0.3 ns each at the slow corner, so the slowest fields (the X/M result, the SRAM capture fields, the divider) need about 0.3 ns of setup slack on their main copies (estimate).
   * - ``clk_core`` into a shadow copy, hold
     - at least 1.4 ns at the fast corner
     - The shadow captures 1.2 ns after the launch. Add 0.05 ns of hold uncertainty, up to 0.10 ns of insertion-delay mismatch between the two trees, and about 0.05 ns for local skew and the derate on two trees that share no path inside the block. A path with no logic needs four or five delay cells of 0.29 to 0.35 ns at the fast corner after a clock-to-output of about 0.17 ns. Hold repair places them on branches that do not also carry a critical setup path. The same applies to the shadow bank's check bits and to every path from ``clk_core`` into a ``clk_shadow`` clock gate enable, the history gates included.
   * - history copy through its decoder and the restore input into a main copy
     - 6.8 ns, ``clk_shadow`` to ``clk_core``
     - The history changes at a shadow edge and is taken at the next core edge. Its launch comes 1.2 ns after the core edge of its hold check, so it needs no padding.
   * - history copy through the restore input into a shadow copy
     - 8.0 ns on ``clk_shadow``
     - An ordinary path on one clock, timed for setup and hold like any other. The earlier form of the scheme clocked the history on ``clk_core`` and needed a hold exception on this path, which is gone.
   * - history copy of a ``core_link`` pointer through its decoder to the shared unit
     - 6.8 ns, ``clk_shadow`` to ``clk_core``
     - The shared unit sees the pointer one cycle after the core's write.
   * - freeze flag to the restore selects, the write enables and the history gates
     - 8.0 ns into the main copies and write enables, 9.2 ns into the shadow copies and history gates
     - A fan-out of about 1,740 a core. The flag is padded once for hold at the root of its select tree, so that it still holds 1.2 ns after the restore edge. The resume flag reaches the history gates in the same way.
   * - shadow copy to error sample (rise to fall of ``clk_shadow``)
     - 4.0 ns, from 1.2 ns to 5.2 ns
     - After 0.24 ns of uncertainty, 0.08 ns of duty-cycle allowance, about 0.45 ns of clock-to-output and about 0.3 ns of setup, about 2.9 ns remain for the comparator and the OR tree of a core. The main copy's side of the same comparator has 5.2 ns from the core edge.
   * - error sample to the write enables
     - 2.8 ns, from 5.2 ns to 8.0 ns
     - Derived under Rollback loops.
   * - error sample to the history gates (fall to rise of ``clk_shadow``)
     - 4.0 ns, from 5.2 ns to 9.2 ns
     - After 0.24 ns of uncertainty, 0.08 ns of duty-cycle allowance, about 0.45 ns of clock-to-output, about 0.25 ns of vote and about 0.3 ns for the gate's enable setup and the buffer level below it, about 2.7 ns remain for the fan-out to the history gates of a core.
   * - voted reset to every asynchronous reset pin
     - 8.0 ns, for recovery before the next edge
     - The tree needs 1.7 to 3.1 ns. The ``clk_shadow`` reset tree has its own 8.0 ns from the shadow edge.
   * - ``rst_core_n`` to the ``clk_shadow`` reset registers
     - 9.2 ns, under the shadow multicycle
     - The pin is sampled by both sets of reset registers. As for every shadow copy, hold is held past the shadow edge 1.2 ns after the ``clk_core`` edge by padding.
   * - pass-through stage 1 to stage 2
     - 10.0 ns
     - About 2.6 mm of bus with repeaters on Metal5 and Metal3, after 0.30 ns of uncertainty.
   * - port paths
     - see the Integration notes
     - Memory link 4.8 ns inside the block, interrupts and reset 3.6 ns, ``fabric_in`` 5.0 ns, ``fabric_out`` 5.5 ns, counted from the mean clock arrival at the port registers.

Every input goes to a plain port register within a few gates of its pin, and every output comes straight from a register. No protected register takes a port directly, because a shadow copy's 1.2 ns hold and the port's setup cannot both be met at the pin. The interrupt inputs therefore reach the cores one cycle after their port registers.

Each stage's setup and hold margin, with its reason, is kept with the technology set-up, and the run records compare the predicted slack of each flow step with the extracted result.

Test
----

Every register is a scan flop, shadow and history copies included. There are 16 chains, each in one clock domain and on one clock edge. They are stitched by location after global placement. In shift mode ``scan_en`` is high, every clock runs at 25 MHz, and every clock gate is open, because ``scan_en`` drives the test enable of every ``sg13g2_slgcp_1``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock and edge
     - Contents
     - Length each (estimate)
   * - 0 to 6
     - ``clk_core``, rising
     - main copies, register files, ``core_link`` buffers, shared unit, port registers, ``clk_core`` reset registers
     - about 1,230
   * - 7 to 13
     - ``clk_shadow``, rising
     - shadow and history copies with their check bits, delayed history enables, ``clk_shadow`` reset registers
     - about 1,280
   * - 14
     - ``clk_shadow``, falling
     - error sample registers, three a core
     - 6
   * - 15
     - ``clk_fabric``, rising
     - pass-through stages
     - 288

The lengths follow from about 8,600 ``clk_core``, 9,000 ``clk_shadow`` and 288 ``clk_fabric`` registers, and the stitched netlist gives the final ones. Because the history copies are on ``clk_shadow``, the two rising edges have about as many registers each and take seven chains each. One load of the longest chain takes about 51 us at 25 MHz. The stitch stops on a netlist whose register counts would shorten the longest chain by more than a tenth under another split, since the constraints and the shift simulation name each chain's clock. No chain ends on the first stage of a synchronizer.

``scan_en`` reaches every scan enable pin through a buffer of drive 16 at its pin and a tree built by location, at most eight pins and 600 um a net. The stitch builds it after global placement, and the clock tree stage builds it again on the final places of its loads, since the tree builder moves clock gates. Timing repair leaves nets under case analysis alone, so the tree is also sized as it is built, with its slews read at the slow corner and kept under 0.45 ns, which leaves room for routing under the specification's 1.0 ns. A shift simulation through every chain and a four-state simulation from reset, in which no control output is unknown, are the project's own checks.

Floorplan
---------

The die is a rectangle of 1.5:1 with its long side east to west, sized for 62% utilization of the synthesized cells and macros, and fixed at RTL freeze. The cores sit side by side, core 0 in the west half and core 1 in the east half, mirrored about the north-south center line.

.. list-table::
   :header-rows: 1

   * - Place
     - Contents
     - Orientation
   * - north edge of each half
     - the core's instruction cache data and check macros, 1,021 um wide together
     - R0, pins face south
   * - south edge of each half
     - the core's data cache data and check macros
     - MX, pins face north
   * - outer edge of each half
     - the core's instruction cache tag macro (north) and data cache tag macro (south) in one column, 1,569 um tall
     - R90 in the west half, R270 in the east half, pins face the core
   * - between the halves, north
     - shared unit, memory link pins, clock pins
     -
   * - between the halves, south
     - interrupt, reset and scan pins
     -
   * - west and east edge strips
     - pass-through stage 1 (west) and stage 2 (east)
     -

Each core's logic is placed in its own region, with the data flowing from the instruction cache's corner to the data cache's corner. Each cache's data and tag macros meet at one corner, where way select sits. Registers that capture SRAM outputs sit against the macros' pins. The macros' signal pins are on Metal2 and their supply pins on Metal4, and their obstructions reach Metal4, so Metal5 stays free over them for the grid and the pass-through bus.

The outline follows from the area of cells and macros A, as a core area of A / 0.62, a width of sqrt(1.5 x A / 0.62) and a height of sqrt(A / (1.5 x 0.62)). The requirements' 2.6 mm2 gives 4.19 mm2, or about 2,510 by 1,675 um. The cell area estimated under Derived sizes, 2.1 mm2 with 0.98 mm2 of macros, gives A of about 3.1 mm2, 5.0 mm2 of core and about 2,730 by 1,820 um. The first full synthesis sets the frozen outline.

RTL freeze
~~~~~~~~~~

The RTL is frozen. Synthesis of the frozen RTL (flow_run10) gives 105,920 cells and 2,783,030 um2 of cells and macros, 1,799,427 um2 of it in standard cells. At 62% utilization and 1.5:1 this gives a core of 458 rows and 5,410 sites, 2,596.80 by 1,731.24 um (4.496 mm2, 61.9% used), and with four rows of margin at the north and south edges and 22.56 um at the east and west edges a die of 2,641.92 by 1,761.48 um (4.654 mm2, 1.4998:1). The flow configuration sets this outline from flow_run10 on. Later RTL changes need a reason from a report, a review or a failing test, and are recorded with it.

With the macros in place, each core's region is about 1.15 by 1.2 mm at the requirements' outline and larger at the derived one. A core's cells take about 1.0 mm2 before the tree, repairs and hold padding, which were estimated to add 15 to 25% and added 31% on flow_run28 (Placement utilization bound, below). Utilization is therefore checked for each core's half as well as overall, and the floorplan check holds the placed design to it. The memory link and clock pins sit in the north gap between the halves, and the interrupt, reset and scan pins in the south gap, because the macros along both edges block the vertical layers below Metal5. The pin order is in the Integration notes.

Placement utilization bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree, the timing repairs after placement and the hold padding add standard cells alone, and they go near the pins that they serve. The bound therefore counts standard cells over the rows that they may stand in, for the whole core and for each core's half, at placement. Macros and their halos take no part in it, since they do not grow; the share of the core box that cells and macros fill together is printed beside it, but it is no measure of room. ``make density`` (``scripts/density_map.tcl``) gives the density of each half, of the strip between the halves and of bins of 100 um at placement, after the tree stage and after the ECO. A bin takes a cell by its centre, so a full bin can read a little over 100%.

Measured on flow_run28, whose placement is flow_run25's:

.. list-table::
   :header-rows: 1

   * - Region
     - Rows
     - Placed
     - After the tree stage
     - After the ECO
   * - half of core 0
     - 1.476 mm2
     - 74.8%
     - 97.7%
     - 98.1%
   * - half of core 1
     - 1.477 mm2
     - 75.4%
     - 96.9%
     - 97.3%
   * - strip between the halves
     - 0.470 mm2
     - 25.2%
     - 36.8%
     - 36.9%
   * - whole core
     - 3.423 mm2
     - 68.3%
     - 89.0%
     - 89.4%

Global routing of the same design left 311 tracks over the adjusted capacity of the gcell edges and none over the real capacity; Metal2 was used to 64.6% of its tracks, Metal3 to 56.9%, Metal4 to 54.1% and Metal5 to 37.4%, and 0.3% of the die was above what detailed routing can fill (113% at the tightest, in core 0's half). Detailed routing ended without violations. Routing therefore does not bind at these densities. Room for cells does: the standard cells grew 31% from placement to the end (2.337 to 3.059 mm2), in the halves by 29 to 31%, which left each half about 2% of its rows free, and the ECO found no free run of sites within 40 um of their pins for 701 of the 765 delay cells that it planned. The strip between the halves, which holds the shared unit, the port registers and the pass-through, used 37% of its rows.

A half is therefore no fuller than 70% at placement: with the measured growth of 31% it ends near 92% of its rows, and keeps about 8% (0.12 mm2 a half) for the ECO and the legalizer. The whole core is held to the same figure. flow_run28 met it for the whole core (68.3%) and missed it in both halves (74.8% and 75.4%).

A trial (flow_run32) moved each core's region 80 um past its check macros into the strip, which put both halves at 69.4% and the strip at 59.2% at placement, and pulled the few core cells that the repairs leave in the strip back into their half. It met the bound, and the ECO then found room for 223 delay cells instead of 64, but the wider regions added 4.8% of wire and the hold padding came out different, and setup after the ECO was 0.42 ns worse.

The ECO was then made to move a delay cell off a long path onto the one short input of its driver that needs it, to find room for its new cells by sliding a row's cells apart or in place of delay cells that hold no longer needs, and to run twice (runs/flow_run36.rst). With it, each core's region reaches 85 um past its check macros into the strip (``CORE_REGION_REACH``), the shortest reach in steps of 5 um that puts both halves under the bound with the netlist of the synthesis budget of Timing budgets, Paths; at 80 um core 0's half read 70.1%. A step after detailed placement puts the core cells that the repairs leave in the strip back into their half. Measured on flow_run46, whose layout the design of record (flow_run49) keeps:

.. list-table::
   :header-rows: 1

   * - Region
     - Rows
     - Placed
     - After the tree stage
     - After the ECO
   * - half of core 0
     - 1.620 mm2
     - 69.7%
     - 91.0%
     - 91.4%
   * - half of core 1
     - 1.621 mm2
     - 69.1%
     - 90.6%
     - 91.0%
   * - strip between the halves
     - 0.182 mm2
     - 64.2%
     - 72.0%
     - 72.2%
   * - whole core
     - 3.423 mm2
     - 69.1%
     - 89.8%
     - 90.2%

The halves end at 91% of their rows, as the bound intends, every core cell lies inside its half, and the ECO's two passes left 88 and 86 of their new cells without room. Global routing left no overflow over the real capacity (337 tracks over the adjusted capacity, Metal2 at 69.6%). The design of record meets the bound.

Power grid
----------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. The macros' ``VDD!`` and ``VDDARRAY!`` pins join ``VDD`` and their ``VSS!`` pins join ``VSS``. The grid has Metal1 rails along the cell rows, Metal5 stripes running east to west, and TopMetal1 stripes running north to south. Metal5 stripes cross the upright Metal4 supply pins of the unrotated macros, and TopMetal1 stripes cross the horizontal Metal4 supply pins of the rotated tag macros. TopMetal2 belongs to the chip.

The block is fed through its TopMetal1 stripes at the points where the chip's TopMetal2 straps cross them. Those feed points, and the share of the 3% static IR-drop limit that the block takes, are in the Integration notes, and the IR-drop analysis uses them as its sources.

Fault coverage
--------------

The fault model is that of the reference document, section III. It covers a single-bit upset in a register, a transient pulse in logic that a register may capture, and a timing error that makes a register capture before its input has settled.

.. list-table::
   :header-rows: 1

   * - Class
     - Protection
     - Outcome of one fault
   * - main copies
     - shadow comparison, rollback from history
     - corrected at a cost of three cycles and counted, except in the residual window, where only a field that holds is corrected, one cycle later
   * - shadow copies
     - shadow comparison
     - a rollback that repairs nothing and is counted if its mismatch reaches the sample, a rollback at the next sample if it comes later and the field holds, otherwise no effect
   * - shadow check bits
     - SEC-DED of the history word that takes them
     - no effect alone, the history may take a correctable word
   * - history copies
     - SEC-DED over each word, check bits from the shadow bank
     - no effect alone, corrected if a rollback restores the word, core stops with a double-bit error in one word
   * - delayed history enables
     - two copies ORed
     - no effect, because a spurious capture takes the value that the history holds
   * - register file
     - SEC-DED over each register
     - corrected in a correction cycle, written back and counted
   * - cache data and check macros
     - SEC-DED over each word, word address folded in
     - single bit corrected and written back, double bit makes the line invalid and refetched, counted
   * - tag macros
     - parity on each way's entry, set index folded in
     - line made invalid and refetched, counted
   * - link buffers
     - core-side pointers in ``stage_register`` fields, shared-side pointers triplicated, response entries under SEC-DED from the shared unit's input register
     - corrected by rollback, vote or SEC-DED
   * - triplicated registers, ``mcycle`` included
     - three copies, majority vote, voted feedback
     - voted out and repaired at the next edge, no visible effect
   * - combinational transients
     - shadow comparison at the capturing register
     - detected, because a pulse shorter than about 1.1 ns (the 1.2 ns lag less the insertion-delay mismatch) cannot be captured by both copies
   * - timing errors
     - shadow comparison
     - detected and corrected by rollback when the input settles after the main copy's capture but before the shadow copy's, which allows up to about 1.1 ns of lateness

What is not covered:

* An upset of a main copy in the residual detection window, about 3.9 ns of each 8.0 ns cycle at the typical corner (estimate), in a field that is loaded at the next edge, and in any field where the upset bit chooses the address or enable of a write at that edge.
* Two upsets in one register-file, cache or history word, in one tag entry, or in two copies of one triplicated register within one cycle.
* A transient pulse longer than about 1.1 ns, which both copies can capture.
* A timing error of more than about 1.1 ns, which both copies capture. A slow path that stays slow may fail again at every retry. The core then makes no progress, its error count rises, and the alarm is sent at the threshold.
* Plain registers outside the cores' protected state: the shared unit's beat data registers, the link's port registers and the interrupt port registers.
* The request entries of ``core_link``, which carry no check bits, so an upset there changes the packet that is sent.
* The LRU bits, whose upset changes only the choice of way to replace.
* Transients in the incrementer of ``mcycle``, which all three copies take.
* Transients in the freeze fan-out, and faults in the clock and reset networks other than the reset registers. A transient in the comparators or the OR tree can only cause a rollback that repairs nothing.
* Faults in the SRAM macros' periphery that the folded addresses do not show.
* The pass-through, which carries another block's data unchanged and unchecked.

Derived sizes
-------------

Protected bits
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - State of one core
     - Bits (estimate)
   * - F/D: both ways' words and check bits, raw tag entry, PC
     - 174
   * - D/X: operands, immediate, control, PC
     - 200
   * - X/M: result, carry-save pair, store data, address, control
     - 250
   * - M/W: both ways' words and check bits, raw tag entry, pending word and match, result, control
     - 240
   * - write-back register
     - 40
   * - CSRs, the ``mcycle`` write and the instruction counter
     - 260
   * - divider state
     - 110
   * - cache controllers, store pending register, refill registers
     - 300
   * - SRAM request and last-read registers, interrupt registers, ``core_link`` pointers
     - 60
   * - total
     - about 1,630

These figures are estimates until the list of protected fields at the end of this document gives the exact count from the RTL. The ``mcycle`` counter is not among them, because it is a triplicated register of 192 flops.

Cells per protected bit
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Cells a bit
     - Area a bit (um2)
   * - main, shadow and history scan flops
     - 3
     - 191
   * - shadow and history check-bit flops, 7 for 32 bits in each
     - 0.44
     - 28
   * - comparator XOR and share of the OR tree
     - 1.33
     - 18
   * - check-bit encoder, Hsiao code with three ones a column
     - 2.8
     - 41
   * - syndrome, decode and correction
     - 5
     - 69
   * - restore multiplexer
     - 1
     - 18
   * - total
     - about 13
     - about 365

The areas are those of the kit's cells (``sg13g2_sdfrbpq_1`` at 63.5 um2, ``sg13g2_xor2_1`` at 14.5 um2, ``sg13g2_mux2_1`` at 18.1 um2). About 1,630 bits at about 13 cells give about 21,000 cells and 0.59 mm2 a core for protection alone. With the register file, the multiplier, the caches' logic and the rest of the pipeline, a core comes to about 47,000 cells and 1.0 mm2, and the block to about 98,000 cells and 2.1 mm2 of cells (estimates). The first synthesis may give up to about 117,000 cells, and the placed block up to about 160,000, which is within what one sign-off level handles at 130 nm.

Macros
~~~~~~

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Area (mm2)
     - Count
     - Total (mm2)
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - 0.1501
     - 4
     - 0.6004
   * - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - 236.80 x 191.34
     - 0.0453
     - 4
     - 0.1812
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 784.48 x 64.36
     - 0.0505
     - 4
     - 0.2020
   * - total
     -
     -
     - 12
     - 0.9836

The sizes are those of the kit's LEF views, and the twelve macros take 0.98 mm2, with the 64x64 at 0.050 mm2. A data macro and its check macro side by side are 1,021 um wide, and two tag macros turned into one column are 1,569 um tall. The outline that follows from these sizes is under Floorplan, with the frozen numbers left to RTL freeze.

.. include:: plan_fields.rst

.. include:: plan_shared_unit.rst

.. include:: model_results.rst
