// ------------------------------------------------------------------
// dtp_divider.sv   Restoring divider, one quotient bit per stage
// ------------------------------------------------------------------

module dtp_divider #(
  parameter int DIVIDEND_WIDTH = 18,
  parameter int DIVISOR_WIDTH  = 11,
  parameter int QUOTIENT_WIDTH = 8,
  parameter int SIDE_WIDTH     = 1
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      in_valid,
  input  logic [DIVIDEND_WIDTH-1:0] dividend,
  input  logic [DIVISOR_WIDTH-1:0]  divisor,
  input  logic [SIDE_WIDTH-1:0]     in_side,
  output logic                      out_valid,
  output logic [QUOTIENT_WIDTH-1:0] quotient,
  output logic [SIDE_WIDTH-1:0]     out_side
);

  // The quotient must fit in QUOTIENT_WIDTH bits, so the upper dividend
  // bits start out below the divisor and each remainder fits its width.
  // The shift register carries the dividend bits still to come at its top
  // and collects quotient bits at its bottom.
  logic                      valid     [QUOTIENT_WIDTH+1];
  logic [DIVISOR_WIDTH-1:0]  remainder [QUOTIENT_WIDTH+1];
  logic [QUOTIENT_WIDTH-1:0] shifter   [QUOTIENT_WIDTH+1];
  logic [DIVISOR_WIDTH-1:0]  divisor_q [QUOTIENT_WIDTH+1];
  logic [SIDE_WIDTH-1:0]     side      [QUOTIENT_WIDTH+1];

  always_comb begin
    valid[0]     = in_valid;
    remainder[0] = DIVISOR_WIDTH'(dividend >> QUOTIENT_WIDTH);
    shifter[0]   = dividend[QUOTIENT_WIDTH-1:0];
    divisor_q[0] = divisor;
    side[0]      = in_side;
  end

  for (genvar k = 0; k < QUOTIENT_WIDTH; k++) begin : gen_stage
    logic [DIVISOR_WIDTH:0]   trial;
    logic [DIVISOR_WIDTH+1:0] difference;
    logic                     fits;

    assign trial      = {remainder[k], shifter[k][QUOTIENT_WIDTH-1]};
    assign difference = {1'b0, trial} - {2'b00, divisor_q[k]};
    assign fits       = !difference[DIVISOR_WIDTH+1];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid[k+1] <= 1'b0;
      end else begin
        valid[k+1] <= valid[k];
      end
    end

    always_ff @(posedge clk) begin
      remainder[k+1] <= fits ? difference[DIVISOR_WIDTH-1:0] : trial[DIVISOR_WIDTH-1:0];
      shifter[k+1]   <= {shifter[k][QUOTIENT_WIDTH-2:0], fits};
      divisor_q[k+1] <= divisor_q[k];
      side[k+1]      <= side[k];
    end
  end

  assign out_valid = valid[QUOTIENT_WIDTH];
  assign quotient  = shifter[QUOTIENT_WIDTH];
  assign out_side  = side[QUOTIENT_WIDTH];

endmodule
