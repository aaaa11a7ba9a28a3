module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input wire A_CLK,
  input wire A_MEN,
  input wire A_WEN,
  input wire A_REN,
  input wire [8:0] A_ADDR,
  input wire [63:0] A_DIN,
  input wire A_DLY,
  output wire [63:0] A_DOUT,
  input wire [63:0] A_BM,
  input wire A_BIST_CLK,
  input wire A_BIST_EN,
  input wire A_BIST_MEN,
  input wire A_BIST_WEN,
  input wire A_BIST_REN,
  input wire [8:0] A_BIST_ADDR,
  input wire [63:0] A_BIST_DIN,
  input wire [63:0] A_BIST_BM
);

  reg [63:0] memory [0:511];
  reg [63:0] read_register;
  wire [63:0] merged;

  // the delay select and the self-test port have no function in this model
  wire unused_pins;

  assign unused_pins = A_DLY ^ A_BIST_CLK ^ A_BIST_EN ^ A_BIST_MEN ^ A_BIST_WEN ^ A_BIST_REN ^ (^A_BIST_ADDR) ^ (^A_BIST_DIN) ^ (^A_BIST_BM);
  assign merged = (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);

  // A write with the read enable set also returns the written word, and the
  // output holds the last word read until the next read.
  always @(posedge A_CLK)
    if (A_MEN) begin
      if (A_WEN) begin
        memory[A_ADDR] <= merged;
        if (A_REN)
          read_register <= merged;
      end else if (A_REN) begin
        read_register <= memory[A_ADDR];
      end
    end

  assign A_DOUT = read_register;

endmodule
