module core_csr
  import monywa_pkg::*;
#(
  parameter int CORE_INDEX = 0
) (
  input logic clk_core,
  input logic clk_shadow,
  input logic rst_core_n,
  input logic rst_shadow_n,
  input protection_t protection,
  input logic [2:0] irq,

  // access by the instruction that leaves execute
  input logic access,
  input logic [11:0] address,
  input logic [1:0] operation,
  input logic write,
  input logic [31:0] source,
  output logic [31:0] read_value,

  // traps and returns
  // The trap of the instruction in execute selects the data, and the trap
  // taken as it leaves execute enables the write, so that a trap held in
  // execute is written once.
  input logic trap,
  input logic trap_taken,
  input logic trap_interrupt,
  input logic [3:0] trap_cause,
  input logic [31:2] trap_pc,
  input logic [31:0] trap_value,
  input logic mret,
  input logic retire,
  output logic [31:2] trap_vector,
  output logic [31:2] return_address,
  output logic interrupt_pending,
  output logic [3:0] interrupt_cause,

  output logic mismatch,
  output logic uncorrectable
);

  localparam int REGISTERS = 10;

  typedef struct packed {
    logic high;
    logic low;
    logic [31:0] data;
  } cycle_write_t;

  logic [2:0] pins;
  logic [1:0] mstatus;
  logic [2:0] mie;
  logic [31:2] mtvec;
  logic [31:0] mscratch;
  logic [31:2] mepc;
  logic [31:0] mcause;
  logic [31:0] mtval;
  logic [63:0] mcycle;
  logic [63:0] cycle_count;
  cycle_write_t cycle_write;
  logic [63:0] minstret;
  logic [REGISTERS-1:0] field_mismatch;
  logic [REGISTERS-1:0] field_uncorrectable;

  // read
  logic [31:0] mstatus_value;
  logic [31:0] mie_value;
  logic [31:0] mip_value;

  assign mstatus_value = {19'd0, 2'b11, 3'd0, mstatus[1], 3'd0, mstatus[0], 3'd0};
  assign mie_value = {20'd0, mie[2], 3'd0, mie[1], 3'd0, mie[0], 3'd0};
  assign mip_value = {20'd0, pins[2], 3'd0, pins[1], 3'd0, pins[0], 3'd0};

  always_comb
    case (address)
      CSR_MSTATUS: read_value = mstatus_value;
      CSR_MISA: read_value = 32'h4000_1100;
      CSR_MIE: read_value = mie_value;
      CSR_MTVEC: read_value = {mtvec, 2'b00};
      CSR_MSCRATCH: read_value = mscratch;
      CSR_MEPC: read_value = {mepc, 2'b00};
      CSR_MCAUSE: read_value = mcause;
      CSR_MTVAL: read_value = mtval;
      CSR_MIP: read_value = mip_value;
      CSR_MCYCLE, CSR_CYCLE: read_value = mcycle[31:0];
      CSR_MCYCLEH, CSR_CYCLEH: read_value = mcycle[63:32];
      CSR_MINSTRET, CSR_INSTRET: read_value = minstret[31:0];
      CSR_MINSTRETH, CSR_INSTRETH: read_value = minstret[63:32];
      CSR_MHARTID: read_value = 32'(CORE_INDEX);
      default: read_value = '0;
    endcase

  // read-modify-write value
  logic [31:0] written;

  always_comb
    case (operation)
      2'b10: written = read_value | source;
      2'b11: written = read_value & ~source;
      default: written = source;
    endcase

  logic write_mstatus;
  logic write_mie;
  logic write_mtvec;
  logic write_mscratch;
  logic write_mepc;
  logic write_mcause;
  logic write_mtval;
  logic write_mcycle;
  logic write_mcycleh;
  logic write_minstret;
  logic write_minstreth;

  assign write_mstatus = access && write && address == CSR_MSTATUS;
  assign write_mie = access && write && address == CSR_MIE;
  assign write_mtvec = access && write && address == CSR_MTVEC;
  assign write_mscratch = access && write && address == CSR_MSCRATCH;
  assign write_mepc = access && write && address == CSR_MEPC;
  assign write_mcause = access && write && address == CSR_MCAUSE;
  assign write_mtval = access && write && address == CSR_MTVAL;
  assign write_mcycle = access && write && address == CSR_MCYCLE;
  assign write_mcycleh = access && write && address == CSR_MCYCLEH;
  assign write_minstret = access && write && address == CSR_MINSTRET;
  assign write_minstreth = access && write && address == CSR_MINSTRETH;

  // next values
  logic [1:0] mstatus_next;
  logic [63:0] minstret_next;

  always_comb
    if (trap)
      mstatus_next = {mstatus[0], 1'b0};
    else if (mret)
      mstatus_next = {1'b1, mstatus[1]};
    else
      mstatus_next = {written[7], written[3]};

  always_comb begin
    minstret_next = minstret + 64'(retire);
    if (write_minstret)
      minstret_next[31:0] = written;
    if (write_minstreth)
      minstret_next[63:32] = written;
  end

  // interrupts, in the order external, software, timer
  logic [2:0] enabled;

  assign enabled = pins & mie & {3{mstatus[0]}};
  assign interrupt_pending = |enabled;

  always_comb
    if (enabled[2])
      interrupt_cause = CAUSE_EXTERNAL_INTERRUPT;
    else if (enabled[0])
      interrupt_cause = CAUSE_SOFTWARE_INTERRUPT;
    else
      interrupt_cause = CAUSE_TIMER_INTERRUPT;

  assign trap_vector = mtvec;
  assign return_address = mepc;

  // The pins are registered once more here, so mip follows them one edge
  // after the cluster's port register.
  stage_register #(
    .WIDTH(3),
    .FIELD(FIELD_INTERRUPT)
  ) pins_register (
    .clk_core,
    .clk_shadow,
    .rst_core_n,
    .rst_shadow_n,
    .protection,
    .enable(1'b1),
    .d(irq),
    .q(pins),
    .history(),
    .mismatch(field_mismatch[0]),
    .uncorrectable(field_uncorrectable[0])
  );

  stage_register #(
    .WIDTH(2),
    .FIELD(FIELD_MSTATUS)
  ) mstatus_register (
    .clk_core,
    .clk_shadow,
    .rst_core_n,
    .rst_shadow_n,
    .protection,
    .enable(trap_taken || mret || write_mstatus),
    .d(mstatus_next),
    .q(mstatus),
    .history(),
    .mismatch(field_mismatch[1]),
    .uncorrectable(field_uncorrectable[1])
  );

  stage_register #(
    .WIDTH(3),
    .FIELD(FIELD_MIE)
  ) mie_register (
    .clk_core,
    .clk_shadow,
    .rst_core_n,
    .rst_shadow_n,
    .protection,
    .enable(write_mie),
    .d({written[11], written[7], written[3]}),
    .q(mie),
    .history(),
    .mismatch(field_mismatch[2]),
    .uncorrectable(field_uncorrectable[2])
  );

  stage_register #(
    .WIDTH(30),
    .FIELD(FIELD_MTVEC)
  ) mtvec_register (
    .clk_core,
    .clk_shadow,
    .rst_core_n,
    .rst_shadow_n,
    .protection,
    .enable(write_mtvec),
    .d(written[31:2]),
    .q(mtvec),
    .history(),
    .mismatch(field_mismatch[3]),
    .uncorrectable(field_uncorrectable[3])
  );

  stage_register #(
    .WIDTH(32),
    .FIELD(FIELD_MSCRATCH)
  ) mscratch_register (
    .clk_core,
    .clk_shadow,
    .rst_core_n,
    .rst_shadow_n,
    .protection,
    .enable(write_mscratch),
    .d(written),
    .q(mscratch),
    .history(),
    .mismatch(field_mismatch[4]),
    .uncorrectable(field_uncorrectable[4])
  );

  stage_register #(
    .WIDTH(30),
    .FIELD(FIELD_MEPC)
  ) mepc_register (
    .clk_core,
    .clk_shadow,
    .rst_core_n,
    .rst_shadow_n,
    .protection,
    .enable(trap_taken || write_mepc),
    .d(trap ? trap_pc : written[31:2]),
    .q(mepc),
    .history(),
    .mismatch(field_mismatch[5]),
    .uncorrectable(field_uncorrectable[5])
  );

  stage_register #(
    .WIDTH(32),
    .FIELD(FIELD_MCAUSE)
  ) mcause_register (
    .clk_core,
    .clk_shadow,
    .rst_core_n,
    .rst_shadow_n,
    .protection,
    .enable(trap_taken || write_mcause),
    .d(trap ? {trap_interrupt, 27'd0, trap_cause} : written),
    .q(mcause),
    .history(),
    .mismatch(field_mismatch[6]),
    .uncorrectable(field_uncorrectable[6])
  );

  stage_register #(
    .WIDTH(32),
    .FIELD(FIELD_MTVAL)
  ) mtval_register (
    .clk_core,
    .clk_shadow,
    .rst_core_n,
    .rst_shadow_n,
    .protection,
    .enable(trap_taken || write_mtval),
    .d(trap ? trap_value : written),
    .q(mtval),
    .history(),
    .mismatch(field_mismatch[7]),
    .uncorrectable(field_uncorrectable[7])
  );

  // mcycle
  // The counter is triplicated and outside the rollback, so it counts every
  // cycle, those of a rollback too. A CSR write is a write into storage
  // without a shadow: it is registered in a protected field first and reaches
  // the counter at the next edge, unless the error sample or the freeze flag
  // blocks it. A read in between sees the written value.
  (* keep *) logic cycle_write_request;
  logic cycle_write_now;
  (* keep *) logic [63:0] cycle_written;
  (* keep *) logic [63:0] cycle_counted;
  logic [63:0] cycle_next;

  stage_register #(
    .WIDTH($bits(cycle_write_t)),
    .FIELD(FIELD_MCYCLE_WRITE)
  ) cycle_write_register (
    .clk_core,
    .clk_shadow,
    .rst_core_n,
    .rst_shadow_n,
    .protection,
    .enable(write_mcycle || write_mcycleh || cycle_write.low || cycle_write.high),
    .d({write_mcycleh, write_mcycle, written}),
    .q(cycle_write),
    .history(),
    .mismatch(field_mismatch[8]),
    .uncorrectable(field_uncorrectable[8])
  );

  assign mcycle[31:0] = cycle_write.low ? cycle_write.data : cycle_count[31:0];
  assign mcycle[63:32] = cycle_write.high ? cycle_write.data : cycle_count[63:32];

  // The sample arrives late in the cycle, so it selects between two sums,
  // which are kept apart from the selection so that it is the last gate.
  assign cycle_write_request = cycle_write.low || cycle_write.high;
  assign cycle_write_now = cycle_write_request && protection.storage_write_enable;
  assign cycle_written = mcycle + 64'd1;
  assign cycle_counted = cycle_count + 64'd1;
  assign cycle_next = cycle_write_now ? cycle_written : cycle_counted;

  tmr_register #(
    .WIDTH(64)
  ) mcycle_register (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .enable(1'b1),
    .d(cycle_next),
    .inject(triple_inject(protection.inject, TRIPLE_MCYCLE)),
    .q(cycle_count)
  );

  stage_register #(
    .WIDTH(64),
    .FIELD(FIELD_MINSTRET)
  ) minstret_register (
    .clk_core,
    .clk_shadow,
    .rst_core_n,
    .rst_shadow_n,
    .protection,
    .enable(retire || write_minstret || write_minstreth),
    .d(minstret_next),
    .q(minstret),
    .history(),
    .mismatch(field_mismatch[9]),
    .uncorrectable(field_uncorrectable[9])
  );

  assign mismatch = |field_mismatch;
  assign uncorrectable = |field_uncorrectable;

endmodule
