Protocol models
===============

The ordering, reset and rollback rules of the memory link, and the way a core's pipeline reads and writes its caches around a rollback, are checked by two Murphi models before their RTL is written. ``model/link.m`` models the link messages between two cores, the shared unit and the memory controller. ``model/pipeline.m`` models one core's pipeline cycle by cycle, with its stage registers, their history copies on the shadow edge, the cache macros and the shared side of ``core_link``. Both are explicit-state models checked by Rumur. ``make model`` builds and runs them outside CI, as described under Running the models.

Every register that the plan puts under rollback is held in the models as a main copy and a history copy. An error detected in the registers captured at an edge makes every main copy undefined, and any read of an undefined value is an error of the checker. A model therefore fails when a freeze or restore edge uses a value that the error may have upset, when a history copy takes such a value, or when a write into storage without a shadow takes one. A message or beat that the receiving state does not expect is an error as well.

The link model is not changed by the revised error sample, in which the history copies moved to ``clk_shadow`` and the banks are no longer stopped at the freeze edge. It has no cycle timing: a core's step copies its main registers into their history copies, which is what the shadow edge does one cycle later, and a core writes nothing into ``core_link`` while it is frozen or restored. The shared unit's view of the pointers through their decoders is the model's history value.

Link model
----------

The link model contains two cores, the two halves of each ``core_link``, the arbiter and packet framing, the response decoder with its single reply slot, the configuration registers and alarms, and a memory controller with a queue of two requests. All parts step independently, so every interleaving of their steps is explored. This covers every relative timing, including those that a cycle-accurate model would reach only with particular latencies.

Each core runs a fixed program of line reads, word reads and word writes to its own memory word. A core's step writes one request beat into its request buffer or reads one response beat from its response buffer, and copies its main registers into their history copies. The shared unit sees the request buffer up to the history copy of the write pointer and starts a packet only when all its beats are visible. It frees response entries up to the history copy of the read pointer. The shared side is never rolled back. A rollback can start after any step, including a second one during the freeze and restore of the first, and a restore can end in an uncorrectable history word, which stops the core. A reset of the ``clk_core`` domain can come between any two beats on either channel.

.. list-table:: Link model sizes
   :header-rows: 1

   * - Item
     - Size in the model
   * - cores
     - 2
   * - request buffer per core
     - 3 beats
   * - response buffer per core
     - 2 beats (a line is 2 beats)
   * - controller queue
     - 2 requests
   * - programs
     - Core 0 writes 1, reads a line, writes 0 and reads a word. Core 1 reads a line, writes 1 and reads a word. In run ``link_config`` core 0 writes 1 and reads a word, and core 1 reads a line.
   * - data
     - one bit per core
   * - errors per core
     - 1 (2 in run ``link_errors``)
   * - resets, stopped cores
     - at most 1 each per run (none in ``link_errors``)
   * - configuration packets
     - At most 2 per run, only in ``link_config``. Each is a write of 1 to ``ERROR_THRESHOLD`` or a read of ``ERROR_THRESHOLD`` or ``ERROR_COUNT``, of either core.

The model checks the following properties.

* Ownership. Every response beat carries its owner and the program step of its read, and the core checks both when it reads the beat. A configuration reply must match the outstanding configuration read.
* Order. The controller checks that each core's requests arrive in program order without gaps or repeats. Response beats are read in order.
* Data. A read returns the value of the core's last write before it, unless a reset has made that value unknown. A configuration read of ``ERROR_THRESHOLD`` returns the last value written before it.
* Framing. The controller and the cluster check that each beat is a header or a data beat as their receive state expects, so a partial packet left by a reset is found.
* Alarms. Every alarm raised is sent once and only once.
* Deadlock. Every rule uses up a finite budget or moves a transfer on, so the state graph has no cycles. The checker reports every state without an enabled rule, and the only rule enabled when all transfers are complete is the final one, so any other stuck state is a deadlock.

Pipeline model
--------------

The pipeline model is one core, cycle by cycle. It has the five stages F, D, X, M and W, the write-back register, the register file with write-through into D, the bypasses into X from the registers at the end of X and M, from the W stage and from the write-back register, the load-use interlock, the store pending register, the miss and refill sequence, the repeated read in M, and the macros' output hold with their last-read registers. The instruction cache always hits and its macro holds the program. The data cache has two sets and two ways with one one-bit word per line, and it keeps its tags and the LRU bit in a separate tag macro. The register file has two one-bit registers. The shared side of ``core_link`` and the memory controller answer a line read a fixed latency after the request becomes visible.

The abstract instruction set has an ALU instruction that inverts a register, a load and a store. Addresses 0, 1 and 2 share set 0, which initially holds 0 and 1 with way 0 as the next victim, and address 3 falls in the empty set 1. Every program of four instructions over the 18 instruction words is checked, with the run without an error recorded first.

The model follows the rollback sequence of the plan edge by edge. A core edge and the shadow edge 1.2 ns after it are one step, in which the history copies take the main copies' values from before the core edge, as the shadow copies hold them, unless the sample, the freeze flag or the resume flag closes them. The history banks of the two ``core_link`` pointers open only on their delayed enables, which are set at an edge that loads the pointer, and the model asserts that a closed history bank holds its main copy's value.

An error can be detected in the values captured at any running, restore or resume edge, up to two in a run. A second error can therefore restart a rollback from its restore edge or start a new one at any later edge. An error in the values captured at a freeze edge is masked in the design and is not offered in the model, in which every main copy is undefined from the error edge to the restore edge in any case. At the freeze edge the main copies capture undefined values, the macros' outputs become undefined because their reads are not stopped, no write into storage without a shadow is made, and the history is closed. At the restore edge the main copies take the history, the macros read the restored last-read addresses, no write is made, and the history is closed. At the resume edge the pipeline runs and the history is closed. The model checks the following properties.

* Results. Every register-file write and every link write carries the value of a sequential execution of the program. Instructions retire in program order. At the end, the register file and memory equal the sequential result, every valid cache line equals memory, and every store has been sent once.
* Order. Link requests arrive in program order without repeats.
* Cost. Every retirement and every line-read request comes exactly as many cycles after the same event of the run without the error as the rollback lost. That is three cycles for one error, five when a second error comes at the restore edge, and three more for a second error at the resume edge or later. While a line read is outstanding during the rollback, the event comes no earlier than without the error and no later than the lost cycles.
* Progress. The program completes within 60 cycles.

Decisions taken in the models
-----------------------------

The following rules were not stated in the plan or the interface and were decided while writing the models. They are part of the specification.

.. list-table::
   :header-rows: 1

   * - Subject
     - Rule
   * - bypass from W
     - The bypass from W into X carries the load result formed in W, after way select, merge and alignment. A load followed by a use of its result then costs one cycle, as the interface states.
   * - stall propagation
     - A consumer must never reach X while its load is in M, past the load-use interlock in D. The model keeps every bubble (a stage that holds holds every stage before it). The RTL lets bubbles close up and repeats the load-use check in X instead, which the model does not cover.
   * - held operands
     - While X holds, its operand registers take the forwarded value at every edge at which it is available, because the producer may leave the bypass range before X moves on.
   * - load after a store
     - W merges the word of the store pending register when its address matches the load, as well as the match registered at the end of M. The pending register as it stands during W takes precedence, because it holds the newer store.
   * - repeated read in M
     - While an instruction waits in M, every write into the set that it has read, by a refill or by a drain of the pending register, makes M read that set again before the instruction moves on.
   * - refill edge
     - A load or store that would enter M at the edge at which the refill writes the cache macros waits one cycle in X.
   * - full pending register
     - When a store that hits leaves W while the pending register still holds a store, the older store drains at that edge, and a load or store that would enter M at that edge waits one cycle in X.
   * - replacement
     - The LRU bit is written only by a refill, which makes the refilled way the most recent.
   * - restore address
     - At the restore edge every cache macro reads the address held in the history copy of its last-read register.
   * - response reservation
     - A core sends a read when no read is outstanding. No count of response entries read but not yet freed is needed, because the request becomes visible to the shared unit only after the history copy of the read pointer has passed every entry read before it.
   * - shared packets
     - If an alarm and a configuration reply are both waiting, the round-robin order decides. Alarms go out lowest core first and, within one core, cause 2 before cause 1. The link model keeps a fixed order of its own (see What the models leave out).
   * - controller reset
     - At a reset the memory controller clears its outstanding configuration read and discards every read it has accepted and not answered. Writes it has accepted may be performed or dropped, but before any request received after the reset.
   * - error count
     - Every freeze counts one error, so a rollback that restarts counts twice.
   * - resume edge
     - The history is also closed at the shadow edge that follows the resume edge. It would take back the value that it already holds, and correction events, which are counted from the history captures, would be counted twice.

Counterexamples
---------------

Each counterexample below was found by a model, either on the plan as first written or on a seeded fault that reverses one rule. On the revised error sample the design runs found no error, and a seeded fault of each of its new rules (``pipeline_fault11`` to ``pipeline_fault15``) was found. The seeded faults are kept in the models (constant ``FAULT``), and ``make model`` requires the checker to find each of them. Each counterexample is to be covered by the named testbench run and scenario.

.. list-table::
   :header-rows: 1

   * - Model run
     - Case
     - Rule
     - Testbench run and scenario
   * - ``pipeline_fault1``
     - A store directly followed by a load of the same word returns the old word, because the load reads in M while the store is still in W.
     - load after a store
     - ``caches``: store then load of one word with 0 to 3 instructions between, word and sub-word stores
   * - ``pipeline_fault10``
     - A store hit, a load that misses in the other set and a load of the stored word: the pending register drains while the second load waits in M, and that load returns the old word.
     - repeated read in M
     - ``caches``: store hit, load miss in the other set, load of the stored word
   * - ``pipeline_fault8``
     - A load miss, a load of the refilled set and a use of the first load's result: the use waits in X while the first load leaves the write-back register, and then reads a stale operand.
     - held operands
     - ``caches``: load miss, load of the same set, use at distances 1 to 3
   * - found while writing the pipeline model
     - A load miss followed by a load and its use: with bubbles closing up, the use reaches X while its load is in M.
     - stall propagation
     - ``caches``: load miss, then a load and its use at distance 1
   * - ``pipeline_fault9``
     - A load miss in set 1 followed by a store and a load in set 0: the store enters M at the refill edge and takes an SRAM output that was not read for it.
     - refill edge
     - ``caches``: load or store one and two instructions after a missing load
   * - ``pipeline_fault2``
     - A load miss followed by a store to the missing line. The store read the set before the refill, sees a miss, and the refilled line keeps the old word, which a later load returns. This is the case of design review item 2 with the store to the refilled line instead of the replaced one.
     - repeated read in M
     - ``caches``: the sequence of design review item 2, and a store to the line being refilled
   * - ``pipeline_fault4``, ``pipeline_fault7``
     - A restore that does not read the instruction or data macros again leaves the output of a later read, so an instruction is lost or repeated (design review item 8). With the macros' reads not stopped at the freeze edge, that output comes from an address computed from the upset state.
     - restore address
     - ``rollback``: injection during a fetch stall, right after a store and right after a refill
   * - ``pipeline_fault5``
     - A restore from the main copy of the last-read register reads the address of the edge being undone.
     - restore address
     - ``rollback``: injection at the edge after a fetch that follows a stall
   * - ``pipeline_fault6``
     - A register-file write at the freeze edge takes the upset write-back register (design review item 6).
     - writes gated by the sampled error and the freeze flag
     - ``rollback``: injection into the write-back register and the destination field
   * - ``pipeline_fault13``
     - A register-file write at the restore edge takes the write-back register's value captured at the freeze edge, which was computed from the upset state.
     - writes blocked by the freeze flag
     - ``rollback``: main-copy injection into the destination of the M/W register one edge before it moves to the write-back register, every register checked after the replay
   * - ``pipeline_fault11``
     - A history that the sample does not close takes the upset values of the error edge at the shadow edge after the freeze edge, and the restore loads them.
     - history closed by the sample
     - No single injection reaches it, because the history takes a shadow copy's injected bit as a correctable word, and only a transient caught by the shadow copy alone makes it fail. It needs an assertion in ``rollback_control`` that the history gates are closed at the shadow edges after a set sample, freeze flag or resume flag.
   * - ``pipeline_fault12``
     - A history that the freeze flag does not close takes the values captured at the freeze edge, and the shared unit reads a request pointer computed from the upset state.
     - history closed by the freeze flag
     - ``rollback``: main-copy injection into the ``core_link`` write pointer in the cycle before a request write, link traffic checked
   * - ``pipeline_fault14``
     - The single delayed enable of the request write pointer is lost after a store's entry is written. The history stays behind, and a rollback in the next cycle restores the pointer behind a store that has already left the write-back register, so the store is never sent (design review item 22).
     - two ORed copies of the delayed enable
     - ``late_upsets``: copies 11 and 12 after a move of the request write pointer, alone and before a main-copy fault, every store sent once
   * - ``pipeline_fault15``
     - An upset of the request pointer's shadow copy after the sample, with check bits computed from the shadow output, gives the history a valid wrong pointer, and the shared unit reads it (design review item 21).
     - check bits from the shared D input, captured in the shadow bank
     - ``late_upsets``: copy 13 into the request write pointer around its moves, link traffic checked
   * - ``link_fault1``
     - A second configuration read back-pressured by a full reply slot, behind an alarm in the link register, stops both channels when the controller takes no request while its response waits (design review item 5).
     - one configuration read outstanding, and ``mem_rsp_ready`` never depends on the request channel
     - ``link``: configuration reads under request back-pressure with an alarm waiting
   * - ``link_fault2``
     - The shared unit that reads the main copy of the write pointer uses its upset value during a rollback, and can send a beat that the rollback withdraws (design review item 3).
     - request visibility by the history copy
     - ``rollback``: injected error at every edge of a write packet
   * - ``link_fault3``
     - The shared unit that frees response entries by the main copy of the read pointer uses its upset value during a rollback, and can overwrite a beat that the core reads again after the restore (design review item 3).
     - freeing by the history copy
     - ``rollback``: injected error at every edge of a refill
   * - ``link_fault4``
     - A controller that keeps its outstanding configuration read across a reset waits forever for a reply that the reset discarded.
     - controller reset
     - ``reset``: reset with a configuration read outstanding, then a configuration read in the first cycle after the reset
   * - ``link_fault5``
     - A controller that answers a read accepted before a reset sends data after the reset that overruns the response buffer of a core with no read outstanding.
     - controller reset
     - ``reset``: reset with a line read accepted and not answered, then a read in the first cycle after the reset
   * - ``link_fault6``
     - A controller that serves a core's newer request first returns data older than the core's last write.
     - the controller serves each core in order
     - ``link``: write then read of one word by each core, both cores at once

The rule that the pending register drains before a refill's first write holds by itself in the pipeline model, since the port is free while W waits for the line. A seeded violation was never reached, so the rule is covered by a testbench assertion instead.

Results
-------

The figures below are from the last ``make model`` run, on three threads of a machine shared with other jobs, with the models as they stand here. They are counts of an abstract model, not of the design.

.. list-table::
   :header-rows: 1

   * - Run
     - Constants
     - Result
     - States
     - Rules fired
     - Time (s)
   * - ``link_transfer``
     - full programs, 1 error per core, 1 reset, 1 stop
     - no error
     - 7,210,020
     - 32,289,215
     - 42
   * - ``link_errors``
     - full programs, 2 errors per core
     - no error
     - 1,487,340
     - 7,506,185
     - 8
   * - ``link_config``
     - short programs, 1 error per core, 1 reset, 1 stop, 2 configuration packets
     - no error
     - 23,611,244
     - 109,019,954
     - 134
   * - ``pipeline``
     - line read latency 1, 2 errors
     - no error
     - 37,792,482
     - 47,079,718
     - 147
   * - ``pipeline_latency``
     - line read latency 3, 2 errors
     - no error
     - 44,332,203
     - 54,744,975
     - 165

In the same run every seeded fault run found its error, each within 78 seconds, and the whole target took 22 minutes including compilation. The link model is unchanged, and its state counts are those of its earlier runs. The pipeline model of the first form of the scheme had 39,689,370 states at latency 1. The second error at any later edge adds states, and the values that only a seeded fault reads, which the model no longer keeps in the other runs, took some away.

What the models leave out
-------------------------

The models were cut to stay within five minutes a run, and the following is not checked by them.

* Link model. Back-pressure inside a core, the instruction side, word and line reads of the same core in flight together, sub-word strobes, more than one memory word per core, headers with a core index of 2 or more and unknown opcodes, error injection packets, the ``CACHE_ENABLE`` and ``STATUS`` registers, the cycle timing of reset release (``mem_rsp_ready`` after edge R+2), and the order of the shared unit's own packets, which the model sends in a fixed order (a waiting configuration reply first, then alarms in core order, cause 1 before cause 2). Configuration traffic is checked only with the short programs, and a second error during a rollback only without resets and stops.
* Pipeline model. Branches, jumps, exceptions and interrupts, the multiplier and divider, SEC-DED correction cycles and uncorrectable words, instruction-cache misses and FENCE.I, sub-word accesses, uncached addresses, lines of more than one word, link back-pressure (the request buffer never fills in these programs), errors in history copies, ``mcycle`` and its reads, and more than two errors in a run. Programs are four instructions long, so a store and a load of the same word are at most three instructions apart.
* Delayed enables and late upsets. Only the two ``core_link`` pointers have modelled delayed enables. The history of every other field is taken at every open shadow edge, which gives the same values as long as its delayed enable is right, because a closed bank's history already holds its main value. An upset of a delayed enable and an upset of a shadow copy after the sample point appear only in the seeded fault runs ``pipeline_fault14`` and ``pipeline_fault15``. In the design, one upset of a delayed enable cannot change the OR of its two copies, and a late shadow upset reaches the history as a correctable word, which the model represents by the right value, so in the design runs such an upset is the same as an error detected at the next edge.
* Cost check. Once a rollback has overlapped an outstanding line read, every later event of that run is checked only against the bounds of no earlier and no later than the lost cycles.
* Both models. The residual window after the sample point for main copies, the shadow clock and its timing, SEC-DED of the history and of the shadow bank's check bits (a history value is the corrected one), and the triplicated registers, which are taken as never failing.

Running the models
------------------

``make model`` needs Rumur (Debian package ``rumur``). For each run it copies the model into ``build/model``, sets the run's constants, generates the verifier, compiles it with ``cc -O2 -mcx16`` and runs it on three threads (``MODEL_THREADS``) under a limit of 300 seconds. The target fails when a design run finds an error, when a seeded fault run does not find its error, and on a time-out, a crash or a missing summary. ``build/model/summary.txt`` lists the states, rules fired and time of every run, and each run's log holds its counterexample trace.
