// Serial restoring divider, one quotient bit per clock.
module gfe_divider #(
  parameter int DIVIDEND_BITS = 15,
  parameter int DIVISOR_BITS = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [DIVIDEND_BITS-1:0] dividend,
  input  logic [DIVISOR_BITS-1:0] divisor,
  output logic busy,
  output logic done,
  output logic [DIVIDEND_BITS-1:0] quotient
);

  localparam int STEP_BITS = $clog2(DIVIDEND_BITS + 1);

  logic [DIVISOR_BITS-1:0] remainder;
  logic [DIVISOR_BITS-1:0] divisor_q;
  logic [STEP_BITS-1:0] steps;
  logic [DIVISOR_BITS:0] shifted;
  logic [DIVISOR_BITS+1:0] difference;

  assign shifted = {remainder, quotient[DIVIDEND_BITS-1]};
  assign difference = {1'b0, shifted} - {2'b00, divisor_q};

  always_ff @(posedge clk) begin
    if (start) begin
      quotient <= dividend;
      remainder <= '0;
      divisor_q <= divisor;
    end else if (busy) begin
      if (difference[DIVISOR_BITS+1]) begin
        remainder <= shifted[DIVISOR_BITS-1:0];
        quotient <= {quotient[DIVIDEND_BITS-2:0], 1'b0};
      end else begin
        remainder <= difference[DIVISOR_BITS-1:0];
        quotient <= {quotient[DIVIDEND_BITS-2:0], 1'b1};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      steps <= '0;
    end else begin
      done <= busy & (steps == STEP_BITS'(1));
      if (start) begin
        busy <= 1'b1;
        steps <= STEP_BITS'(DIVIDEND_BITS);
      end else if (busy) begin
        steps <= steps - 1'b1;
        busy <= steps != STEP_BITS'(1);
      end
    end
  end

endmodule
