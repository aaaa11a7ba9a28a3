Design review
=============

The faults below were found in the plan in three rounds, two before design work and one of the revised error sample after the first full pass, by working concrete cases through it against the requirements. Each row is a fault that its case showed, with its severity, the fix now written into the plan or the reason for none, and the test or run that covers it. Bench runs are named by their plusargs, sign-off checks by the check, and the Murphi models as the link model and the pipeline model. Rows 1 to 17 come from the first review, rows 18 to 20 from the second, and rows 21 to 24 from the review of the revised error sample, which also changed the fix of row 10.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A store is followed by a load of the same word one instruction later. The load reads the old word in M, the store pending register drains at the next edge, and W then finds the pending register empty, so the load returns the old value. A sub-word store fails the same way.
     - serious
     - M registers the pending register's word and address match as they stood at the load's read, together with the SRAM output, and W merges them.
     - ``test=caches`` (store then load or sub-word store to one word with 0 to 3 instructions between), pipeline model
   * - 2
     - A load misses in set 0 and stalls in W while the next store has already read set 0 in M and seen line A in way 0. The refill puts line B into way 0, and the store then writes its word into line B.
     - serious
     - A refill that writes the set that the instruction in M has read makes M repeat its read. The pending register drains before a refill's first write.
     - ``test=caches`` (that sequence), pipeline model
   * - 3
     - Response beats keep arriving while a core is frozen or restored. With the buffer entries and pointers under rollback, a beat is lost or overwritten, and on the request side a header is sent twice.
     - serious
     - Only the core's own pointers roll back. The shared unit's side of ``core_link`` is never frozen or restored, its pointers are triplicated and its entries carry check bits from its input register. A request packet starts only when all its beats are visible.
     - ``test=rollback_events`` (an injected error at the edges of a refill, a write packet and an uncached read), link model
   * - 4
     - ``rst_core_n`` falls between a header and its data beat. After reset the controller takes the next header as the missing data beat, or the cluster decodes a stale response beat as a header.
     - serious
     - The link belongs to the ``clk_core`` reset domain. The controller's link port is reset with ``rst_core_n``, and both sides discard partial packets and pending responses. The Interface document and the Integration notes state the rule.
     - ``test=reset`` (reset between beats in each direction, then a response beat in the first cycle after reset)
   * - 5
     - A configuration reply waits behind core writes while a second configuration read arrives. A controller that stops taking requests while its responses are blocked then deadlocks both channels.
     - serious
     - The controller keeps at most one configuration read outstanding. The shared unit holds one reply slot, so ``mem_rsp_ready`` never depends on the request channel.
     - link model with a finite controller queue, ``test=link`` (configuration reads under request back-pressure, a second read while a reply waits)
   * - 6
     - A transient on the data cache's address multiplexer writes a store to the wrong word with valid check bits. A transient in W's alignment logic writes a wrong value into the register file. At the restore edge, the frozen and unchecked destination held between M and W is written into the register file.
     - serious
     - Every write into storage without a shadow takes its address, data and enables straight from ``stage_register`` outputs, gated only by the sampled error and the freeze flag, and never at a freeze or restore edge. The register file is written one cycle after W from the write-back register. The word address is folded into the data check bits and the set index into the tag parity.
     - ``test=rollback`` (injection into the write-back register and the M/W destination field), ``test=refill_upsets`` (an injected error at each edge of an instruction line refill, into either way), ``test=secded`` (tag and address folding faults)
   * - 7
     - A shadow copy is upset 5.5 ns into a cycle. The error reaches some clock gates before the next edge and others after it, so part of the core freezes and the restore mixes two cycles.
     - serious
     - The OR of a core's comparators is sampled once per cycle by a triplicated register on the falling edge of ``clk_shadow``, and every freeze control comes from that sample. The plan states the residual detection window.
     - sign-off setup slack of the two half-cycle paths in functional mode, ``test=rollback`` (shadow-copy injections)
   * - 8
     - F stalls for a load-use hazard, so the instruction cache does not read at edge j-1 and holds its output. After a restore, repeating edge j-1's request, which was no read, leaves the wrong word on the output, so one instruction is lost and another runs twice.
     - serious
     - Each SRAM has a last-read register, loaded only at edges where the SRAM reads, and the restore reads that address again. A history copy always holds its main copy's value after the previous edge.
     - ``test=rollback`` (injection during a fetch stall and right after a store), pipeline model with the macros' output hold
   * - 9
     - With the caches in four full-width macro rows, each core's logic band is 0.72 to 0.82 mm2, while a core needs about 1.0 mm2 after the tree, repairs and hold padding.
     - serious
     - The cores sit side by side. Each has its data and check macros on the north and south edges and its two tag macros turned into a column on its outer edge. The shared unit and the pins sit between the cores. Utilization is checked for each region.
     - the floorplan check (utilization per region), the first placement
   * - 10
     - Every main copy's D input carries the restore path from its history copy, about 0.35 ns at the fast corner. Meeting the shadow's hold would need four or five delay cells on each of about 3,200 bits, and they cannot go after the multiplexer without breaking setup on the SRAM capture registers.
     - serious
     - The history copies are on ``clk_shadow``, so the path into a shadow copy is an ordinary path on one clock, and the path into a main copy is launched 1.2 ns after the core edge of its hold check. No exception is needed. The freeze flag is padded once at the root of its select tree.
     - sign-off hold slack at both corners, delay-cell count in each run record
   * - 11
     - The core reset is launched on ``clk_core`` and reaches the shadow copies 1.2 ns later by default, which leaves about 0.7 ns for a reset tree that needs 1.7 to 3.1 ns.
     - serious
     - Reset registers on ``clk_shadow`` release the shadow copies at the shadow edge that pairs with their main copies' first capture. History copies reset with valid check bits.
     - sign-off recovery and removal slack, ``test=reset`` (no error counted after reset)
   * - 12
     - A protected interrupt register at the pin has 2.9 ns or less for setup after the 4.4 ns input delay, but needs 1.4 ns or more at the fast corner for its shadow's hold, which costs about 3 ns at the slow corner.
     - serious
     - Every input goes to a plain port register, and no protected register takes a port. Interrupts reach the cores one cycle later.
     - sign-off port timing, ``test=interrupts`` (a pin level seen in ``mip`` two edges after it is sampled)
   * - 13
     - An instruction three after its producer reads the register file in the producer's write cycle, and the plan stated no bypass for it.
     - minor
     - X, M, W and the write-back register bypass into X, and a register-file write is seen by a read in D in the same cycle.
     - ``test=isa`` (dependences at distances 1 to 5)
   * - 14
     - While the data cache is disabled, stores reach memory only. After it is enabled again, a load hits a stale line.
     - minor
     - A change of a cache enable takes effect when the cache is idle, and enabling a cache invalidates it.
     - ``test=caches`` (disable, store, enable, load)
   * - 15
     - Registering the tag hit vector in F needs 5.45 ns for the 64x64 read and about 1.5 ns of compare, which does not fit. The SRAM capture margin is about 0.4 ns, not 0.8.
     - minor
     - F and M register the raw tag entry, and D and W compare it.
     - sign-off setup slack of the SRAM capture paths, placed timing in the run records
   * - 16
     - A protected bit costs about 13 cells, not 6, so the first synthesis may give about 117,000 cells and the placed block about 160,000.
     - minor
     - The estimates are corrected. Sign-off run time and memory are measured at the first full run.
     - the first synthesis cell count, the first full sign-off run
   * - 17
     - Retiming a reset of the pass-through through its two registers would drop the first two words after the reset's release.
     - minor
     - The pass-through stages hold data only and have no reset.
     - ``test=reset`` (pass-through data checked across a core reset), and the pass-through latency check of every bench run
   * - 18
     - One upset in the single ``clk_core`` reset register resets the cluster in the middle of a packet, but not the memory controller, so the link loses its framing.
     - serious
     - The reset registers are triplicated, and a glitch-free majority vote drives each reset tree, of ``clk_core`` and of ``clk_shadow``. Each copy has an injection point.
     - ``test=triplicated`` (an upset of one reset-register copy resets nothing)
   * - 19
     - One upset in the shared unit's packet framing counter hangs the link, and nothing detects it.
     - serious
     - The arbiter, framing and handshake state of ``cluster_link`` are triplicated with voted feedback, and each copy has an injection point.
     - ``test=triplicated``
   * - 20
     - Synthesis merges the three copies of a triplicated register into one, and no check notices.
     - serious
     - Synthesis keeps every register, by its register-keeping policy and by keep attributes on the copies. Every copy has its own injection point, so a netlist whose copies were merged fails the bench's injection run.
     - ``test=triplicated`` on the synthesized and final netlists, in sign-off's gate-level bench runs
   * - 21
     - ``csrw mtvec`` at edge k, then an upset of the shadow copy at k + 6.0 ns, after a clean sample. At k+1 both copies hold. The history takes the upset shadow value with check bits computed from it, the held mismatch freezes at k+2, and the restore loads the wrong value as a valid code word. An upset of the shadow copy of the request write pointer reaches the shared unit the same way, which then sends stale entries.
     - serious
     - The check bits are computed from the shared D input and captured in the shadow bank, and the history takes them from there, so a restore corrects a later upset of the shadow copy. The shared unit reads the history pointers through their decoders.
     - ``test=late_upsets`` (copy 13, ``COPY_SHADOW_LATE``, around a write of ``mtvec``, in stalled stage registers and around moves of the ``core_link`` write pointer, with the restored value and the link traffic checked), ``test=rollback`` (copy 10, ``COPY_SHADOW_CHECK``, before a main-copy fault), pipeline model run ``pipeline_fault15``
   * - 22
     - The flop that opens a history gate one shadow edge late is cleared by an upset after a request pointer moves from 2 to 3. The history stays at 2 while the main and shadow copies agree on 3, no error is seen, the shared unit never sends entry 2, and the core waits forever.
     - serious
     - The delayed enable is held in two copies whose outputs are ORed, each with an injection point. A spurious capture takes the value that the history already holds.
     - ``test=late_upsets`` (copies 11 and 12, ``COPY_HISTORY_ENABLE_0`` and ``COPY_HISTORY_ENABLE_1``, around moves of the ``core_link`` write pointer and a write of ``mscratch``, alone and before a main-copy fault), pipeline model run ``pipeline_fault14``
   * - 23
     - The writes loop from the falling-edge sample to the 512x64 WEN pins of both macro rows has about 1.2 ns after uncertainty, derate, mismatch, clock-to-output and WEN setup, against about 1.25 ns of vote, fan-out and gate over 0.65 mm or more. A 1% duty-cycle error of ``clk_shadow`` moves the sample by 80 ps.
     - minor
     - The plan derives the net budget. The macros' writes are stopped through their bit mask, whose setup at the slow corner is negative, instead of WEN, and the sample meets every write enable at its last gate, which leaves 1.43 ns at a 50% duty cycle and 1.35 ns with the duty-cycle allowance (1.18 and 1.10 ns with WEN). The sample registers sit at the center of their core's region with the core's side of ``core_link`` near them, the register-file row gates and ``core_link`` slot gates are split so that they clock at most one buffer level above their registers, and the sample is never split into local copies. ``clk_shadow`` must have a duty cycle of 49% to 51% at the pins, which the constraints carry as 0.08 ns of uncertainty.
     - placed and routed setup of the writes loop at each stage, stage slack record; routed loop figures of flow_run19 and flow_run25 (write slack -0.38 to -0.44 ns, then -0.10 ns in core 0)
   * - 24
     - Every rollback sets ``mcycle`` back three counts, five for a restarted sequence.
     - minor
     - ``mcycle`` is kept outside the rollback as a triplicated register, and the Interface document states what a repeated read returns.
     - ``test=rollback`` and ``test=late_upsets`` (``mcycle`` values stored after rollbacks), ``test=triplicated`` (each copy of ``mcycle``, ``TRIPLE_MCYCLE``, copy 9, index 13)

The Murphi models' findings, with the rules that they added and the bench runs that cover them, are listed with the model results at the end of the plan.
