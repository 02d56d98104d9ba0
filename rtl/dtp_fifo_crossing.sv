// ------------------------------------------------------------------
// dtp_fifo_crossing.sv   Far side of the depth FIFO, seen here
// ------------------------------------------------------------------

module dtp_fifo_crossing #(
  parameter logic [1:0] STATE_RESET = 2'b11
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       far_rst_n,
  input  logic [1:0] far_state,
  input  logic [9:0] far_gray,
  output logic       far_request,
  output logic [1:0] far_state_seen,
  output logic [9:0] far_gray_seen
);

  logic [9:0] far_gray_meta;

  dtp_request_sync u_request (
    .clk       (clk),
    .rst_n     (rst_n),
    .request_n (far_rst_n),
    .request   (far_request)
  );

  dtp_sync #(.WIDTH(2), .RESET_VALUE(STATE_RESET)) u_state (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (far_state),
    .q     (far_state_seen)
  );

  dtp_sync #(.WIDTH(10)) u_gray (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (far_gray),
    .q     (far_gray_meta)
  );

  // A third pointer stage keeps the reset request one edge ahead of a
  // pointer captured in the middle of its jump to zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      far_gray_seen <= '0;
    end else begin
      far_gray_seen <= far_gray_meta;
    end
  end

endmodule
