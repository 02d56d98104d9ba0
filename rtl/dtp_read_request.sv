// ------------------------------------------------------------------
// dtp_read_request.sv   Near end of a register read handshake
// ------------------------------------------------------------------

module dtp_read_request (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic acknowledge,
  output logic request,
  output logic done
);

  logic acknowledge_seen;
  logic busy;

  dtp_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  assign busy = request | acknowledge_seen;
  assign done = request & acknowledge_seen;

  // A new request waits until the previous acknowledge has fallen
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (done) begin
      request <= 1'b0;
    end else if (start && !busy) begin
      request <= 1'b1;
    end
  end

endmodule
