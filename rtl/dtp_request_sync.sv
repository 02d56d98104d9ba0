// ------------------------------------------------------------------
// dtp_request_sync.sv   Another domain's reset, seen on this clock
// ------------------------------------------------------------------

module dtp_request_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic request_n,
  output logic request
);

  logic seen;
  logic meta;

  // The first stage is set by the other domain's reset and cleared only by
  // this clock, so a short reset is still seen after a stopped clock restarts
  always_ff @(posedge clk or negedge request_n) begin
    if (!request_n) begin
      seen <= 1'b1;
    end else begin
      seen <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta    <= 1'b1;
      request <= 1'b1;
    end else begin
      meta    <= seen;
      request <= meta;
    end
  end

endmodule
