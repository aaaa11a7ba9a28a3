module core
  import monywa_pkg::*;
#(
  parameter int CORE_INDEX = 0
) (
  input logic clk_core,
  input logic clk_shadow,
  input logic rst_core_n,
  input logic rst_shadow_n,
  input logic scan_en,
  input logic [2:0] irq,

  output logic link_req_valid,
  output logic [63:0] link_req_data,
  output logic link_req_last,
  input logic link_req_ready,
  input logic link_rsp_valid,
  input logic [63:0] link_rsp_data,
  input logic [13:0] link_rsp_check,

  output logic error_event,
  output logic correction_event,
  output logic core_stopped,
  input logic [1:0] cache_enable,
  input logic inject_valid,
  input logic [3:0] inject_copy,
  input logic [7:0] inject_field
);

  localparam int UNITS = 10;

  protection_t protection;
  injection_t inject;
  logic [UNITS-1:0] unit_mismatch;
  logic [UNITS-1:0] unit_uncorrectable;

  assign inject.valid = inject_valid;
  assign inject.copy = inject_copy;
  assign inject.field = inject_field;

  // pipeline registers
  fetch_t decode_control;
  array_read_t decode_array;
  decode_execute_t execute;
  execute_memory_t memory;
  product_t product;
  memory_writeback_t writeback;
  array_read_t writeback_array;
  writeback_t retire_register;

  // pipeline control
  logic decode_free;
  logic decode_advance;
  logic decode_memory_access;
  logic decode_correction;
  logic execute_ready;
  logic execute_flush;
  logic [31:0] execute_source_a;
  logic [31:0] execute_source_b;
  logic [31:2] execute_target;
  logic memory_ready;
  logic memory_advance;
  logic writeback_ready;
  logic writeback_done;
  logic [31:0] writeback_forward;
  logic redirect;
  logic [31:2] redirect_target;

  // instruction cache
  logic fetch_read;
  logic [31:2] fetch_address;
  logic [31:2] fetch_pc;
  logic icache_read_ready;
  array_read_t icache_array;
  logic instruction_ready;
  logic [31:0] instruction;
  logic refetch;
  logic invalidate_icache;
  logic icache_idle;
  logic icache_correction;
  logic icache_read_request;
  logic icache_read_line;
  logic [31:0] icache_read_address;
  logic icache_read_grant;
  logic icache_consume;

  // data cache
  logic dcache_read_request;
  logic [31:0] dcache_read_address;
  logic dcache_read_ready;
  logic dcache_port_needed;
  logic dcache_hold;
  array_read_t dcache_array;
  logic snapshot_match;
  logic snapshot_way;
  logic [31:0] snapshot_word;
  logic access_done;
  logic [31:0] load_word;
  logic pending_empty;
  logic dcache_correction;
  logic store_request;
  logic [31:0] store_address;
  logic [31:0] store_data;
  logic [3:0] store_strobes;
  logic store_grant;
  logic dcache_read_link;
  logic dcache_read_line;
  logic [31:0] dcache_link_address;
  logic dcache_read_grant;
  logic dcache_consume;

  // link responses
  logic response_valid;
  logic [63:0] response_data;
  logic [13:0] response_check;

  // register file
  logic [4:0] read_index_a;
  logic [4:0] read_index_b;
  logic [38:0] register_a;
  logic [38:0] register_b;

  // control and status registers
  logic csr_access;
  logic csr_write;
  logic [31:0] csr_source;
  logic [31:0] csr_value;
  logic trap;
  logic trap_taken;
  logic trap_interrupt;
  logic [3:0] trap_cause;
  logic [31:0] trap_value;
  logic mret;
  logic retire;
  logic [31:2] trap_vector;
  logic [31:2] return_address;
  logic interrupt_pending;
  logic [3:0] interrupt_cause;

  // fetch
  // A redirect from execute wins over a refetch from decode, which is younger.
  // A refetch starts again at the oldest word that has not issued: the one in
  // D, or where D is empty the one in F or the next to read.
  assign redirect = execute_flush || refetch;
  assign redirect_target = execute_flush ? execute_target : (decode_control.valid ? decode_control.pc : fetch_pc);

  core_fetch fetch_stage (
    .clk_core,
    .clk_shadow,
    .rst_core_n,
    .rst_shadow_n,
    .protection,
    .redirect,
    .redirect_target,
    .refetch,
    .decode_free,
    .read_ready(icache_read_ready),
    .array(icache_array),
    .fetch_read,
    .fetch_address,
    .fetch_pc,
    .decode_control,
    .decode_array,
    .mismatch(unit_mismatch[0]),
    .uncorrectable(unit_uncorrectable[0])
  );

  icache instruction_cache (
    .clk_core,
    .clk_shadow,
    .rst_core_n,
    .rst_shadow_n,
    .protection,
    .cache_enable(cache_enable[0]),
    .fetch_read,
    .fetch_address,
    .read_ready(icache_read_ready),
    .array(icache_array),
    .decode_valid(decode_control.valid),
    .decode_pc(decode_control.pc),
    .decode_array,
    .decode_allowed(execute_ready && !execute_flush),
    .decode_release(decode_advance || execute_flush || refetch),
    .instruction_ready,
    .instruction,
    .refetch,
    .invalidate_all(invalidate_icache),
    .idle(icache_idle),
    .correction(icache_correction),
    .read_request(icache_read_request),
    .read_line(icache_read_line),
    .read_address(icache_read_address),
    .read_grant(icache_read_grant),
    .response_valid,
    .response_data,
    .response_check,
    .response_consume(icache_consume),
    .mismatch(unit_mismatch[1]),
    .uncorrectable(unit_uncorrectable[1])
  );

  // decode
  core_decode decode_stage (
    .clk_core,
    .clk_shadow,
    .rst_core_n,
    .rst_shadow_n,
    .protection,
    .decode_control,
    .instruction_ready,
    .instruction,
    .read_index_a,
    .read_index_b,
    .register_a,
    .register_b,
    .memory,
    .writeback,
    .writeback_done,
    .execute_ready,
    .execute_flush,
    .execute_source_a,
    .execute_source_b,
    .execute,
    .decode_free,
    .decode_advance,
    .memory_access(decode_memory_access),
    .correction(decode_correction),
    .mismatch(unit_mismatch[2]),
    .uncorrectable(unit_uncorrectable[2])
  );

  // The register file is written one cycle after write-back, from the
  // write-back register.
  regfile register_file (
    .clk_core,
    .protection,
    .write(retire_register),
    .read_index_a,
    .read_index_b,
    .read_a(register_a),
    .read_b(register_b)
  );

  // execute
  core_execute execute_stage (
    .clk_core,
    .clk_shadow,
    .rst_core_n,
    .rst_shadow_n,
    .protection,
    .execute,
    .memory,
    .writeback,
    .writeback_forward,
    .writeback_done,
    .retire_register,
    .memory_ready,
    .read_ready(dcache_read_ready),
    .read_request(dcache_read_request),
    .read_address(dcache_read_address),
    .memory_state(memory),
    .product,
    .csr_access,
    .csr_write,
    .csr_source,
    .csr_value,
    .trap,
    .trap_taken,
    .trap_interrupt,
    .trap_cause,
    .trap_value,
    .mret,
    .retire,
    .trap_vector,
    .return_address,
    .interrupt_pending,
    .interrupt_cause,
    .drained(!memory.valid && !writeback.valid && pending_empty && icache_idle),
    .invalidate_icache,
    .execute_ready,
    .execute_flush,
    .source_a(execute_source_a),
    .source_b(execute_source_b),
    .redirect_target(execute_target),
    .mismatch(unit_mismatch[3]),
    .uncorrectable(unit_uncorrectable[3])
  );

  core_csr #(
    .CORE_INDEX(CORE_INDEX)
  ) status_registers (
    .clk_core,
    .clk_shadow,
    .rst_core_n,
    .rst_shadow_n,
    .protection,
    .irq,
    .access(csr_access),
    .address(execute.immediate[11:0]),
    .operation(execute.funct3[1:0]),
    .write(csr_write),
    .source(csr_source),
    .read_value(csr_value),
    .trap,
    .trap_taken,
    .trap_interrupt,
    .trap_cause,
    .trap_pc(execute.pc),
    .trap_value,
    .mret,
    .retire,
    .trap_vector,
    .return_address,
    .interrupt_pending,
    .interrupt_cause,
    .mismatch(unit_mismatch[4]),
    .uncorrectable(unit_uncorrectable[4])
  );

  // memory
  // The port is kept for a load or store that may enter memory at the next
  // edge, so a pending store writes only into a free cycle.
  assign dcache_port_needed = execute_ready ? decode_memory_access : (execute.valid && (execute.load || execute.store));

  core_memory memory_stage (
    .clk_core,
    .clk_shadow,
    .rst_core_n,
    .rst_shadow_n,
    .protection,
    .memory,
    .product,
    .writeback_ready,
    .read_hold(dcache_hold),
    .array(dcache_array),
    .snapshot_match,
    .snapshot_way,
    .snapshot_word,
    .memory_ready,
    .memory_advance,
    .writeback,
    .writeback_array,
    .mismatch(unit_mismatch[5]),
    .uncorrectable(unit_uncorrectable[5])
  );

  dcache data_cache (
    .clk_core,
    .clk_shadow,
    .rst_core_n,
    .rst_shadow_n,
    .protection,
    .cache_enable(cache_enable[1]),
    .read_request(dcache_read_request),
    .read_address(dcache_read_address),
    .port_needed_next(dcache_port_needed),
    .read_ready(dcache_read_ready),
    .memory_valid(memory.valid && (memory.load || memory.store)),
    .memory_advance,
    .memory_address(memory.result),
    .memory_hold(dcache_hold),
    .array(dcache_array),
    .snapshot_match,
    .snapshot_way,
    .snapshot_word,
    .writeback_valid(writeback.valid),
    .writeback_load(writeback.load),
    .writeback_store(writeback.store),
    .writeback_funct3(writeback.funct3),
    .writeback_address(writeback.result),
    .writeback_store_data(writeback.store_data),
    .writeback_array,
    .writeback_snapshot_match(writeback.snapshot_match),
    .writeback_snapshot_way(writeback.snapshot_way),
    .writeback_snapshot_word(writeback.snapshot_word),
    .writeback_done(access_done),
    .writeback_word(load_word),
    .pending_empty,
    .correction(dcache_correction),
    .store_request,
    .store_address,
    .store_data,
    .store_strobes,
    .store_grant,
    .link_read_request(dcache_read_link),
    .link_read_line(dcache_read_line),
    .link_read_address(dcache_link_address),
    .link_read_grant(dcache_read_grant),
    .response_valid,
    .response_data,
    .response_check,
    .response_consume(dcache_consume),
    .mismatch(unit_mismatch[6]),
    .uncorrectable(unit_uncorrectable[6])
  );

  // write-back
  core_writeback writeback_stage (
    .clk_core,
    .clk_shadow,
    .rst_core_n,
    .rst_shadow_n,
    .protection,
    .writeback,
    .access_done,
    .load_word,
    .writeback_ready,
    .writeback_done,
    .writeback_forward,
    .retire_register,
    .mismatch(unit_mismatch[7]),
    .uncorrectable(unit_uncorrectable[7])
  );

  // link
  core_link #(
    .CORE_INDEX(CORE_INDEX)
  ) link (
    .clk_core,
    .clk_shadow,
    .rst_core_n,
    .rst_shadow_n,
    .protection,
    .store_request,
    .store_address,
    .store_data,
    .store_strobes,
    .store_grant,
    .data_read_request(dcache_read_link),
    .data_read_line(dcache_read_line),
    .data_read_address(dcache_link_address),
    .data_read_grant(dcache_read_grant),
    .instruction_read_request(icache_read_request),
    .instruction_read_line(icache_read_line),
    .instruction_read_address(icache_read_address),
    .instruction_read_grant(icache_read_grant),
    .response_valid,
    .response_data,
    .response_check,
    .response_consume(icache_consume || dcache_consume),
    .link_req_valid,
    .link_req_data,
    .link_req_last,
    .link_req_ready,
    .link_rsp_valid,
    .link_rsp_data,
    .link_rsp_check,
    .mismatch(unit_mismatch[8]),
    .uncorrectable(unit_uncorrectable[8])
  );

  // correction events
  // Corrections are counted from the history copy of this field, so that a
  // rollback neither repeats nor loses one.
  logic [1:0] corrections;

  stage_register #(
    .WIDTH(2),
    .FIELD(FIELD_CORRECTION)
  ) correction_register (
    .clk_core,
    .clk_shadow,
    .rst_core_n,
    .rst_shadow_n,
    .protection,
    .enable(1'b1),
    .d({dcache_correction, icache_correction || decode_correction}),
    .q(),
    .history(corrections),
    .mismatch(unit_mismatch[9]),
    .uncorrectable(unit_uncorrectable[9])
  );

  // detection and rollback
  rollback_control rollback (
    .clk_core,
    .clk_shadow,
    .rst_core_n,
    .rst_shadow_n,
    .scan_en,
    .inject,
    .mismatch(|unit_mismatch),
    .uncorrectable(|unit_uncorrectable),
    .corrections,
    .protection,
    .error_event,
    .correction_event,
    .core_stopped
  );

endmodule
