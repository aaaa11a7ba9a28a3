`timescale 1ns / 10ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA_SHIFTS = 64;
  localparam realtime PERIOD = 40.0;
  localparam realtime SHADOW_LAG = 1.2;
  localparam realtime FABRIC_PHASE = 13.7;
  localparam realtime SETTLE = 5.0;

  logic clk_core = 1'b0;
  logic clk_shadow = 1'b0;
  logic clk_fabric = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire mem_req_valid;
  wire [63:0] mem_req_data;
  wire mem_rsp_ready;
  wire [143:0] fabric_out;
  int failures = 0;
  int finished = 0;

  // The core reset is held inactive, as the tester does in shift mode.
  monywa_cluster dut (
    .clk_core(clk_core),
    .clk_shadow(clk_shadow),
    .clk_fabric(clk_fabric),
    .rst_core_n(1'b1),
    .mem_req_valid(mem_req_valid),
    .mem_req_ready(1'b0),
    .mem_req_data(mem_req_data),
    .mem_rsp_valid(1'b0),
    .mem_rsp_ready(mem_rsp_ready),
    .mem_rsp_data(64'd0),
    .irq_external(2'b00),
    .irq_timer(2'b00),
    .irq_software(2'b00),
    .fabric_in(144'd0),
    .fabric_out(fabric_out),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks at 25 MHz
  initial forever #(PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #(SHADOW_LAG);
    forever #(PERIOD / 2) clk_shadow = ~clk_shadow;
  end

  initial begin
    #(FABRIC_PHASE);
    forever #(PERIOD / 2) clk_fabric = ~clk_fabric;
  end

  // bit s of chain k's pattern, from a multiplicative hash
  function automatic logic pattern(int chain, int shift);
    logic [31:0] mixed;
    mixed = 32'(shift) * 32'h9E37_79B1 + 32'(chain) * 32'h85EB_CA6B;
    return mixed[19];
  endfunction

  // Every register starts unknown and no reset acts while scan_en is high.
  // The output of a chain of length L must therefore stay unknown through
  // shift L-1 and show the bit of shift s-L+1 after shift s from then on.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    int length;
    int mismatches;

    task automatic active_edge();
      if (chain <= 6)
        @(posedge clk_core);
      else if (chain <= 13)
        @(posedge clk_shadow);
      else if (chain == 14)
        @(negedge clk_shadow);
      else
        @(posedge clk_fabric);
    endtask

    initial begin
      mismatches = 0;
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length) || length < 1) begin
        $error("chain %0d: no length given", chain);
        failures++;
        finished++;
      end else begin
        scan_in[chain] = pattern(chain, 1);
        for (int shift = 1; shift <= length + EXTRA_SHIFTS; shift++) begin
          active_edge();
          #(SETTLE);
          if (shift < length) begin
            if (!$isunknown(scan_out[chain])) begin
              if (mismatches < 4)
                $error("chain %0d: scan_out is %b after shift %0d, before the first bit can arrive", chain, scan_out[chain], shift);
              mismatches++;
            end
          end else if (scan_out[chain] !== pattern(chain, shift - length + 1)) begin
            if (mismatches < 4)
              $error("chain %0d: scan_out is %b after shift %0d, expected %b", chain, scan_out[chain], shift, pattern(chain, shift - length + 1));
            mismatches++;
          end
          scan_in[chain] = pattern(chain, shift + 1);
        end
        $display("chain %2d  length %5d  %s", chain, length, mismatches == 0 ? "passed" : $sformatf("failed, %0d mismatches", mismatches));
        if (mismatches != 0)
          failures++;
        finished++;
      end
    end
  end

  initial begin
    wait (finished == CHAINS);
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("%0d of %0d chains failed", failures, CHAINS);
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
