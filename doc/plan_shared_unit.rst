Shared unit
-----------

The shared unit sits between the cores and the memory link in the north gap between the two halves. It is made of the units below, all in the ``clk_core`` domain except the pass-through and the shadow reset registers.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Contents
   * - ``u_reset_control``
     - ``reset_control``
     - three reset registers on ``clk_core``, three on ``clk_shadow``, their votes
   * - ``u_link_port``
     - ``link_port``
     - response input register, response ready, two-entry request output stage
   * - ``u_cluster_link``
     - ``cluster_link``
     - arbiter, response framing, configuration registers, error counters, alarms, injection, reply slot
   * - ``g_interrupt[c].u_interrupt``
     - ``tmr_register``
     - interrupt port register of core ``c``
   * - ``u_fabric_pipe``
     - ``fabric_pipe``
     - pass-through registers ``stage1`` (west) and ``stage2`` (east)
   * - ``g_core[c].u_core``
     - ``core``
     - core ``c``, from a generate loop over ``NUM_CORES``

Every piece of control state is a ``tmr_register``. Its three copies reload the voted value at every edge, so an upset of one copy lasts one cycle and never reaches the vote. The fields of a beat that frame a packet (``opcode``, ``core``, ``beats`` and ``register``) are triplicated in the response input register and in both entries of the request output stage, so that one upset in the link's registers can neither lose the framing of either channel nor turn a packet into a configuration write.

Port registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Register
     - Kind
   * - ``rst_core_n``
     - ``u_reset_control.core_copy0`` to ``core_copy2``
     - three plain registers, voted
   * - ``mem_rsp_valid``
     - ``u_link_port.u_response_valid``
     - triplicated, loaded with ``mem_rsp_valid`` and ``mem_rsp_ready``
   * - ``mem_rsp_data[63:55]``, ``[47:40]``
     - ``u_link_port.u_response_frame``, ``u_response_register``
     - triplicated
   * - other ``mem_rsp_data`` bits
     - ``u_link_port.response_data``
     - plain
   * - ``mem_rsp_ready``
     - ``u_link_port.u_ready``
     - triplicated, loaded from ``u_ready_arm``
   * - ``mem_req_valid``
     - ``u_link_port.u_output_valid``
     - triplicated
   * - ``mem_req_data[63:55]``
     - ``u_link_port.u_output_frame``
     - triplicated
   * - other ``mem_req_data`` bits
     - ``u_link_port.output_rest``
     - plain
   * - ``mem_req_ready``
     - none
     - reaches the load enables of the request output stage only
   * - ``irq_external``, ``irq_timer``, ``irq_software``
     - ``g_interrupt[c].u_interrupt``
     - triplicated, bits external, timer, software
   * - ``fabric_in``, ``fabric_out``
     - ``u_fabric_pipe.stage1``, ``stage2``
     - plain, on ``clk_fabric``

A triplicated output reaches its pin through the two-level majority gate of its register, which is the only logic between the flops and the pin. ``mem_req_ready`` selects between the two entries of the output stage and never reaches the arbiter. The arbiter sees only whether the second entry is empty, which is registered. The output register therefore takes a new beat at every edge at which ``mem_req_ready`` is high, and the request channel moves one beat a cycle.

Reset registers
~~~~~~~~~~~~~~~

The three ``clk_core`` reset registers and the three ``clk_shadow`` reset registers each sample ``rst_core_n``. An injected fault clears one copy for one cycle. Clearing stands in for inversion, because a fault only fires while ``rst_core_n`` is high, and it keeps a low pin low while the injection logic is still unknown at power-up. A fault aimed at a ``clk_shadow`` copy passes through a plain ``clk_core`` register first and reaches the copy through a single AND gate, under the shadow multicycle like the pin. The two votes are ORed with ``scan_en``.

Arbitration
~~~~~~~~~~~

The arbiter has ``NUM_CORES`` + 2 sources in the order core 0, core 1, the reply slot and the alarms. A core's source is ready when its ``core_link`` presents a header, which it does only once every beat of the packet is buffered. The reply slot and the alarms each send a header and one data beat. When no packet is in progress the arbiter grants the first ready source in round-robin order after the source granted last, and core 0 comes first after reset. A single triplicated register holds the source granted last, which is also the owner of the channel while a packet is in progress, and a triplicated flag marks that state. The granted source keeps the channel until its last beat has entered the output stage. The next packet can start in the following cycle, so packets follow each other without an idle beat.

The alarm source serves the lowest core first and, within one core, cause 2 before cause 1. The alarm being sent is held in a triplicated register from its header to its data beat, so an alarm raised in between cannot change the packet. An alarm packet has zero in its ``register`` and ``address`` fields, and a configuration reply has zero in its ``address`` field and in bits 63:32 of its data beat.

Response framing
~~~~~~~~~~~~~~~~

A triplicated framing state (mode, beats remaining, core and register) marks each beat in the response input register as a header or a data beat. A header's fields decide what happens to the data beats that its ``beats`` field counts.

.. list-table::
   :header-rows: 1

   * - Header
     - Action
     - Data beats
   * - ``READ_DATA``, ``core`` below ``NUM_CORES``
     - none
     - each delivered to core ``core`` with its check bits
   * - ``CONFIG_WRITE``, ``core`` below ``NUM_CORES``
     - none
     - the first is written to register ``register`` of core ``core``, any further ones are discarded
   * - ``CONFIG_READ``, ``core`` below ``NUM_CORES``
     - fills the reply slot if it is empty, otherwise discarded
     - discarded
   * - any other opcode, or ``core`` of ``NUM_CORES`` or above
     - discarded
     - discarded

A header whose ``beats`` field is zero is a packet of one beat, so a ``CONFIG_WRITE`` without a data beat writes nothing. The check bits that go to the cores are computed from the response input register by two ``secded_encode`` instances, over bits 31:0 and 63:32.

The reply slot takes the value of the register at the edge after the ``CONFIG_READ`` header is taken. A count that changes at that same edge is therefore returned as it was before the change. The slot is freed when the reply's data beat enters the output stage.

Counters, alarms and injection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each core's error event and correction event are sampled by a triplicated register, and the count rises by the number of pulses sampled, saturating at 0xFFFF. A configuration write that takes effect at the same edge as an increment is applied first, so the count becomes the written value plus the increment, and the threshold test uses the written count or threshold. The alarm of cause 1 is raised when an increment carries the count from below a non-zero threshold to the threshold or above. Because both events of one cycle step the count by two, a count can pass the threshold without equalling it, and the alarm then carries the new count. A write of ``ERROR_COUNT`` or ``ERROR_THRESHOLD`` allows the next alarm of cause 1 and clears ``STATUS`` bit 1, but an alarm that is already waiting is still sent. ``STATUS`` bit 1 is set when an alarm's data beat enters the output stage.

``core_stopped`` is sampled by a triplicated register. ``STATUS`` bit 0 is set one edge after the sample and stays set until reset. The alarm of cause 2 is raised at the same edge, and its data beat carries the count as it stands when the beat leaves the arbiter.

A write of ``INJECT`` with ``delay`` zero loads the fire register directly. Otherwise it arms the fault and loads a triplicated counter with ``delay`` - 1, which counts down once a cycle. The fire register is loaded when the counter reaches zero and holds ``inject_valid`` for the cycle that ends at the firing edge. Copies 0 to 13 go to the core, copy 14 goes to the shared unit, and copy 15 fires nothing. A write of ``INJECT`` replaces a fault that is armed and has not yet fired. A read of ``INJECT`` returns ``copy`` and ``field`` as written, bit 31 set from the write until the firing edge, and zero in the ``delay`` field.

Latencies
~~~~~~~~~

Edge T is the edge at which the named beat moves at the pins.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Edges
   * - response data beat at T
     - written into the core's response buffer
     - T+1
   * - ``CONFIG_WRITE`` data beat at T
     - register holds the new value, ``cache_enable`` at the core
     - T+1
   * - ``CONFIG_READ`` header at T
     - reply header and data beat move, on an idle request channel
     - T+3 and T+4
   * - ``INJECT`` data beat at T
     - firing edge
     - T + ``delay`` + 2
   * - error or correction pulse in the cycle that ends at edge E
     - count updated, alarm of cause 1 raised
     - E+1
   * - alarm raised at edge E
     - alarm header and data beat move, on an idle request channel
     - E+2 and E+3
   * - core beat taken from ``core_link`` at edge E
     - beat presented at the pins, when the output register is free
     - after edge E
   * - ``irq_*`` pin sampled at edge E
     - level at the core's input
     - after edge E

These figures follow from the registers as written, and the request channel's figures grow by the packets that the arbiter grants first and by the cycles in which ``mem_req_ready`` is low.

Injection indices
~~~~~~~~~~~~~~~~~

A fault of copy 14 goes into one copy of one triplicated register of the shared unit. ``field`` bits 7:2 give the index below and ``field`` bits 1:0 the copy (0 to 2, and 3 fires nothing). The common registers, indices 0 to 20, serve every core and are reached through the ``INJECT`` register of core 0 only. The registers of indices 32 to 49 are those of the core whose ``INJECT`` register was written. Every other index, and indices 0 to 20 of any other core, fire nothing. The fault inverts bit 0 of the chosen copy at the firing edge, except for the two sets of reset registers, as described under Reset registers.

.. list-table::
   :header-rows: 1

   * - Index
     - Register
     - Bits
     - Instance
   * - 0
     - ``clk_core`` reset registers
     - 1
     - ``u_reset_control.core_copy0`` to ``core_copy2``
   * - 1
     - ``clk_shadow`` reset registers
     - 1
     - ``u_reset_control.shadow_copy0`` to ``shadow_copy2``
   * - 2
     - response valid
     - 1
     - ``u_link_port.u_response_valid``
   * - 3
     - response ``opcode``, ``core``, ``beats``
     - 9
     - ``u_link_port.u_response_frame``
   * - 4
     - response ``register``
     - 8
     - ``u_link_port.u_response_register``
   * - 5
     - response ready, first stage
     - 1
     - ``u_link_port.u_ready_arm``
   * - 6
     - response ready
     - 1
     - ``u_link_port.u_ready``
   * - 7
     - request output valid
     - 1
     - ``u_link_port.u_output_valid``
   * - 8
     - request output ``opcode``, ``core``, ``beats``
     - 9
     - ``u_link_port.u_output_frame``
   * - 9
     - request spare valid
     - 1
     - ``u_link_port.u_spare_valid``
   * - 10
     - request spare ``opcode``, ``core``, ``beats``
     - 9
     - ``u_link_port.u_spare_frame``
   * - 11
     - packet in progress
     - 1
     - ``u_cluster_link.u_locked``
   * - 12
     - source granted last
     - 2, or 3 with three cores
     - ``u_cluster_link.u_grant``
   * - 13
     - alarm being sent (core and cause)
     - 3
     - ``u_cluster_link.u_alarm_current``
   * - 14
     - response framing mode
     - 2
     - ``u_cluster_link.u_frame_mode``
   * - 15
     - response beats remaining
     - 3
     - ``u_cluster_link.u_frame_remaining``
   * - 16
     - response packet core
     - 2
     - ``u_cluster_link.u_frame_core``
   * - 17
     - response packet register
     - 8
     - ``u_cluster_link.u_frame_register``
   * - 18
     - reply slot valid
     - 1
     - ``u_cluster_link.u_reply_valid``
   * - 19
     - reply slot core
     - 2
     - ``u_cluster_link.u_reply_core``
   * - 20
     - reply slot register
     - 8
     - ``u_cluster_link.u_reply_register``

The registers of core ``c`` are under ``u_cluster_link.g_core_state[c]``, except the interrupt port register.

.. list-table::
   :header-rows: 1

   * - Index
     - Register
     - Bits
     - Instance
   * - 32
     - ``CACHE_ENABLE``
     - 2
     - ``u_cache_enable``
   * - 33
     - ``ERROR_COUNT``
     - 16
     - ``u_error_count``
   * - 34
     - ``ERROR_THRESHOLD``
     - 16
     - ``u_error_threshold``
   * - 35
     - event sample (error, correction)
     - 2
     - ``u_event_sample``
   * - 36
     - stop sample
     - 1
     - ``u_stop_sample``
   * - 37
     - ``STATUS`` bit 0
     - 1
     - ``u_stopped``
   * - 38
     - ``STATUS`` bit 1
     - 1
     - ``u_alarm_sent``
   * - 39
     - alarm of cause 1 waiting
     - 1
     - ``u_alarm1_pending``
   * - 40
     - alarm of cause 1 held back until a write
     - 1
     - ``u_alarm1_blocked``
   * - 41
     - count carried by the alarm of cause 1
     - 16
     - ``u_alarm1_count``
   * - 42
     - alarm of cause 2 waiting
     - 1
     - ``u_alarm2_pending``
   * - 43
     - injection armed
     - 1
     - ``u_inject_armed``
   * - 44
     - injection delay counter
     - 15
     - ``u_inject_counter``
   * - 45
     - injection ``copy``
     - 4
     - ``u_inject_copy``
   * - 46
     - injection ``field``
     - 8
     - ``u_inject_field``
   * - 47
     - fire toward the core
     - 1
     - ``u_fire_core``
   * - 48
     - fire into the shared unit
     - 1
     - ``u_fire_shared``
   * - 49
     - interrupt port register
     - 3
     - ``g_interrupt[c].u_interrupt``

Plain registers
~~~~~~~~~~~~~~~

The registers below hold data only and are not triplicated. An upset in one of them changes the data of one beat or one reply but neither the framing of a packet nor any control state.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Effect of one upset
   * - ``u_link_port.response_data``
     - 47
     - one bit of a delivered beat, caught by the core's check if it is read data, or a wrong value written by a ``CONFIG_WRITE``
   * - ``u_link_port.output_rest``, ``spare_rest``
     - 55 each
     - one bit of an address, strobe or data word sent on the request channel
   * - ``u_cluster_link.reply_value``
     - 32
     - one bit of a configuration reply
   * - ``u_reset_control.shadow_inject``
     - 3
     - one ``clk_shadow`` reset register cleared for one cycle, which the vote masks
   * - ``u_fabric_pipe.stage1``, ``stage2``
     - 144 each
     - one bit of the pass-through, which carries another block's data unchecked

Checking
~~~~~~~~

``link_port`` asserts that a request beat is held with its data until it moves, that the second entry is used only behind a full first entry, and that ``mem_rsp_ready`` never falls outside reset. ``cluster_link`` asserts that a response beat goes to one core at most, that a waiting reply is never overwritten, that the owner of the request channel does not change within a packet, and that an alarm packet in progress still has its alarm waiting.
