// Iterative divider of the execute stage. It divides the magnitudes with one
// restoring step per cycle, 32 cycles in all, and applies the signs when the
// result is read. The result is held until the execute stage takes it.
module core_divider (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        accept,
  input  logic [1:0]  op,         // funct3[1:0]: div, divu, rem, remu
  input  logic [31:0] dividend,
  input  logic [31:0] divisor,

  output logic        done,
  output logic [31:0] result
);

  typedef enum logic [1:0] {IDLE, RUN, DONE} state_t;

  state_t      state;
  logic [4:0]  count;
  logic [31:0] remainder;
  logic [31:0] quotient;
  logic [31:0] divisor_q;
  logic        negate_quotient;
  logic        negate_remainder;
  logic        want_remainder;

  logic        dividend_negative;
  logic        divisor_negative;
  logic [32:0] shifted;
  logic        borrow;
  logic [31:0] difference;

  assign dividend_negative = !op[0] && dividend[31];
  assign divisor_negative  = !op[0] && divisor[31];

  // restoring step
  assign shifted    = {remainder, quotient[31]};
  assign {borrow, difference} = 33'(shifted - {1'b0, divisor_q});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      unique case (state)
        IDLE:
          if (start) begin
            state            <= RUN;
            count            <= '0;
            remainder        <= '0;
            quotient         <= dividend_negative ? -dividend : dividend;
            divisor_q        <= divisor_negative ? -divisor : divisor;
            want_remainder   <= op[1];
            negate_remainder <= dividend_negative;
            // division by zero returns all ones, whatever the signs
            negate_quotient  <= (dividend_negative ^ divisor_negative) && divisor != '0;
          end

        RUN: begin
          count <= count + 5'd1;
          if (count == 5'd31)
            state <= DONE;
          if (!borrow) begin
            remainder <= difference;
            quotient  <= {quotient[30:0], 1'b1};
          end else begin
            remainder <= shifted[31:0];
            quotient  <= {quotient[30:0], 1'b0};
          end
        end

        DONE:
          if (accept)
            state <= IDLE;

        default: state <= IDLE;
      endcase
    end
  end

  assign done = state == DONE;

  always_comb begin
    if (want_remainder)
      result = negate_remainder ? -remainder : remainder;
    else
      result = negate_quotient ? -quotient : quotient;
  end

endmodule
