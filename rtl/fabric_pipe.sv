module fabric_pipe (
  input  logic clk_fabric,
  input  logic [143:0] fabric_in,
  output logic [143:0] fabric_out
);

  // Both stages hold data only. A reset would drop the words in flight.
  logic [143:0] stage1;
  logic [143:0] stage2;

  always_ff @(posedge clk_fabric) begin
    stage1 <= fabric_in;
  end

  always_ff @(posedge clk_fabric) begin
    stage2 <= stage1;
  end

  assign fabric_out = stage2;

endmodule
