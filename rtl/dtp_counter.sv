// ------------------------------------------------------------------
// dtp_counter.sv   32-bit saturating event counter
// ------------------------------------------------------------------

module dtp_counter #(
  parameter int STEP_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [31:0]           count
);

  // The step is registered so the 32-bit add has the whole cycle
  logic [STEP_WIDTH-1:0] step_held;
  logic [32:0]           sum;

  assign sum = {1'b0, count} + {{(33-STEP_WIDTH){1'b0}}, step_held};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_held <= '0;
      count     <= '0;
    end else begin
      step_held <= step;
      if (sum[32]) begin
        count <= '1;
      end else begin
        count <= sum[31:0];
      end
    end
  end

endmodule
