module divider
  import monywa_pkg::*;
(
  input logic clk_core,
  input logic clk_shadow,
  input logic rst_core_n,
  input logic rst_shadow_n,
  input protection_t protection,
  input logic start,
  input logic finish,
  input logic [31:0] dividend,
  input logic [31:0] divisor,
  input logic [1:0] operation,
  output logic idle,
  output logic done,
  output logic [31:0] result,
  output logic mismatch,
  output logic uncorrectable
);

  divider_t state;
  divider_t next;
  logic operation_signed;
  logic dividend_negative;
  logic divisor_negative;
  logic [32:0] shifted;
  logic [32:0] difference;
  logic [31:0] selected;
  logic negate;

  assign operation_signed = !operation[0];
  assign dividend_negative = operation_signed && dividend[31];
  assign divisor_negative = operation_signed && divisor[31];

  // one restoring step per cycle on the magnitudes
  assign shifted = {state.remainder[31:0], state.quotient[31]};
  assign difference = shifted - {1'b0, state.divisor};

  // sign of the result, applied in the finishing cycle
  assign selected = state.remainder_result ? state.remainder[31:0] : state.quotient;
  assign negate = state.remainder_result ? state.negate_remainder : state.negate_quotient;

  always_comb begin
    next = state;
    case (state.phase)
      DIVIDER_IDLE:
        if (start) begin
          next.phase = DIVIDER_RUN;
          next.count = 5'd0;
          next.remainder = '0;
          next.quotient = dividend_negative ? -dividend : dividend;
          next.divisor = divisor_negative ? -divisor : divisor;
          // a quotient by zero stays all ones, whatever the dividend's sign
          next.negate_quotient = (dividend_negative != divisor_negative) && divisor != 32'd0;
          next.negate_remainder = dividend_negative;
          next.remainder_result = operation[1];
        end
      DIVIDER_RUN: begin
        if (difference[32]) begin
          next.remainder = shifted;
          next.quotient = {state.quotient[30:0], 1'b0};
        end else begin
          next.remainder = difference;
          next.quotient = {state.quotient[30:0], 1'b1};
        end
        next.count = state.count + 5'd1;
        if (state.count == 5'd31)
          next.phase = DIVIDER_FINISH;
      end
      DIVIDER_FINISH: begin
        next.quotient = negate ? -selected : selected;
        next.remainder_result = 1'b0;
        next.phase = DIVIDER_DONE;
      end
      default:
        if (finish)
          next.phase = DIVIDER_IDLE;
    endcase
  end

  stage_register #(
    .WIDTH($bits(divider_t)),
    .FIELD(FIELD_DIVIDER)
  ) state_register (
    .clk_core,
    .clk_shadow,
    .rst_core_n,
    .rst_shadow_n,
    .protection,
    .enable(state.phase != DIVIDER_IDLE || start),
    .d(next),
    .q(state),
    .history(),
    .mismatch,
    .uncorrectable
  );

  assign idle = state.phase == DIVIDER_IDLE;
  assign done = state.phase == DIVIDER_DONE;
  assign result = state.quotient;

endmodule
