Interface
=========

This document specifies what is seen at the ports of ``monywa_cluster`` and in the architectural state of its cores. A testbench can be written from it alone. Timing budgets and pin sides are in the integration notes, and the internal structure is in the plan.

Every transfer on the memory link and every architectural event is timed in cycles of ``clk_core``. An edge means a rising edge of ``clk_core`` unless another clock is named.

Ports
-----

``N`` is the parameter ``NUM_CORES`` (2 in this design).

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 125 MHz
   * - ``clk_shadow``
     - in
     - 1
     -
     - shadow clock, ``clk_core`` delayed by 1.2 ns, duty cycle 49% to 51%
   * - ``clk_fabric``
     - in
     - 1
     -
     - pass-through clock, 100 MHz, asynchronous
   * - ``rst_core_n``
     - in
     - 1
     - ``clk_core``
     - reset of the ``clk_core`` domain, active low, synchronous at the pin
   * - ``mem_req_valid``
     - out
     - 1
     - ``clk_core``
     - request beat valid
   * - ``mem_req_ready``
     - in
     - 1
     - ``clk_core``
     - controller takes the request beat
   * - ``mem_req_data``
     - out
     - 64
     - ``clk_core``
     - request beat
   * - ``mem_rsp_valid``
     - in
     - 1
     - ``clk_core``
     - response beat valid
   * - ``mem_rsp_ready``
     - out
     - 1
     - ``clk_core``
     - cluster takes the response beat
   * - ``mem_rsp_data``
     - in
     - 64
     - ``clk_core``
     - response beat
   * - ``irq_external``
     - in
     - N
     - ``clk_core``
     - machine external interrupt, bit ``c`` for core ``c``, level
   * - ``irq_timer``
     - in
     - N
     - ``clk_core``
     - machine timer interrupt, level
   * - ``irq_software``
     - in
     - N
     - ``clk_core``
     - machine software interrupt, level
   * - ``fabric_in``
     - in
     - 144
     - ``clk_fabric``
     - pass-through data in
   * - ``fabric_out``
     - out
     - 144
     - ``clk_fabric``
     - pass-through data out
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs, low until the chains are stitched

Reset
-----

``rst_core_n`` is sampled at every edge by three reset registers, and their majority vote resets the cores, the shared unit and the memory link. A low level at one edge is enough. The pass-through is never reset.

While the domain is in reset, ``mem_req_valid`` and ``mem_rsp_ready`` are low, so no transfer takes place in either direction. The cluster releases its own reset at the first edge that samples ``rst_core_n`` high (edge R). ``mem_rsp_ready`` rises after edge R+2 and from then on is high in every cycle, because every response has a reserved place. A response beat that the controller presents in the cycle after edge R+2 is taken at edge R+3. A beat presented earlier waits, with ``mem_rsp_valid`` held, until ``mem_rsp_ready`` is high.

A reset discards every partial packet on both channels, every request not yet sent and every response not yet delivered to a core. The memory controller's link port is reset by the same ``rst_core_n`` and must discard its own partial packets and pending responses, so that the first beat on each channel after reset is a header.

After reset each core runs from address ``0x0000_0000``. Both caches are enabled, and they are invalidated during the first 64 cycles, while the core waits. Every writable CSR field resets to zero. The register file and the caches' SRAM contents are not initialized, so software must not read a register before writing it. The error counters, thresholds, injection and status registers are cleared.

Memory link
-----------

The link has a request channel (cluster to controller) and a response channel (controller to cluster). A beat moves at an edge where its channel's ``valid`` and ``ready`` are both high. A sender that raises ``valid`` holds it and the data unchanged until the beat moves. While ``mem_req_valid`` is low, ``mem_req_data`` keeps the last beat sent. ``ready`` may depend on ``valid``.

Traffic is in packets: a header beat and the number of data beats that its opcode gives. Packets never interleave on a channel, and the beats of one packet may be separated by idle cycles.

Header beat
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:60
     - ``opcode``
     - packet kind, table below
   * - 59:58
     - ``core``
     - core index ``c``
   * - 57:55
     - ``beats``
     - number of data beats that follow (0 to 4)
   * - 54:48
     - reserved
     - sent as zero, ignored on receipt
   * - 47:40
     - ``register``
     - configuration register index
   * - 39:32
     - reserved
     - sent as zero, ignored on receipt
   * - 31:0
     - ``address``
     - byte address

Opcodes
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Channel
     - Data beats
     - Meaning
   * - 0x1
     - ``READ_LINE``
     - request
     - 0
     - read 32 bytes at ``address`` (32-byte aligned) for core ``core``
   * - 0x2
     - ``READ_WORD``
     - request
     - 0
     - read the 32-bit word at ``address`` (4-byte aligned)
   * - 0x3
     - ``WRITE_WORD``
     - request
     - 1
     - write the bytes of the data beat's ``[31:0]`` selected by its strobes ``[35:32]`` (bit ``i`` enables byte ``i``) to the word at ``address``; bits ``[63:36]`` are zero
   * - 0x8
     - ``CONFIG_REPLY``
     - request
     - 1
     - value of configuration register ``register`` of core ``core`` in ``[31:0]``
   * - 0x9
     - ``ALARM``
     - request
     - 1
     - alarm of core ``core``: cause in ``[19:16]``, error count in ``[15:0]``
   * - 0x4
     - ``READ_DATA``
     - response
     - 4 or 1
     - data for the oldest read of core ``core``; for a line, beat ``k`` carries bytes ``8k`` to ``8k+7``, the lower address in ``[31:0]``; for a word, the word in ``[31:0]``
   * - 0xC
     - ``CONFIG_WRITE``
     - response
     - 1
     - write ``[31:0]`` to configuration register ``register`` of core ``core``
   * - 0xD
     - ``CONFIG_READ``
     - response
     - 0
     - read configuration register ``register`` of core ``core``; the reply is a ``CONFIG_REPLY``

The cluster sends only the request opcodes above and discards a response packet of any other opcode, together with the data beats that its ``beats`` field counts. A header whose ``core`` is ``N`` or above is discarded the same way. The alarm causes are 1 (the error count reached the threshold) and 2 (the core stopped on an error that it could not correct).

Ordering
~~~~~~~~

Each core has at most one read outstanding and sends its writes in program order, behind any earlier read. The controller must serve the requests of one core in the order received, so a read after a write to the same word returns the written data. Requests of different cores are independent, and their order at the controller is the order of the link.

The arbiter grants whole packets round-robin between core 0, core 1 and the shared unit's own packets (configuration replies and alarms). Where two sources have a packet ready at the same edge, the order is the round-robin order starting after the source granted last, so no source waits behind more than one packet of each other source.

The controller may keep at most one ``CONFIG_READ`` outstanding, that is, it sends the next one only after the ``CONFIG_REPLY`` to the last has moved. The cluster holds one reply place. A ``CONFIG_READ`` that arrives while a reply still waits is discarded, and no reply is sent for it. ``mem_rsp_ready`` never depends on the request channel.

A ``CONFIG_WRITE`` and a ``CONFIG_READ`` of the same register are applied in the order received, so a read returns the last value written before it. A ``CONFIG_READ`` of an error count in the same cycle as a counted error returns the count before that error. If an alarm and a configuration reply are both waiting, the round-robin order decides.

Configuration registers
-----------------------

Each core ``c`` has the registers below, selected by ``register`` with ``core = c``. An undefined index reads as zero and ignores writes.

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ``CACHE_ENABLE``
     - read, write
     - 0x3
     - bit 0 instruction cache, bit 1 data cache
   * - 0x01
     - ``ERROR_COUNT``
     - read, write
     - 0
     - errors detected in the core, bits 15:0, saturating at 0xFFFF
   * - 0x02
     - ``ERROR_THRESHOLD``
     - read, write
     - 0
     - alarm threshold, bits 15:0; zero sends no alarm
   * - 0x03
     - ``INJECT``
     - read, write
     - 0
     - arms one injected fault, format below; reads bit 31 set while armed
   * - 0x04
     - ``STATUS``
     - read
     - 0
     - bit 0 the core has stopped, bit 1 an alarm has been sent since the last write of ``ERROR_COUNT`` or ``ERROR_THRESHOLD``

Bits that the table does not name read as zero and ignore writes.

A change of a cache enable takes effect when that cache has no miss or store in progress. Enabling a cache that was disabled invalidates it, which takes 64 cycles, during which its accesses wait. The instructions that stand in fetch and decode when an enable of the instruction cache takes effect are fetched again after the invalidation, so an instruction already read is read a second time. A disabled cache passes every access to the link as a word access.

Errors and alarms
~~~~~~~~~~~~~~~~~

``ERROR_COUNT`` counts by one for each rollback of the core and for each corrected or refetched error in its register file or caches. A rollback that restarts because the restored state mismatches again counts twice. When an increment makes the count equal to a non-zero ``ERROR_THRESHOLD``, the shared unit sends one ``ALARM`` with cause 1 and the new count. It sends no further alarm of cause 1 until ``ERROR_COUNT`` or ``ERROR_THRESHOLD`` is written.

A core that finds a history word it cannot correct stops: it fetches and retires nothing more until the next reset, and the shared unit sends one ``ALARM`` with cause 2 and sets ``STATUS`` bit 0.

Error injection
~~~~~~~~~~~~~~~

A write of ``INJECT`` arms one fault in core ``c``, and replaces a fault of that core that has not fired yet. A write whose data beat moves at the edge before the firing edge, or later, leaves that fault to fire. Its fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``copy``
     - where the fault goes, table below
   * - 15:8
     - ``field``
     - index of the protected field, register or triplicated register
   * - 30:16
     - ``delay``
     - the fault fires at the edge that comes ``delay + 2`` edges after the edge that took the data beat of the ``CONFIG_WRITE``

.. list-table::
   :header-rows: 1

   * - ``copy``
     - Fault at the firing edge
   * - 0
     - bit 0 of the main copy of protected field ``field`` is inverted
   * - 1
     - bit 0 of the shadow copy of protected field ``field`` is inverted at the shadow edge that follows
   * - 2
     - bit 0 of the history copy of protected field ``field`` is inverted at the shadow edge that follows the firing edge
   * - 3
     - check bit 0 of the history copy of protected field ``field`` is inverted at the shadow edge that follows the firing edge
   * - 4
     - bit 0 of register ``x[field]`` (1 to 31) is inverted in the register file
   * - 5
     - bit 0 of the next word written into the instruction cache's data macro is inverted
   * - 6
     - bit 0 of the next word written into the data cache's data macro is inverted
   * - 7
     - the parity bit of the next entry written into the instruction cache's tag macro is inverted
   * - 8
     - the parity bit of the next entry written into the data cache's tag macro is inverted
   * - 9
     - bit 0 of one copy (``field`` bits 1:0 select it) of triplicated register ``field`` bits 7:2 of the core
   * - 10
     - check bit 0 of the shadow bank of protected field ``field`` is inverted at the shadow edge that follows the firing edge
   * - 11
     - copy 0 of the delayed history enable of protected field ``field`` is inverted at the shadow edge that follows the firing edge
   * - 12
     - copy 1 of the delayed history enable of protected field ``field`` is inverted at the shadow edge that follows the firing edge
   * - 13
     - bit 0 of the shadow copy of protected field ``field`` is inverted at the shadow edge that follows the firing edge, and the comparator does not see it before the next shadow edge, as for an upset after the error sample point
   * - 14
     - bit 0 of one copy (``field`` bits 1:0) of triplicated register ``field`` bits 7:2 of the shared unit's part for core ``c``; registers of the shared unit that serve every core, and the reset registers, are reached with ``c`` = 0
   * - 15
     - nothing

The plan lists the protected fields and the triplicated registers with their indices. An index beyond the list, and copy 4 with ``field`` 0, arm nothing that fires. ``mcycle`` is triplicated register 13 of the core (copy 9), and protected field 21 holds a write of it on its way to the counter.

What software sees of an injected fault: the architectural results and the order and contents of link packets are those of the run without it, except for the values read from ``mcycle`` (see Counters). A fault of copy 0 or 1 causes one rollback and one count. A fault of copy 13 causes one rollback and one count when the field is not loaded at the edge after the firing edge (a CSR that is not written, a stalled stage register, a ``core_link`` pointer that does not move), and has no visible effect otherwise. Which stage registers are loaded during a stall is free, so a fault of copy 13 in a stage register then causes one rollback or none. Either way every later value of the field is correct. A fault of copy 2, 3 or 10 alone has no effect. A rollback that follows it while the word is still in that history copy restores the corrected value, and the history copy keeps the inverted bit until it next takes the shadow copy. After a fault of copy 10 the history takes the inverted check bit only if the field was loaded at the firing edge. A history word with two inverted bits, data and check, stops the core when a rollback restores it. A fault of copy 4 to 8 is corrected, or the line refetched, when the word is next read, and counted once. A fault of copy 9 or 14 is voted out and has no visible effect. A fault of copy 11 or 12 has no visible effect, whether or not the field was loaded at the firing edge.

A rollback costs at most three cycles. Every later request of that core on the link, and every later retirement, comes exactly three cycles later than without the fault, as long as no read of that core is on the link (from its request's last beat to its last response beat) within six edges of the firing edge and the core is not held up by a full request buffer during the rollback. Otherwise the rollback overlaps that wait, and the delay is zero to three cycles. A rollback that restarts because the restored state mismatches again costs five cycles. A rollback never repeats, loses or reorders a link packet.

Cores
-----

Each core runs RV32IM in machine mode, with the CSRs below. ``mhartid`` is the core index. Instructions outside RV32IM, the CSRs below, ``ECALL``, ``EBREAK``, ``MRET``, ``WFI``, ``FENCE`` and ``FENCE.I`` raise an illegal-instruction exception. ``WFI`` and ``FENCE`` execute as no-operations. ``FENCE.I`` invalidates the instruction cache, so every later fetch of the core sees its earlier stores.

.. list-table::
   :header-rows: 1

   * - CSR
     - Address
     - Notes
   * - ``mstatus``
     - 0x300
     - MIE (bit 3) and MPIE (bit 7); MPP reads as 3
   * - ``misa``
     - 0x301
     - reads 0x4000_1100, writes ignored
   * - ``mie``
     - 0x304
     - MSIE (3), MTIE (7), MEIE (11)
   * - ``mtvec``
     - 0x305
     - direct mode only; bits 1:0 read as zero
   * - ``mscratch``
     - 0x340
     -
   * - ``mepc``
     - 0x341
     - bits 1:0 read as zero
   * - ``mcause``
     - 0x342
     -
   * - ``mtval``
     - 0x343
     - faulting address, or the instruction for an illegal instruction
   * - ``mip``
     - 0x344
     - MSIP, MTIP, MEIP follow the pins; read-only
   * - ``mcycle``, ``mcycleh``
     - 0xB00, 0xB80
     - cycles since reset, every cycle counted (see Counters)
   * - ``minstret``, ``minstreth``
     - 0xB02, 0xB82
     - retired instructions
   * - ``cycle``, ``cycleh``, ``instret``, ``instreth``
     - 0xC00, 0xC80, 0xC02, 0xC82
     - read-only copies
   * - ``mhartid``
     - 0xF14
     - core index, read-only

Exceptions are taken precisely. Misaligned loads and stores raise exceptions 4 and 6, and misaligned branch or jump targets exception 0. Interrupts are taken in the order external, software, timer when ``mstatus.MIE`` and the ``mie`` bit are set. A level on an ``irq_*`` pin is seen in ``mip`` two edges after the edge that samples it. An instruction that leaves X at edge S+2 or later sees in ``mip`` a level that the port register sampled at edge S, and an enabled interrupt is taken at the first such instruction that may be interrupted. A CSR instruction reads ``mip`` in the cycle in which it leaves the execute stage.

Counters
~~~~~~~~

``mcycle`` counts every cycle. After a reset it is zero until edge R+1 and rises by one at every later edge, the edges of a rollback included. A CSR instruction reads it in the cycle in which the instruction leaves the execute stage, so an instruction that leaves X at edge E reads E - R - 1 if ``mcycle`` has not been written. A write of ``mcycle`` or ``mcycleh`` by an instruction that leaves X at edge E is read as the written value by an instruction that leaves X one cycle later, and the count goes on from it, the other half counting on. ``cycle`` and ``cycleh`` read the same register.

A rollback repeats the instructions that it undoes, and ``mcycle`` is not restored. A read of ``mcycle`` that is repeated after a rollback therefore returns more than the read that the rollback undid, by the cycles between the two reads, the three of the rollback included (five for a rollback that restarts). Until the next write of ``mcycle``, every later read returns three more for each rollback (five for one that restarts) than in the same run without the fault, as long as no read of that core is on the link (from its request's last beat to its last response beat) within six edges of the firing edge and the core is not held up by a full request buffer during the rollback, and from zero up to that many otherwise. A write that a rollback undoes is repeated at its later edge and sets the same value, so reads after it return what they return in the run without the fault.

A write of ``minstret`` or ``minstreth`` sets that half, and the other half counts on, the writing instruction included, as for ``mcycle``. ``minstret`` is restored by a rollback, so it counts each retired instruction once.

Memory and caches
~~~~~~~~~~~~~~~~~

Addresses with bit 31 set are never cached: every fetch, load and store there is a ``READ_WORD`` or a ``WRITE_WORD``. Other addresses go through the instruction cache and the write-through data cache (4 KB, two ways, 32-byte lines). A fetch or load miss sends one ``READ_LINE``. The refill goes to an invalid way of the set (way 0 before way 1), else to the way refilled less recently, since only refills update the replacement bit. Every store sends one ``WRITE_WORD`` with the strobes of its size, and also updates the line if it hits. A load that follows a store of the same core sees that store. The caches are not coherent with each other or with the other core. Software keeps shared data in the uncached region, and runs ``FENCE.I`` after it writes instructions.

Performance
~~~~~~~~~~~

A core retires one instruction per cycle when its instructions hit in both caches and do not depend on a load or a multiply in the instruction just before them. A taken branch or jump costs two cycles, a load followed by a use of its result one (two where the use is a multiply or a division), and a division 34.

Pass-through
------------

``fabric_out`` equals ``fabric_in`` as sampled at the second rising edge of ``clk_fabric`` before, so the latency is exactly two ``clk_fabric`` cycles. The pass-through has no reset and is not affected by ``rst_core_n``, ``scan_en`` being low, or anything else in the cluster. Its first two outputs after power-up are unknown.

Scan
----

With ``scan_en`` high every register of the cluster shifts from ``scan_in[k]`` to ``scan_out[k]`` along chain ``k`` at each active edge of its clock (the falling edge of ``clk_shadow`` for the chain of error sample registers), and all clocks run at 25 MHz. The chains and their lengths are listed in the plan. Until they are stitched, ``scan_out`` is low and ``scan_in`` is unused.
