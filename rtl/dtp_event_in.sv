// ------------------------------------------------------------------
// dtp_event_in.sv   TDC lane capture and spine pipeline
// ------------------------------------------------------------------

module dtp_event_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  tdc_valid,
  input  logic [47:0] tdc_pixel,
  input  logic [47:0] tdc_time,
  input  logic        window,
  input  logic [3:0]  stopped,
  output logic [3:0]  lane_valid,
  output logic [47:0] lane_pixel,
  output logic [47:0] lane_time,
  output logic        lane_window,
  output logic [3:0]  lane_stopped
);

  localparam int STAGES = 3;

  logic [STAGES-1:0][3:0]  valid_stage;
  logic [STAGES-1:0][47:0] pixel_stage;
  logic [STAGES-1:0][47:0] time_stage;
  logic [STAGES-1:0]       window_stage;
  logic [STAGES-1:0][3:0]  stopped_stage;

  // Control stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage   <= '0;
      window_stage  <= '0;
      stopped_stage <= '0;
    end else begin
      valid_stage   <= {valid_stage[STAGES-2:0], tdc_valid};
      window_stage  <= {window_stage[STAGES-2:0], window};
      stopped_stage <= {stopped_stage[STAGES-2:0], stopped};
    end
  end

  // Payload stages
  always_ff @(posedge clk) begin
    pixel_stage <= {pixel_stage[STAGES-2:0], tdc_pixel};
    time_stage  <= {time_stage[STAGES-2:0], tdc_time};
  end

  assign lane_valid   = valid_stage[STAGES-1];
  assign lane_pixel   = pixel_stage[STAGES-1];
  assign lane_time    = time_stage[STAGES-1];
  assign lane_window  = window_stage[STAGES-1];
  assign lane_stopped = stopped_stage[STAGES-1];

endmodule
