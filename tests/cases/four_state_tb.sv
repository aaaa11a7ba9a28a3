`timescale 1ns / 10ps

module four_state_tb;

  localparam realtime CORE_PERIOD = 8.0;
  localparam realtime FABRIC_PERIOD = 10.0;
  localparam realtime FABRIC_PHASE = 3.3;
  localparam realtime INPUT_DELAY = 2.0;
  localparam int RESET_CYCLES = 8;
  localparam int CONFIG_READ_CYCLE = 150;
  localparam int IDLE_CYCLES = 400;
  localparam int REPLY_TIMEOUT = 100;

  localparam logic [3:0] READ_LINE = 4'h1;
  localparam logic [3:0] READ_WORD = 4'h2;
  localparam logic [3:0] WRITE_WORD = 4'h3;
  localparam logic [3:0] READ_DATA = 4'h4;
  localparam logic [3:0] CONFIG_REPLY = 4'h8;
  localparam logic [3:0] ALARM = 4'h9;
  localparam logic [3:0] CONFIG_READ = 4'hD;

  // Every fetch returns "jal x0, 0" in both words, so a core loops where it is.
  localparam logic [63:0] LOOP_BEAT = 64'h0000_006F_0000_006F;

  logic clk_core = 1'b0;
  logic clk_shadow = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b0;
  logic mem_req_ready = 1'b1;
  logic mem_rsp_valid = 1'b0;
  logic [63:0] mem_rsp_data = '0;
  logic [143:0] fabric_in = '0;
  wire mem_req_valid;
  wire [63:0] mem_req_data;
  wire mem_rsp_ready;
  wire [143:0] fabric_out;
  wire [15:0] scan_out;

  int cycle = 0;
  int fabric_edges = 0;
  int unknown_controls = 0;
  int unknown_data = 0;
  int unknown_fabric = 0;
  int reset_transfers = 0;
  int replies = 0;
  int requests = 0;
  logic [63:0] responses [$];

  monywa_cluster dut (
    .clk_core(clk_core),
    .clk_shadow(clk_shadow),
    .clk_fabric(clk_fabric),
    .rst_core_n(rst_core_n),
    .mem_req_valid(mem_req_valid),
    .mem_req_ready(mem_req_ready),
    .mem_req_data(mem_req_data),
    .mem_rsp_valid(mem_rsp_valid),
    .mem_rsp_ready(mem_rsp_ready),
    .mem_rsp_data(mem_rsp_data),
    .irq_external(2'b00),
    .irq_timer(2'b00),
    .irq_software(2'b00),
    .fabric_in(fabric_in),
    .fabric_out(fabric_out),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // clocks
  // clk_shadow runs in phase with clk_core. Its 1.2 ns lag rests on hold
  // padding that a simulation without delays lacks, so with the lag every
  // shadow copy would take the next cycle's value and mismatch.
  initial begin
    forever begin
      #(CORE_PERIOD / 2);
      clk_core = ~clk_core;
      clk_shadow = ~clk_shadow;
    end
  end

  initial begin
    #(FABRIC_PHASE);
    forever #(FABRIC_PERIOD / 2) clk_fabric = ~clk_fabric;
  end

  // pass-through data
  always @(posedge clk_fabric) begin
    fabric_edges <= fabric_edges + 1;
    fabric_in <= #(INPUT_DELAY) {9{16'(fabric_edges * 16'h3B1D)}};
  end

  // Every register starts unknown. The reset is low for the first edges, and
  // then the controller below serves what the cluster asks for.
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (cycle == RESET_CYCLES)
      rst_core_n <= #(INPUT_DELAY) 1'b1;
  end

  // request channel
  // Headers are decoded by the number of data beats that their opcode has, so
  // a packet's beats are known and every read gets its answer.
  int remaining = 0;
  logic [3:0] opcode;
  logic [1:0] core_index;

  always @(posedge clk_core) begin
    if (mem_req_valid === 1'b1 && mem_req_ready && !$isunknown(mem_req_data)) begin
      requests <= requests + 1;
      if (remaining > 0) begin
        remaining <= remaining - 1;
        if (opcode == CONFIG_REPLY) begin
          replies <= replies + 1;
          $display("cycle %0d: configuration reply %h", cycle, mem_req_data[31:0]);
        end
      end else begin
        opcode = mem_req_data[63:60];
        core_index = mem_req_data[59:58];
        case (opcode)
          READ_LINE: begin
            responses.push_back({READ_DATA, core_index, 3'd4, 23'd0, mem_req_data[31:0]});
            repeat (4)
              responses.push_back(LOOP_BEAT);
          end
          READ_WORD: begin
            responses.push_back({READ_DATA, core_index, 3'd1, 23'd0, mem_req_data[31:0]});
            responses.push_back(LOOP_BEAT);
          end
          WRITE_WORD, CONFIG_REPLY, ALARM:
            remaining <= 1;
          default:
            $error("cycle %0d: request header %h has an unknown opcode", cycle, mem_req_data);
        endcase
      end
    end
  end

  // response channel
  // The configuration read goes behind the packets already queued, since
  // packets never interleave.
  always @(posedge clk_core) begin
    if (cycle == CONFIG_READ_CYCLE)
      responses.push_back({CONFIG_READ, 2'd0, 3'd0, 7'd0, 8'h00, 8'd0, 32'd0});
    if (!rst_core_n) begin
      mem_rsp_valid <= #(INPUT_DELAY) 1'b0;
    end else if (!mem_rsp_valid || mem_rsp_ready === 1'b1) begin
      if (responses.size() > 0) begin
        mem_rsp_data <= #(INPUT_DELAY) responses.pop_front();
        mem_rsp_valid <= #(INPUT_DELAY) 1'b1;
      end else begin
        mem_rsp_valid <= #(INPUT_DELAY) 1'b0;
      end
    end
  end

  // checks in the middle of each cycle
  // Controls are checked from the second edge of the reset on, mem_req_data
  // whenever mem_req_valid is high, and fabric_out from its third edge on,
  // since its first two words after power-up are unknown.
  always @(negedge clk_core) begin
    if (cycle >= 2) begin
      if ($isunknown({mem_req_valid, mem_rsp_ready, scan_out})) begin
        if (unknown_controls < 8)
          $error("cycle %0d: control output unknown: mem_req_valid %b mem_rsp_ready %b scan_out %b", cycle, mem_req_valid, mem_rsp_ready, scan_out);
        unknown_controls++;
      end
      if (mem_req_valid === 1'b1 && $isunknown(mem_req_data)) begin
        if (unknown_data < 8)
          $error("cycle %0d: mem_req_data %h unknown while mem_req_valid is high", cycle, mem_req_data);
        unknown_data++;
      end
      if (cycle <= RESET_CYCLES && (mem_req_valid !== 1'b0 || mem_rsp_ready !== 1'b0)) begin
        if (reset_transfers < 8)
          $error("cycle %0d: mem_req_valid %b mem_rsp_ready %b during reset", cycle, mem_req_valid, mem_rsp_ready);
        reset_transfers++;
      end
    end
    if (fabric_edges >= 3 && $isunknown(fabric_out)) begin
      if (unknown_fabric < 8)
        $error("cycle %0d: fabric_out unknown: %h", cycle, fabric_out);
      unknown_fabric++;
    end
  end

  initial begin
    wait (cycle == CONFIG_READ_CYCLE + REPLY_TIMEOUT);
    if (replies != 1)
      $error("%0d configuration replies after one configuration read", replies);
    wait (cycle == RESET_CYCLES + IDLE_CYCLES);
    $display("%0d cycles after reset, %0d request beats, %0d configuration replies", IDLE_CYCLES, requests, replies);
    $display("unknown: %0d control samples, %0d data samples under valid, %0d pass-through samples; %0d transfers offered during reset",
      unknown_controls, unknown_data, unknown_fabric, reset_transfers);
    if (unknown_controls == 0 && unknown_data == 0 && unknown_fabric == 0 && reset_transfers == 0 && replies == 1) begin
      $display("FOUR-STATE PASS");
    end else begin
      $error("unknown or wrong outputs after reset");
      $display("FOUR-STATE FAIL");
    end
    $finish;
  end

endmodule
