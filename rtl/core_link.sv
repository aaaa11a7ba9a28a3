module core_link
  import monywa_pkg::*;
#(
  parameter int CORE_INDEX = 0
) (
  input logic clk_core,
  input logic clk_shadow,
  input logic rst_core_n,
  input logic rst_shadow_n,
  input protection_t protection,

  // requests of the core
  input logic store_request,
  input logic [31:0] store_address,
  input logic [31:0] store_data,
  input logic [3:0] store_strobes,
  output logic store_grant,
  input logic data_read_request,
  input logic data_read_line,
  input logic [31:0] data_read_address,
  output logic data_read_grant,
  input logic instruction_read_request,
  input logic instruction_read_line,
  input logic [31:0] instruction_read_address,
  output logic instruction_read_grant,

  // responses to the core
  output logic response_valid,
  output logic [63:0] response_data,
  output logic [13:0] response_check,
  input logic response_consume,

  // shared unit
  output logic link_req_valid,
  output logic [63:0] link_req_data,
  output logic link_req_last,
  input logic link_req_ready,
  input logic link_rsp_valid,
  input logic [63:0] link_rsp_data,
  input logic [13:0] link_rsp_check,

  output logic mismatch,
  output logic uncorrectable
);

  localparam int SLOT_WIDTH = LINK_PACKET_WIDTH + LINK_CHECK_WIDTH;
  localparam logic [1:0] KIND_LINE = OPCODE_READ_LINE[1:0];
  localparam logic [1:0] KIND_WORD = OPCODE_READ_WORD[1:0];
  localparam logic [1:0] KIND_WRITE = OPCODE_WRITE_WORD[1:0];

  typedef struct packed {
    link_packet_t packet;
    logic [LINK_CHECK_WIDTH-1:0] check;
  } request_t;

  request_t request;
  request_t request_next;
  logic [2:0] write_pointer;
  logic [2:0] write_pointer_history;
  logic [2:0] read_pointer;
  logic [2:0] read_pointer_history;
  logic [2:0] reservation;
  logic [3:0] field_mismatch;
  logic [3:0] field_uncorrectable;

  // core side: one packet per cycle into the request register
  // The register is loaded only when its slot is certain to be free at the
  // next edge, so the slot write needs no enable other than its valid bit.
  logic [2:0] request_read_pointer;
  logic [2:0] occupancy;
  logic space;
  logic read_allowed;
  link_packet_t selected;

  assign occupancy = write_pointer - request_read_pointer + 3'(request.packet.valid);
  assign space = occupancy < 3'(LINK_SLOTS);
  assign read_allowed = space && reservation == 3'd0;

  assign store_grant = space && store_request;
  assign data_read_grant = read_allowed && !store_request && data_read_request;
  assign instruction_read_grant = read_allowed && !store_request && !data_read_request && instruction_read_request;

  always_comb begin
    selected = '0;
    if (store_grant) begin
      selected.valid = 1'b1;
      selected.kind = KIND_WRITE;
      selected.address = store_address;
      selected.data = store_data;
      selected.strobes = store_strobes;
    end else if (data_read_grant) begin
      selected.valid = 1'b1;
      selected.kind = data_read_line ? KIND_LINE : KIND_WORD;
      selected.address = data_read_address;
    end else if (instruction_read_grant) begin
      selected.valid = 1'b1;
      selected.kind = instruction_read_line ? KIND_LINE : KIND_WORD;
      selected.address = instruction_read_address;
    end
  end

  secded_encode #(
    .WIDTH(LINK_PACKET_WIDTH),
    .CHECK_WIDTH(LINK_CHECK_WIDTH)
  ) slot_encoder (
    .data(selected[LINK_PACKET_WIDTH-1:0]),
    .check(request_next.check)
  );

  assign request_next.packet = selected;

  stage_register #(
    .WIDTH($bits(request_t)),
    .FIELD(FIELD_LINK_REQUEST)
  ) request_register (
    .clk_core,
    .clk_shadow,
    .rst_core_n,
    .rst_shadow_n,
    .protection,
    .enable(request.packet.valid || selected.valid),
    .d(request_next),
    .q(request),
    .history(),
    .mismatch(field_mismatch[0]),
    .uncorrectable(field_uncorrectable[0])
  );

  stage_register #(
    .WIDTH(3),
    .FIELD(FIELD_LINK_WRITE_POINTER)
  ) write_pointer_register (
    .clk_core,
    .clk_shadow,
    .rst_core_n,
    .rst_shadow_n,
    .protection,
    .enable(request.packet.valid),
    .d(write_pointer + 3'd1),
    .q(write_pointer),
    .history(write_pointer_history),
    .mismatch(field_mismatch[1]),
    .uncorrectable(field_uncorrectable[1])
  );

  stage_register #(
    .WIDTH(3),
    .FIELD(FIELD_LINK_READ_POINTER)
  ) read_pointer_register (
    .clk_core,
    .clk_shadow,
    .rst_core_n,
    .rst_shadow_n,
    .protection,
    .enable(response_consume),
    .d(read_pointer + 3'd1),
    .q(read_pointer),
    .history(read_pointer_history),
    .mismatch(field_mismatch[2]),
    .uncorrectable(field_uncorrectable[2])
  );

  stage_register #(
    .WIDTH(3),
    .FIELD(FIELD_LINK_RESERVATION)
  ) reservation_register (
    .clk_core,
    .clk_shadow,
    .rst_core_n,
    .rst_shadow_n,
    .protection,
    .enable(data_read_grant || instruction_read_grant || response_consume),
    .d(response_consume ? reservation - 3'd1 : ((data_read_grant ? data_read_line : instruction_read_line) ? 3'd4 : 3'd1)),
    .q(reservation),
    .history(),
    .mismatch(field_mismatch[3]),
    .uncorrectable(field_uncorrectable[3])
  );

  // request slots, written straight from the request register
  logic write_allowed;
  logic [SLOT_WIDTH-1:0] slots [LINK_SLOTS];

  assign write_allowed = protection.storage_write_enable;

  for (genvar slot = 0; slot < LINK_SLOTS; slot++) begin : request_slot
    (* keep *) logic slot_request;
    logic slot_clock;
    logic [SLOT_WIDTH-1:0] stored;

    // The error sample arrives late in the cycle, so it meets the slot's
    // request at the last gate before the slot's clock gate.
    assign slot_request = request.packet.valid && write_pointer[1:0] == 2'(slot);

    clock_gate gate (
      .clk(clk_core),
      .enable(slot_request && write_allowed),
      .scan_en(protection.scan_en),
      .gated_clk(slot_clock)
    );

    always_ff @(posedge slot_clock)
      stored <= {request.packet[LINK_PACKET_WIDTH-1:0], request.check};

    assign slots[slot] = stored;
  end

  // shared-unit side, never frozen or restored
  // A packet is presented only after the history copy of the write pointer
  // has passed its slot, so a rollback can no longer rewrite it.
  logic request_phase;
  logic request_visible;
  logic [LINK_PACKET_WIDTH-1:0] slot_payload;
  link_packet_t presented;
  logic unused_presented_valid;
  logic presented_last;
  logic request_moves;

  assign request_visible = request_read_pointer != write_pointer_history;

  secded_decode #(
    .WIDTH(LINK_PACKET_WIDTH),
    .CHECK_WIDTH(LINK_CHECK_WIDTH)
  ) slot_decoder (
    .data(slots[request_read_pointer[1:0]][SLOT_WIDTH-1:LINK_CHECK_WIDTH]),
    .check(slots[request_read_pointer[1:0]][LINK_CHECK_WIDTH-1:0]),
    .corrected(slot_payload),
    .flip(),
    .error(),
    .uncorrectable()
  );

  assign presented = {1'b1, slot_payload};
  assign unused_presented_valid = presented.valid;
  assign presented_last = request_phase || presented.kind != KIND_WRITE;
  assign request_moves = request_visible && link_req_ready;

  assign link_req_valid = request_visible;
  assign link_req_last = presented_last;
  assign link_req_data = request_phase ? {28'd0, presented.strobes, presented.data} : {2'b00, presented.kind, 2'(CORE_INDEX), presented.kind == KIND_WRITE ? 3'd1 : 3'd0, 23'd0, presented.address};

  tmr_register #(
    .WIDTH(3)
  ) request_pointer_register (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .enable(request_moves && presented_last),
    .d(request_read_pointer + 3'd1),
    .inject(triple_inject(protection.inject, TRIPLE_LINK_REQUEST_POINTER)),
    .q(request_read_pointer)
  );

  tmr_register #(
    .WIDTH(1)
  ) request_phase_register (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .enable(request_moves),
    .d(!presented_last),
    .inject(triple_inject(protection.inject, TRIPLE_LINK_REQUEST_PHASE)),
    .q(request_phase)
  );

  // response entries, written by the shared unit whenever a beat arrives
  logic [2:0] response_write_pointer;
  logic [77:0] entries [RESPONSE_ENTRIES];

  for (genvar entry = 0; entry < RESPONSE_ENTRIES; entry++) begin : response_entry
    logic entry_clock;
    logic [77:0] stored;

    clock_gate gate (
      .clk(clk_core),
      .enable(link_rsp_valid && response_write_pointer[1:0] == 2'(entry)),
      .scan_en(protection.scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock)
      stored <= {link_rsp_check, link_rsp_data};

    assign entries[entry] = stored;
  end

  tmr_register #(
    .WIDTH(3)
  ) response_pointer_register (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .enable(link_rsp_valid),
    .d(response_write_pointer + 3'd1),
    .inject(triple_inject(protection.inject, TRIPLE_LINK_RESPONSE_POINTER)),
    .q(response_write_pointer)
  );

  assign response_valid = read_pointer != response_write_pointer;
  assign response_data = entries[read_pointer[1:0]][63:0];
  assign response_check = entries[read_pointer[1:0]][77:64];

  // An entry is free once the history copy of the read pointer has passed it,
  // and the core reserved the space before it sent the read.
  logic [2:0] response_occupancy;

  assign response_occupancy = response_write_pointer - read_pointer_history;

  response_space_reserved: assert property (
    @(posedge clk_core) disable iff (!rst_core_n)
    !link_rsp_valid || response_occupancy < 3'(RESPONSE_ENTRIES)
  );

  assign mismatch = |field_mismatch;
  assign uncorrectable = |field_uncorrectable;

endmodule
