Verification
============

The testbench ``monywa_tb`` drives ``monywa_cluster`` only through its ports and checks everything that the interface specification says can be seen there. It was written from the interface specification and the plan, and it reaches nothing inside the design. Faults are injected only through the ``INJECT`` configuration register.

Testbench
---------

The bench generates ``clk_core`` with the period given by ``+period_ns`` (8.0 ns by default), ``clk_fabric`` at 10.0 ns with a phase of its own, and ``rst_core_n`` at the falling edge of ``clk_core``. The RTL has no delays, so a shadow copy clocked 1.2 ns after its main copy would take the value of the next cycle. ``clk_shadow`` therefore runs in phase with ``clk_core`` by default, and ``+shadow_lag_ns`` sets a lag for a netlist whose cells carry delays. The 1.2 ns relation itself is held by static timing. ``scan_en`` and ``scan_in`` are held low.

A memory controller model serves the link as the integration notes require. It serves each core's requests in order and answers a read with the memory contents at the edge that took the request. It keeps at most one ``CONFIG_READ`` outstanding, discards partial packets and pending responses when ``rst_core_n`` is low, and can hold ``mem_req_ready`` low at random or for a stretch, insert idle cycles between response beats, and stop a packet between two beats. It checks every request beat against the packet format, the valid and ready rules and the one-read-per-core rule. It also checks that ``mem_req_data`` does not change while ``mem_req_valid`` is low. The interface specification states the hold only while a beat waits, so this check goes beyond it and follows what the design does.

The reference model is an instruction-set model of one core in SystemVerilog (RV32IM, the machine-mode CSRs, traps and interrupts of the interface specification) with a model of the data cache's tags and replacement, and a model of the shared unit's configuration registers, counters and alarms. The model of each core runs in step with the requests that its core sends. Every ``WRITE_WORD`` and every data-side read is compared, in order, with the model's next request. The model takes read data from the responses of the controller, so stale lines and the sharing rules between cores need no separate model. Values that the model cannot know, such as ``mcycle``, are marked unknown and their stores are compared by address and strobes only. A register that holds a value read from ``mcycle`` is marked as such, and so is a store of it. Instruction fetches are checked for their address range and kind only. At the end of a run the memory written by the cores is compared with the model's writes, and the alarms sent are compared with the model's alarms.

Test programs are built at run time by an assembler written in SystemVerilog and kept as include files with the test cases. A program talks to the bench through a sync word in uncached memory. A write there asks the bench to raise or lower an interrupt pin, to change ``CACHE_ENABLE``, to arm a planned injection, to mark a point in time or to hold the next read, and a read there waits until the bench releases it.

Runs with injected faults repeat the program of a run without faults and compare the two, request by request: the same requests in the same order with the same contents, each later by the cost of the faults that fired before it. A fault within the 20 cycles before a request may or may not have reached it. A store of a value read from ``mcycle`` must carry, beyond the difference in start time, the cost of the rollbacks before the read, since the interface specification counts every cycle in ``mcycle``. Where the core waits for a response during a rollback, every delay from zero to the cost is accepted.

Runs
----

Each run is one ``+test=NAME`` entry of the bench. The pass-through is driven with new data at every ``clk_fabric`` edge and checked in every run, including the core resets of ``reset``. The reset rules of the link (nothing moves in reset, ``mem_rsp_ready`` low until edge R+2 and high from then on) are checked at every edge of every run.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Rule or review finding
   * - ``workload``
     - Both cores run a window of 520 independent instructions twice, the second time with warm caches. The programs read ``mcycle`` and ``minstret`` around the window, and the bench prints ``FIGURE ipc_peak`` as the lower of the two cores' instructions per cycle, which must reach 0.99. All results are compared with the model.
     - peak throughput of one instruction per cycle, and the activity for power
   * - ``isa``
     - Random arithmetic, multiply, divide and load sequences whose sources were written 1 to 5 instructions before, with division by zero and overflow. Every load and store size at every offset, cached and uncached, and loads used 1 to 3 instructions later. All branches and jumps, every CSR, ``ECALL``, ``EBREAK``, illegal instructions and CSR accesses, misaligned loads, stores and jump targets, and ``MRET``. A store and a branch that is not taken with the rd field of each register in turn, after which every register is read. ``minstret`` read after instructions whose immediates equal the counter addresses, then written, set, cleared and carried into ``minstreth``, where a write replaces the count of its own instruction.
     - the cores in the interface specification, review findings 1 and 13
   * - ``caches``
     - Replacement in a set, a store and then a load of one word (also sub-word stores) with 0 to 3 instructions between, the same after a store that misses, the refill of a set that the next store has read, execution from uncached memory, ``FENCE.I`` after a store into code, a store that rewrites the instruction directly after ``FENCE.I`` in the same cached line, disable, store, enable and load of the data cache, disabling and enabling the instruction cache, and an enable of the instruction cache while the instructions after the enable's wait come from a valid line whose word was rewritten while the cache was disabled.
     - memory and caches in the interface specification, review findings 1, 2 and 14
   * - ``interrupts``
     - The three interrupts of each core raised together (taken external, software, timer), masking by ``mie``, pending with ``mstatus.MIE`` clear and taken once it is set, each source alone, ``mip`` against the pins, and a bound of 150 cycles from a pin to its handler.
     - interrupts in the interface specification, review finding 12
   * - ``link``
     - Random back-pressure and idle beats, every configuration register and undefined indices, the count and threshold of each core written with values of their own and every register of both cores read back, a second ``CONFIG_READ`` while a reply waits (discarded), the arbitration bound for a waiting reply and fairness between the cores after a long stop of the request channel, configuration reads while few requests are taken, unknown opcodes and core indices out of range with data beats that look like headers, alarms at the threshold and again after a write of the count, and a saturating count. At the end the request channel stops twice while a reply waits, once with both cores and once with core 0 alone filling their request slots, and after it reopens every packet but the first must come from the next source in round-robin order.
     - link, ordering, configuration registers and alarms in the interface specification, review finding 5
   * - ``reset``
     - ``rst_core_n`` low in mid-traffic between the header and the data beat of a request (for one edge only), between the beats of a line response and of a ``CONFIG_WRITE``, and for 20 edges. After each reset a response beat presented before edge R+3, or in the cycle after R+2, must move exactly at edge R+3. The programs start again and finish against the model, and the pass-through is checked throughout.
     - reset in the interface specification, review findings 4, 11 and 17
   * - ``rollback``
     - One fault in the main copy and one in the shadow copy of every protected field, fired while the cores run loops that hit. Every later request must come exactly three cycles later per fault than in the same run without faults, with the same contents, every ``mcycle`` value stored after a rollback must be three cycles later per rollback, and ``ERROR_COUNT`` must rise by one per fault. Six more passes fire a pair of faults for every field. In the first two, the history data bit and then the history check bit is inverted at the freeze edge of a rollback that a fault in the next field's main copy starts, and the restore corrects the word. In the third, the check bit of the shadow bank is inverted one edge before a fault in the same field's main copy, so the history takes it and the restore corrects it. In the last three, a rollback starts at edge j and a second fault lands at the freeze edge j+1, the restore edge j+2 or the resume edge j+3, in the main copy for one core and in the shadow copy for the other, alternating by field. A pair costs exactly 3, 3, 3, 3, 5 and 6 cycles in these passes and counts 1, 1, 1, 1, 2 and 2 errors, and no core stops.
     - error injection, the cost of a rollback and of a restarted one, and ``mcycle`` in the interface specification, review findings 6, 7, 8 and 24
   * - ``late_upsets``
     - Each core runs 59 passes of five parts, each after a sync read that the bench releases, and the bench times the faults of every pass but the first from that release. Each pass first writes ``mcycle``, and every value read from it later in the pass must lie within the pass's cycles of the value written. It also writes ``mie``, so that every field that the run upsets is written in every pass. The parts are a write of ``mtvec`` followed by a trap through it, a write of ``mscratch`` read back nine instructions later, a division, a load that misses with a store behind it, and a store between two reads of ``mcycle``. A late upset of the shadow copy (copy 13) is fired at each edge around the write of ``mtvec``, in the F/D register during the division, in the X/M and M/W registers while the load waits for its line, and in the request write pointer around two moves. It must cost one rollback of exactly three cycles, or up to three while the core waits, wherever the field holds at the next edge, and nothing at the edge before a write. Each copy of the delayed history enable (copies 11 and 12) is upset at each edge around the write of ``mscratch`` and around the pointer moves, alone or two edges before a fault in the field's main copy whose restore takes the field from its history. The check bits of the shadow bank (copy 10) are upset the same way, three edges before the fault in the main copy. One copy of the triplicated ``mcycle`` is upset at the edges around its two reads. In eleven fields that hold during the division (``mstatus``, ``mie``, ``mtvec``, ``mscratch``, ``mepc``, ``mcause``, ``mtval``, ``minstret``, and the core's two link pointers and reservation count), a fault of the shadow copy and then a history data bit, or of the main copy and then a history check bit, each in each core, must cost two rollbacks, since the first fault leaves the history word alone and the restore that a third fault starts corrects the one bit. Every pass must send the requests of the run without faults with the same contents, later by the cost of its faults, and ``ERROR_COUNT``, read before each pass, must rise by the pass's rollbacks. Last, short runs invert a history data bit and a history check bit of each of these fields but the request write pointer during the division, and the check bit of the shadow bank of ``mscratch`` at its write and then a history data bit. The fault in the main copy that follows must stop the core with ``ALARM`` cause 2, ``STATUS`` bit 0 and one count, and the core must send nothing after it stopped.
     - detection and rollback in the plan, ``mcycle`` and error injection in the interface specification, review findings 21, 22 and 24
   * - ``rollback_events``
     - One fault, in the main or the shadow copy, at a line read request, during the wait for a line, at each beat of the line response, at the header and the data beat of a write, during a divide, during a long wait on a response and at each beat of a word response. Against the same run without a fault, the cost must be at most three cycles while the core waits and exactly three otherwise.
     - the cost of a rollback, review findings 3 and 8
   * - ``refill_upsets``
     - Core 0 calls two cold lines of one instruction cache set, which fill way 0 and then way 1, and calls both again from the cache. Each call misses at the first word of its line. One fault is fired at each edge from two edges before the first response beat of a refill to 14 edges after it, in the last read address, the write register and the controller of the instruction cache and in the response read pointer, in the main and the shadow copy in turn. At the restore edge the macros read that first word again while the write register may hold a later word of the refill, so a write that the freeze flag does not stop overwrites a word that the refill has already written, and the refetch then reads it. Against the same run without a fault, every later request must come exactly three cycles later once the cache has taken the first beat (three edges after it reaches the link) and at most three cycles later before, and ``ERROR_COUNT`` must rise by one.
     - writes into storage without a shadow and the cost of a rollback in the plan, review finding 6
   * - ``secded``
     - The register file (an error read and corrected once, one overwritten, index 0, then every register of both cores, where x31 is overwritten before it is read), a data cache word and tag, an instruction cache word and tag, each fetched again after it was corrected, an instruction cache tag fault armed before ``FENCE.I`` (it lands in the first entry of the invalidation, both ways of set 0, and two misses in that set count it once), a history data bit alone, a history data bit or check bit followed by a rollback, and a double history error that stops core 0 and sends ``ALARM`` cause 2. ``ERROR_COUNT`` is read after each part and ``STATUS`` at the end, and core 0 must send nothing after it stopped.
     - errors, alarms and injection in the interface specification, review finding 6
   * - ``triplicated``
     - One fault in each copy of every triplicated register of each core (copy 9, ``mcycle`` included) and of the shared unit (copy 14), the reset registers included, while both cores run with misses. The timing and contents of every request must equal those of the run without faults, the stored ``mcycle`` values among them, and the counters, status and cache enables must be unchanged.
     - triplicated registers, cases 1 to 3 of the second review

How to run
----------

The sign-off command builds the bench with the design and runs every entry::

    signoff run signoff/monywa_cluster.toml --only design,bench

One run can be repeated with ``+test=NAME``, and ``+trace`` prints every packet on the link and every request of the model.

Mutation testing
----------------

The sign-off run of the lock, design, bench and mutant checks on the bench at commit 15738b5, which added ``refill_upsets``, caught 27 of the 30 mutants drawn over all modules (90.0%, against a bar of 85%) and 18 of the 20 drawn in control logic (90%, against 70%). It proved three more to change no output and set one aside by its rule for RAM pins and scan mode, without proof (mutant 0, in the shared unit's injection decode). Its twelve runs took 14.8 s of simulation together in Verilator, and ``refill_upsets`` took 1.8 s of them. Coverage was not part of that run. A separate run of the lock, design, bench and coverage checks on the same bench passed, with 851 of 857 lines (99.3%) and 412 of 418 branches (98.6%) reached.

Mutant 6, the error sample stuck at 1 in the instruction cache's way-0 data bit mask of core 0, survived flow_run25's whole sign-off (25 of 30, 83.3%) and a repeat of the mutant check alone on the bench at commit ec63455 (26 of 30, where mutant 0 was set aside). No run then rolled back during an instruction refill. ``refill_upsets`` now fails on it at edge 5 of the refill of way 0. The word that the restore edge wrote over the first word of the line has the check bits of that first word, so the refetch finds it uncorrectable, drops the line and reads it again. The run sees one ``READ_LINE`` more than without the fault and an ``ERROR_COUNT`` of 2 instead of 1. At edges 6, 7 and 9 the first instruction of the line executes as another one, and the model sees a wrong stored value instead. Run one edge at a time from edge -2 to edge 22, edges 5 to 9 of the way-0 refill fail on the mutant, and every other edge and every edge of the way-1 refill pass. In flow_run28's whole sign-off (``make signoff`` at commit 4e5458e) the mutant check caught it and passed with 27 of 30 (90.0%) and 18 of 20 in control; the survivors there were 2, 18 and 32, and 106 and 109 in control, with mutant 0 set aside by the command's rule. The whole sign-off runs of flow_run46, flow_run49 and flow_run50 gave the same figures and the same survivors.

In flow_run57's whole sign-off, as in flow_run56's on the same RTL, the mutant check caught 26 of 30 (86.7%) and 18 of 20 in control logic. The survivors are mutants 0, 2, 18 and 19 over all modules and 106 and 109 in control logic. Each is one of the faults listed at the end of the next section, which no test at the ports reaches. Mutants 0 and 19 send an injected fault to a copy of another triplicated register than the one addressed, which the vote hides. That follows from the RTL and was not simulated.

What is not checked
-------------------

The 1.2 ns phase of ``clk_shadow`` is not simulated, because the RTL has no delays. An upset of a shadow copy after the error sample point is injected (copy 13), but an upset of a main copy there is not, since it passes unseen by design. Two inverted bits in the history word of the request write pointer are not injected. The shared unit reads that history, and the interface specification does not say what the link carries once the core has stopped on it. The folding of the word address into the data check bits and of the set index into the tag parity cannot be reached from the ports, so it is not checked. Instruction fetches are checked for their address range only, and the replacement in the instruction cache is not modelled. The time from an interrupt pin to ``mip`` is bounded loosely rather than checked to the edge. ``minstret`` is compared exactly only until the first exception, and ``mtval`` after ``ECALL`` and ``EBREAK`` is not compared. Scan shift is not exercised by this bench.

The pair passes of ``rollback`` and ``late_upsets`` need two faults a few edges apart, so the second ``INJECT`` data beat moves as early as the edge before the first fault fires. The interface specification says that a write of ``INJECT`` replaces a fault that has not fired yet. At that edge the first fault has already left its delay counter for the shared unit's fire register, and the bench expects both faults to fire at their own edges.

Some faults cannot be seen at the ports, so no test of this bench reaches them:

* one copy of a triplicated register, or of a reset register, that is wrong for any length of time, because an injection can upset only one copy at a time and the vote hides a single copy;
* one wrong check bit in a history word whose data bits an injection cannot reach (bits 32 and up of a field), because the decoder treats a single check bit error as harmless;
* a register file row that is written at the falling edge of ``clk_core`` instead of the rising one, because the only write that this lets through is the one held by the sampled error, and the replay writes that row again before any read;
* a cache word whose check bits alone are wrong, or that has two wrong bits, because every injection into a cache word inverts one data bit;
* a history decoder of the link request register that always inverts one bit of its output, because a restore that loads a waiting packet writes it into a request slot whose own check bits correct that bit before the packet is sent;
* a cache write that the error sample fails to stop at the freeze edge, because the write register then holds a value computed before the fault, so the rollback writes the same value at the same address again. An injection inverts only bit 0 of a field, which in the write register is the LRU bit, so the write's address, way and data cannot be upset from the ports. Only the write at the restore edge, which the freeze flag stops, goes to another address (the last read address), and ``refill_upsets`` reaches that one;
* a tag macro write that the freeze flag fails to stop at the restore edge, because the last read address then lies in the set that the refill writes, and the tag write held in the write register is that refill's own or an invalidation of that set, which the rollback repeats, or a step of an invalidation sweep, which clears every set anyway. This follows from the RTL and was not simulated.
