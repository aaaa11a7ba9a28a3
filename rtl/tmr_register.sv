module tmr_register #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input logic clk,
  input logic rst_n,
  input logic enable,
  input logic [WIDTH-1:0] d,
  input logic [2:0] inject,
  output logic [WIDTH-1:0] q
);

  (* keep *) logic [WIDTH-1:0] copy0;
  (* keep *) logic [WIDTH-1:0] copy1;
  (* keep *) logic [WIDTH-1:0] copy2;
  logic [WIDTH-1:0] next;

  assign q = (copy0 & copy1) | (copy0 & copy2) | (copy1 & copy2);

  // each copy reloads the vote, so an upset lasts one cycle at most
  assign next = enable ? d : q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      copy0 <= RESET_VALUE;
      copy1 <= RESET_VALUE;
      copy2 <= RESET_VALUE;
    end else begin
      copy0 <= next ^ WIDTH'(inject[0]);
      copy1 <= next ^ WIDTH'(inject[1]);
      copy2 <= next ^ WIDTH'(inject[2]);
    end

endmodule
