module link_port (
  input  logic clk,
  input  logic rst_n,

  output logic mem_req_valid,
  input  logic mem_req_ready,
  output logic [63:0] mem_req_data,
  input  logic mem_rsp_valid,
  output logic mem_rsp_ready,
  input  logic [63:0] mem_rsp_data,

  input  logic request_valid,
  input  logic [63:0] request_data,
  output logic request_ready,
  output logic response_valid,
  output logic [63:0] response_data,

  input  logic [8:0][2:0] inject
);

  localparam int RESPONSE_VALID = 0;
  localparam int RESPONSE_FRAME = 1;
  localparam int RESPONSE_REGISTER = 2;
  localparam int READY_ARM = 3;
  localparam int READY = 4;
  localparam int OUTPUT_VALID = 5;
  localparam int OUTPUT_FRAME = 6;
  localparam int SPARE_VALID = 7;
  localparam int SPARE_FRAME = 8;

  logic ready_arm;
  logic output_valid;
  logic output_load;
  logic output_valid_next;
  logic output_data_load;
  logic [63:0] output_data_next;
  logic [8:0] output_frame;
  logic [54:0] output_rest;
  logic spare_valid;
  logic spare_valid_next;
  logic spare_load;
  logic [8:0] spare_frame;
  logic [54:0] spare_rest;
  logic request_fire;

  // response input register
  // The fields that frame a packet (opcode, core, beats and register) are
  // triplicated, so that one upset can neither lose the framing nor turn a
  // packet into a configuration write. The rest of the beat is plain.
  tmr_register #(.WIDTH(1)) u_response_valid (
    .clk(clk),
    .rst_n(rst_n),
    .enable(1'b1),
    .d(mem_rsp_valid & mem_rsp_ready),
    .inject(inject[RESPONSE_VALID]),
    .q(response_valid)
  );

  tmr_register #(.WIDTH(9)) u_response_frame (
    .clk(clk),
    .rst_n(rst_n),
    .enable(1'b1),
    .d(mem_rsp_data[63:55]),
    .inject(inject[RESPONSE_FRAME]),
    .q(response_data[63:55])
  );

  tmr_register #(.WIDTH(8)) u_response_register (
    .clk(clk),
    .rst_n(rst_n),
    .enable(1'b1),
    .d(mem_rsp_data[47:40]),
    .inject(inject[RESPONSE_REGISTER]),
    .q(response_data[47:40])
  );

  always_ff @(posedge clk) begin
    response_data[54:48] <= mem_rsp_data[54:48];
    response_data[39:0] <= mem_rsp_data[39:0];
  end

  // response ready two edges after reset
  tmr_register #(.WIDTH(1)) u_ready_arm (
    .clk(clk),
    .rst_n(rst_n),
    .enable(1'b1),
    .d(1'b1),
    .inject(inject[READY_ARM]),
    .q(ready_arm)
  );

  tmr_register #(.WIDTH(1)) u_ready (
    .clk(clk),
    .rst_n(rst_n),
    .enable(1'b1),
    .d(ready_arm),
    .inject(inject[READY]),
    .q(mem_rsp_ready)
  );

  // request output stage
  // The output register drives the pins and the spare register catches the
  // beat that was already accepted when mem_req_ready falls. mem_req_ready
  // reaches only the load enables here, and request_ready is registered.
  assign request_ready = ~spare_valid;
  assign request_fire = request_valid & request_ready;
  assign output_load = ~output_valid | mem_req_ready;
  assign output_valid_next = output_load ? (spare_valid | request_fire) : output_valid;
  assign spare_valid_next = output_load ? 1'b0 : (spare_valid | request_fire);

  tmr_register #(.WIDTH(1)) u_output_valid (
    .clk(clk),
    .rst_n(rst_n),
    .enable(1'b1),
    .d(output_valid_next),
    .inject(inject[OUTPUT_VALID]),
    .q(output_valid)
  );

  tmr_register #(.WIDTH(1)) u_spare_valid (
    .clk(clk),
    .rst_n(rst_n),
    .enable(1'b1),
    .d(spare_valid_next),
    .inject(inject[SPARE_VALID]),
    .q(spare_valid)
  );

  // the opcode, core and beats fields of both entries are triplicated
  assign output_data_load = output_load && (spare_valid || request_fire);
  assign output_data_next = spare_valid ? {spare_frame, spare_rest} : request_data;
  assign spare_load = !output_load && request_fire;

  tmr_register #(.WIDTH(9)) u_output_frame (
    .clk(clk),
    .rst_n(rst_n),
    .enable(output_data_load),
    .d(output_data_next[63:55]),
    .inject(inject[OUTPUT_FRAME]),
    .q(output_frame)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_rest <= '0;
    end else if (output_data_load) begin
      output_rest <= output_data_next[54:0];
    end
  end

  tmr_register #(.WIDTH(9)) u_spare_frame (
    .clk(clk),
    .rst_n(rst_n),
    .enable(spare_load),
    .d(request_data[63:55]),
    .inject(inject[SPARE_FRAME]),
    .q(spare_frame)
  );

  always_ff @(posedge clk) begin
    if (spare_load) begin
      spare_rest <= request_data[54:0];
    end
  end

  assign mem_req_valid = output_valid;
  assign mem_req_data = {output_frame, output_rest};

  // request channel rules
  property request_held;
    @(posedge clk) disable iff (!rst_n)
      mem_req_valid && !mem_req_ready |=> mem_req_valid && $stable(mem_req_data);
  endproperty

  property spare_behind_output;
    @(posedge clk) disable iff (!rst_n)
      spare_valid |-> output_valid;
  endproperty

  property response_ready_steady;
    @(posedge clk) disable iff (!rst_n)
      mem_rsp_ready |=> mem_rsp_ready;
  endproperty

  assert property (request_held);
  assert property (spare_behind_output);
  assert property (response_ready_steady);

endmodule
