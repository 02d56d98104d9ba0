// ------------------------------------------------------------------
// dtp_read_reply.sv   Far end of a register read handshake
// ------------------------------------------------------------------

module dtp_read_reply (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic [31:0] value,
  output logic        acknowledge,
  output logic [31:0] data
);

  logic request_seen;

  dtp_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // The value is taken one cycle after the request is seen, together with
  // the acknowledge, whose synchronizer at the near end delays it past the data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (request_seen && !acknowledge) begin
      data <= value;
    end
  end

endmodule
