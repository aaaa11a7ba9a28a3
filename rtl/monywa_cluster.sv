module monywa_cluster #(
  parameter int NUM_CORES = 2
) (
  input  logic clk_core,
  input  logic clk_shadow,
  input  logic clk_fabric,
  input  logic rst_core_n,

  output logic mem_req_valid,
  input  logic mem_req_ready,
  output logic [63:0] mem_req_data,
  input  logic mem_rsp_valid,
  output logic mem_rsp_ready,
  input  logic [63:0] mem_rsp_data,

  input  logic [NUM_CORES-1:0] irq_external,
  input  logic [NUM_CORES-1:0] irq_timer,
  input  logic [NUM_CORES-1:0] irq_software,

  input  logic [143:0] fabric_in,
  output logic [143:0] fabric_out,

  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // The assertions sample the reset synchronously for their disable condition.
  /* verilator lint_off SYNCASYNCNET */
  logic core_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic shadow_reset_n;
  logic [2:0] reset_core_inject;
  logic [2:0] reset_shadow_inject;
  logic [8:0][2:0] port_inject;
  logic [NUM_CORES-1:0][2:0] interrupt_inject;

  logic request_valid;
  logic [63:0] request_data;
  logic request_ready;
  logic response_valid;
  logic [63:0] response_data;

  logic [NUM_CORES-1:0][2:0] irq_registered;
  logic [NUM_CORES-1:0] core_req_valid;
  logic [NUM_CORES-1:0][63:0] core_req_data;
  logic [NUM_CORES-1:0] core_req_last;
  logic [NUM_CORES-1:0] core_req_ready;
  logic [NUM_CORES-1:0] core_rsp_valid;
  logic [63:0] core_rsp_data;
  logic [13:0] core_rsp_check;
  logic [NUM_CORES-1:0] error_event;
  logic [NUM_CORES-1:0] correction_event;
  logic [NUM_CORES-1:0] core_stopped;
  logic [NUM_CORES-1:0][1:0] cache_enable;
  logic [NUM_CORES-1:0] inject_valid;
  logic [NUM_CORES-1:0][3:0] inject_copy;
  logic [NUM_CORES-1:0][7:0] inject_field;

  // resets
  reset_control u_reset_control (
    .clk_core(clk_core),
    .clk_shadow(clk_shadow),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .inject_core(reset_core_inject),
    .inject_shadow(reset_shadow_inject),
    .core_reset_n(core_reset_n),
    .shadow_reset_n(shadow_reset_n)
  );

  // interrupt port registers
  for (genvar core_number = 0; core_number < NUM_CORES; core_number++) begin : g_interrupt
    tmr_register #(.WIDTH(3)) u_interrupt (
      .clk(clk_core),
      .rst_n(core_reset_n),
      .enable(1'b1),
      .d({irq_external[core_number], irq_timer[core_number], irq_software[core_number]}),
      .inject(interrupt_inject[core_number]),
      .q(irq_registered[core_number])
    );
  end

  // memory link
  link_port u_link_port (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .mem_req_valid(mem_req_valid),
    .mem_req_ready(mem_req_ready),
    .mem_req_data(mem_req_data),
    .mem_rsp_valid(mem_rsp_valid),
    .mem_rsp_ready(mem_rsp_ready),
    .mem_rsp_data(mem_rsp_data),
    .request_valid(request_valid),
    .request_data(request_data),
    .request_ready(request_ready),
    .response_valid(response_valid),
    .response_data(response_data),
    .inject(port_inject)
  );

  cluster_link #(.NUM_CORES(NUM_CORES)) u_cluster_link (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .request_valid(request_valid),
    .request_data(request_data),
    .request_ready(request_ready),
    .response_valid(response_valid),
    .response_data(response_data),
    .core_req_valid(core_req_valid),
    .core_req_data(core_req_data),
    .core_req_last(core_req_last),
    .core_req_ready(core_req_ready),
    .core_rsp_valid(core_rsp_valid),
    .core_rsp_data(core_rsp_data),
    .core_rsp_check(core_rsp_check),
    .error_event(error_event),
    .correction_event(correction_event),
    .core_stopped(core_stopped),
    .cache_enable(cache_enable),
    .inject_valid(inject_valid),
    .inject_copy(inject_copy),
    .inject_field(inject_field),
    .port_inject(port_inject),
    .interrupt_inject(interrupt_inject),
    .reset_core_inject(reset_core_inject),
    .reset_shadow_inject(reset_shadow_inject)
  );

  // cores
  for (genvar core_number = 0; core_number < NUM_CORES; core_number++) begin : g_core
    core #(.CORE_INDEX(core_number)) u_core (
      .clk_core(clk_core),
      .clk_shadow(clk_shadow),
      .rst_core_n(core_reset_n),
      .rst_shadow_n(shadow_reset_n),
      .scan_en(scan_en),
      .irq(irq_registered[core_number]),
      .link_req_valid(core_req_valid[core_number]),
      .link_req_data(core_req_data[core_number]),
      .link_req_last(core_req_last[core_number]),
      .link_req_ready(core_req_ready[core_number]),
      .link_rsp_valid(core_rsp_valid[core_number]),
      .link_rsp_data(core_rsp_data),
      .link_rsp_check(core_rsp_check),
      .error_event(error_event[core_number]),
      .correction_event(correction_event[core_number]),
      .core_stopped(core_stopped[core_number]),
      .cache_enable(cache_enable[core_number]),
      .inject_valid(inject_valid[core_number]),
      .inject_copy(inject_copy[core_number]),
      .inject_field(inject_field[core_number])
    );
  end

  // pass-through
  fabric_pipe u_fabric_pipe (
    .clk_fabric(clk_fabric),
    .fabric_in(fabric_in),
    .fabric_out(fabric_out)
  );

  // The scan chains are stitched after placement, so the ports stay idle here.
  assign scan_out = '0;

endmodule
