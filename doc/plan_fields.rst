Protected fields of a core
--------------------------

Each protected field is one ``stage_register`` and one clock-gating bank. It has a main copy on ``clk_core``, a shadow copy on ``clk_shadow`` that shares the main copy's D input and holds the Hsiao SEC-DED check bits computed from it, a comparator, and a history copy on ``clk_shadow`` that takes the shadow copy and its check bits. The index of a field is the ``field`` value of an ``INJECT`` write with copy 0 to 3 or 10 to 13. Bit 0 of each copy is the bit that an injection inverts.

.. list-table::
   :header-rows: 1

   * - Index
     - Field
     - Stage
     - Width
     - Check bits
   * - 0
     - fetch address and valid bit
     - F
     - 31
     - 7
   * - 1
     - F/D control (valid bit, PC)
     - F
     - 31
     - 7
   * - 2
     - F/D macro read (both ways' words and check bits, tag entry)
     - F
     - 125
     - 28
   * - 3
     - decode override (corrected or uncached instruction word, PC)
     - D
     - 63
     - 14
   * - 4
     - D/X register
     - D
     - 168
     - 40
   * - 5
     - X/M register (result or address, store data, control)
     - X
     - 78
     - 20
   * - 6
     - X/M carry-save product pair
     - X
     - 128
     - 28
   * - 7
     - divider state
     - X
     - 107
     - 26
   * - 8
     - M/W register (result or address, store data, pending-store snapshot, control)
     - M
     - 110
     - 27
   * - 9
     - M/W macro read (both ways' words and check bits, tag entry)
     - M
     - 125
     - 28
   * - 10
     - write-back override (corrected, refilled or uncached load word)
     - W
     - 35
     - 11
   * - 11
     - write-back register (destination, data, check bits)
     - W
     - 45
     - 13
   * - 12
     - correction events of the cycle
     - core
     - 2
     - 4
   * - 13
     - interrupt register (``mip``)
     - core
     - 3
     - 4
   * - 14
     - ``mstatus`` (MIE, MPIE)
     - core
     - 2
     - 4
   * - 15
     - ``mie``
     - core
     - 3
     - 4
   * - 16
     - ``mtvec``
     - core
     - 30
     - 7
   * - 17
     - ``mscratch``
     - core
     - 32
     - 7
   * - 18
     - ``mepc``
     - core
     - 30
     - 7
   * - 19
     - ``mcause``
     - core
     - 32
     - 7
   * - 20
     - ``mtval``
     - core
     - 32
     - 7
   * - 21
     - ``mcycle`` write (low and high half selects, written value)
     - X
     - 34
     - 11
   * - 22
     - ``minstret``
     - core
     - 64
     - 14
   * - 23
     - instruction cache last-read address
     - F
     - 9
     - 5
   * - 24
     - instruction cache write register
     - D
     - 78
     - 20
   * - 25
     - instruction cache controller
     - D
     - 44
     - 13
   * - 26
     - data cache last-read address
     - M
     - 9
     - 5
   * - 27
     - data cache write register
     - W
     - 78
     - 20
   * - 28
     - data cache controller, with the repeat-read flag of M
     - W
     - 44
     - 13
   * - 29
     - store pending register
     - W
     - 79
     - 20
   * - 30
     - link request register (packet and slot check bits)
     - core
     - 79
     - 20
   * - 31
     - link request write pointer
     - core
     - 3
     - 4
   * - 32
     - link response read pointer
     - core
     - 3
     - 4
   * - 33
     - link reservation count
     - core
     - 3
     - 4

``NUM_FIELDS`` is 34, so an ``INJECT`` of copy 0 to 3 or 10 to 13 with ``field`` 34 or above arms nothing. The fields hold 1,739 bits, and their shadow banks and history copies 453 check bits each. The code is a (39,32) Hsiao code for each 32 bits of a field, starting at bit 0, and the shortest Hsiao code for a last part of fewer than 32 bits. Check bit 0, which copy 3 inverts in the history and copy 10 in the shadow bank, belongs to bits 31:0.

Triplicated registers
~~~~~~~~~~~~~~~~~~~~~

These registers are never frozen or restored. Each has three copies whose majority is its output, and every copy reloads the majority when the register is not written. Copy 9 selects one of them by ``field`` bits 7:2 (index) and bits 1:0 (copy 0 to 2). A copy select of 3 arms nothing.

.. list-table::
   :header-rows: 1

   * - Index
     - Register
     - Width
     - Clock
   * - 0
     - sampled comparator error
     - 1
     - falling edge of ``clk_shadow``
   * - 1
     - freeze flag
     - 1
     - ``clk_core``
   * - 2
     - resume flag
     - 1
     - ``clk_core``
   * - 3
     - core stopped
     - 1
     - ``clk_core``
   * - 4
     - history opened at the shadow edge after the last core edge
     - 1
     - ``clk_core``
   * - 5
     - correction events owed to the shared unit
     - 2
     - ``clk_core``
   * - 6
     - link request read pointer
     - 3
     - ``clk_core``
   * - 7
     - link request beat phase (header or data)
     - 1
     - ``clk_core``
   * - 8
     - link response write pointer
     - 3
     - ``clk_core``
   * - 9
     - instruction cache data fault armed (copy 5)
     - 1
     - ``clk_core``
   * - 10
     - data cache data fault armed (copy 6)
     - 1
     - ``clk_core``
   * - 11
     - instruction cache tag fault armed (copy 7)
     - 1
     - ``clk_core``
   * - 12
     - data cache tag fault armed (copy 8)
     - 1
     - ``clk_core``
   * - 13
     - ``mcycle``
     - 64
     - ``clk_core``

Decisions
~~~~~~~~~

The rules below complete the plan and the interface where they are silent.

Rollback
  Every field has its own main and shadow clock gates, and its history bank one gate for each 32-bit part. The shadow gate opens 1.2 ns after the main gate, on the same enable. The history gate opens at a shadow edge when the shadow gate was open at the shadow edge before, except at the shadow edges that follow the freeze, restore and resume edges, where the voted sample, the freeze flag and the resume flag close it. After the restore the main copy equals the history, so the history takes every main value exactly once. The delayed enable is held in two flops on ``clk_shadow`` whose outputs are ORed, because a spurious history capture is harmless and a lost one is not. Correction events are counted from the history copy of field 12 at the shadow edges where it is captured, so a rollback neither repeats nor loses one, and two events in one cycle reach ``correction_event`` in two consecutive cycles.

Simulation of the RTL
  The shadow copies rely on hold padding to capture the value that their main copies took 1.2 ns earlier. A zero-delay simulation of the RTL has no such delay, so it must run ``clk_shadow`` edge-aligned with ``clk_core`` and release ``rst_shadow_n`` with ``rst_core_n``. The 1.2 ns phase is checked by static timing and by gate-level simulation with delays.

Cache organization
  A tag entry of a way holds the tag (address bits 31:11) in bits 20:0, the valid bit in bit 21 and its parity in bit 22. Way 0 uses bits 22:0 of the tag macro, way 1 bits 54:32, and the LRU bit is bit 23. The parity covers the tag, the valid bit and the set index. The check macro holds way 0's check bits in bits 6:0 and way 1's in bits 13:7. The data check bits are the (41,32) Hsiao code of the word and its 9-bit macro address. The first 32 columns of that code are the plain (39,32) code of the link, so a refill stores the link's check bits XORed with the address part.

Replacement
  A way whose tag fails parity or that is invalid is replaced first, else the way that the LRU bit names. The LRU bit names the way refilled least recently and is written only with a refill's tag, because the tag macro has one port that every access reads.

Instruction misses
  A miss in D drops the instruction and fetches it again once the line is in. Fetch does not read the macros while a line is being refilled. An uncached fetch (address bit 31 set, or the instruction cache disabled) sends ``READ_WORD`` and the instruction waits in D for the word. A miss or an uncached fetch is started only when the instruction in D is on the architectural path, that is when execute is empty or moves on without a redirect.

Merge of pending stores
  M registers the pending register as it stands in M's last cycle, with its address match, next to the macro output. Any write into the data macros while M holds an access that has already read makes M read again before it moves on, so the registered word is the store that the read did not see. W merges the pending register as it stands in W over that word, since a store that was in W during M reaches the pending register when the access reaches W.

Data misses and stores
  A load miss waits until the store pending register is empty, then sends ``READ_LINE``. The load completes with its word as soon as that word arrives, while the rest of the line is written. No other access enters M until the line's tag is written. The pending register holds the whole merged word with its check bits and the store's byte strobes, and ``WRITE_WORD`` carries that word with those strobes. A store that hits writes the macro in a cycle in which no access can enter M at the next edge, or at once when an older access waits for the pending register. A store whose line fails tag parity or whose word has a double-bit error invalidates the line and is sent to memory only.

Register file errors
  An operand whose register word has a non-zero syndrome, and which no older instruction in X, M or W writes, is repaired by a move of the corrected word to that register, issued ahead of the instruction, which takes the word from the bypass. A register word with a double-bit error is written back as read, with new check bits, and counted.

Traps and timing
  Traps and interrupts are taken when the instruction leaves X. An interrupt is not taken on a register repair move or during a division. ``mtval`` holds the PC for ``EBREAK`` and zero for ``ECALL`` and interrupts. A division stays 35 cycles in X, 34 more than an arithmetic instruction. A use of a load result in the next instruction costs one cycle, and two when the user is a multiply or a divide, whose operands take no bypass from the load path of W. ``FENCE.I`` waits in X until M and W are empty and the pending register has drained, then invalidates the instruction cache in 64 cycles.

Control and status registers
  ``mcause`` holds 32 bits. A write to a CSR whose address bits 11:10 are both set is an illegal instruction. Writes to ``misa`` and ``mip`` are ignored.

Cache enables
  The instruction cache applies a change of its enable when its controller is idle. The data cache applies it when its controller is idle, the pending register is empty and no access is in W. During the 64-cycle invalidation after an enable or a reset, accesses wait for the sweep to end and then miss. The instruction macros are not read at the edge at which a sweep starts, and when an enable starts it, the words in F and D are dropped and fetched again after the sweep.

Link buffers
  The request side has four packet slots, each written in one cycle with the whole packet and eight check bits, and the response side four 64-bit entries with the shared unit's fourteen check bits. A core has one read outstanding and reserves the response entries of that read when it sends it.
