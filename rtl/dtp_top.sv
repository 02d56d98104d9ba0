// ------------------------------------------------------------------
// dtp_top.sv   Depth tracker top level
// ------------------------------------------------------------------

module dtp_top (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic [3:0]  tdc_valid,
  input  logic [47:0] tdc_pixel,
  input  logic [47:0] tdc_time,
  output logic        tdc_window,
  output logic        depth_valid,
  input  logic        depth_ready,
  output logic [63:0] depth_data,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // ------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------

  logic       core_clk_root;
  logic       hclk_root;
  logic       link_clk_root;
  logic       core_rst_n_sync;
  logic       link_rst_n_sync;
  logic [3:0] quad_clk;
  logic [3:0] quad_rst_n;
  logic       ctrl_core_reset;
  logic       ctrl_link_reset;
  logic       init_active;
  logic [3:0] quad_run;

  dtp_clock_ctrl u_clock_ctrl (
    .core_clk_in     (core_clk),
    .hclk_in         (hclk),
    .link_clk_in     (link_clk),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .core_rst_n_in   (core_rst_n),
    .link_rst_n_in   (link_rst_n),
    .ctrl_core_reset (ctrl_core_reset),
    .ctrl_link_reset (ctrl_link_reset),
    .init_active     (init_active),
    .quad_run        (quad_run),
    .core_clk        (core_clk_root),
    .hclk            (hclk_root),
    .link_clk        (link_clk_root),
    .core_rst_n      (core_rst_n_sync),
    .link_rst_n      (link_rst_n_sync),
    .quad_clk        (quad_clk),
    .quad_rst_n      (quad_rst_n)
  );

  // ------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------

  logic [3:0]   stop_request;
  logic [15:0]  pending_accum;
  logic [15:0]  pending_gap;
  logic [2:0]   pending_bin_shift;
  logic [3:0]   pending_gain;
  logic [10:0]  pending_lock_thresh;
  logic [2:0]   pending_loss_count;
  logic         pending_valid;
  logic         pending_take;
  logic [15:0]  commit_subframe;
  logic [15:0]  subframe;
  logic [3:0]   qstat_stopped;
  logic [3:0]   qstat_boundary;
  logic [63:0]  qstat_subframe;
  logic [127:0] count_events;
  logic [127:0] count_lost_gap;
  logic [127:0] count_lost_stop;
  logic [127:0] count_lost_full;
  logic [127:0] count_lost_sat;
  logic [43:0]  sweep_len;
  logic [31:0]  count_dropped;
  logic [31:0]  count_discard;
  logic [31:0]  count_pad;

  dtp_regs u_regs (
    .hclk                (hclk_root),
    .hresetn             (hresetn),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hwdata              (hwdata),
    .hready              (hready),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .hrdata              (hrdata),
    .test_mode           (test_mode),
    .ctrl_core_reset     (ctrl_core_reset),
    .ctrl_link_reset     (ctrl_link_reset),
    .core_clk            (core_clk_root),
    .core_rst_n          (core_rst_n_sync),
    .stop_request        (stop_request),
    .pending_accum       (pending_accum),
    .pending_gap         (pending_gap),
    .pending_bin_shift   (pending_bin_shift),
    .pending_gain        (pending_gain),
    .pending_lock_thresh (pending_lock_thresh),
    .pending_loss_count  (pending_loss_count),
    .pending_valid       (pending_valid),
    .pending_take        (pending_take),
    .commit_subframe     (commit_subframe),
    .init_active         (init_active),
    .subframe            (subframe),
    .qstat_stopped       (qstat_stopped),
    .qstat_boundary      (qstat_boundary),
    .qstat_subframe      (qstat_subframe),
    .count_events        (count_events),
    .count_lost_gap      (count_lost_gap),
    .count_lost_stop     (count_lost_stop),
    .count_lost_full     (count_lost_full),
    .count_lost_sat      (count_lost_sat),
    .sweep_len           (sweep_len),
    .count_dropped       (count_dropped),
    .count_discard       (count_discard),
    .link_clk            (link_clk_root),
    .link_rst_n          (link_rst_n_sync),
    .count_pad           (count_pad)
  );

  // ------------------------------------------------------------------
  // Sequencer
  // ------------------------------------------------------------------

  logic [3:0]  quad_busy;
  logic [3:0]  stopped;
  logic        seq_init;
  logic [3:0]  seq_gap;
  logic [3:0]  seq_sweep;
  logic        sweep_start;
  logic [3:0]  swept;
  logic [2:0]  cfg_bin_shift;
  logic [3:0]  cfg_gain;
  logic [10:0] cfg_lock_thresh;
  logic [2:0]  cfg_loss_count;

  dtp_sequencer u_sequencer (
    .clk                 (core_clk_root),
    .rst_n               (core_rst_n_sync),
    .pending_accum       (pending_accum),
    .pending_gap         (pending_gap),
    .pending_bin_shift   (pending_bin_shift),
    .pending_gain        (pending_gain),
    .pending_lock_thresh (pending_lock_thresh),
    .pending_loss_count  (pending_loss_count),
    .pending_valid       (pending_valid),
    .pending_take        (pending_take),
    .stop_request        (stop_request),
    .quad_busy           (quad_busy),
    .quad_run            (quad_run),
    .init_active         (init_active),
    .tdc_window          (tdc_window),
    .stopped             (stopped),
    .seq_init            (seq_init),
    .seq_gap             (seq_gap),
    .seq_sweep           (seq_sweep),
    .sweep_start         (sweep_start),
    .swept               (swept),
    .cfg_bin_shift       (cfg_bin_shift),
    .cfg_gain            (cfg_gain),
    .cfg_lock_thresh     (cfg_lock_thresh),
    .cfg_loss_count      (cfg_loss_count),
    .subframe            (subframe),
    .commit_subframe     (commit_subframe),
    .qstat_stopped       (qstat_stopped),
    .qstat_boundary      (qstat_boundary),
    .qstat_subframe      (qstat_subframe)
  );

  // ------------------------------------------------------------------
  // Event path
  // ------------------------------------------------------------------

  logic [3:0]  lane_valid;
  logic [47:0] lane_pixel;
  logic [47:0] lane_time;
  logic        lane_window;
  logic [3:0]  lane_stopped;
  logic [7:0]  stat_sat;
  logic [7:0]  evt_valid;
  logic [71:0] evt_addr;
  logic [95:0] evt_time;

  dtp_event_in u_event_in (
    .clk          (core_clk_root),
    .rst_n        (core_rst_n_sync),
    .tdc_valid    (tdc_valid),
    .tdc_pixel    (tdc_pixel),
    .tdc_time     (tdc_time),
    .window       (tdc_window),
    .stopped      (stopped),
    .lane_valid   (lane_valid),
    .lane_pixel   (lane_pixel),
    .lane_time    (lane_time),
    .lane_window  (lane_window),
    .lane_stopped (lane_stopped)
  );

  dtp_distributor u_distributor (
    .clk             (core_clk_root),
    .rst_n           (core_rst_n_sync),
    .scan_en         (scan_en),
    .lane_valid      (lane_valid),
    .lane_pixel      (lane_pixel),
    .lane_time       (lane_time),
    .lane_window     (lane_window),
    .lane_stopped    (lane_stopped),
    .sat             (stat_sat),
    .evt_valid       (evt_valid),
    .evt_addr        (evt_addr),
    .evt_time        (evt_time),
    .count_events    (count_events),
    .count_lost_gap  (count_lost_gap),
    .count_lost_stop (count_lost_stop),
    .count_lost_full (count_lost_full),
    .count_lost_sat  (count_lost_sat)
  );

  // ------------------------------------------------------------------
  // Partition boundary
  // ------------------------------------------------------------------

  logic        seq_init_boundary;
  logic [3:0]  seq_gap_boundary;
  logic [3:0]  seq_sweep_boundary;
  logic [2:0]  cfg_bin_shift_boundary;
  logic [3:0]  cfg_gain_boundary;
  logic [10:0] cfg_lock_thresh_boundary;
  logic [2:0]  cfg_loss_count_boundary;
  logic [3:0]  stat_busy;
  logic [43:0] stat_sweep_len;

  always_ff @(posedge core_clk_root or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      seq_init_boundary        <= 1'b0;
      seq_gap_boundary         <= '0;
      seq_sweep_boundary       <= '0;
      cfg_bin_shift_boundary   <= '0;
      cfg_gain_boundary        <= '0;
      cfg_lock_thresh_boundary <= '0;
      cfg_loss_count_boundary  <= '0;
      quad_busy                <= '0;
      sweep_len                <= '0;
    end else begin
      seq_init_boundary        <= seq_init;
      seq_gap_boundary         <= seq_gap;
      seq_sweep_boundary       <= seq_sweep;
      cfg_bin_shift_boundary   <= cfg_bin_shift;
      cfg_gain_boundary        <= cfg_gain;
      cfg_lock_thresh_boundary <= cfg_lock_thresh;
      cfg_loss_count_boundary  <= cfg_loss_count;
      quad_busy                <= stat_busy;
      sweep_len                <= stat_sweep_len;
    end
  end

  // ------------------------------------------------------------------
  // Quadrant partitions
  // ------------------------------------------------------------------

  logic [3:0]  res_valid;
  logic [63:0] res_data;

  dtp_quad u_quad0 (
    .core_clk        (quad_clk[0]),
    .core_rst_n      (quad_rst_n[0]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0]),
    .evt0_valid      (evt_valid[0]),
    .evt0_addr       (evt_addr[8:0]),
    .evt0_time       (evt_time[11:0]),
    .evt1_valid      (evt_valid[1]),
    .evt1_addr       (evt_addr[17:9]),
    .evt1_time       (evt_time[23:12]),
    .seq_init        (seq_init_boundary),
    .seq_gap         (seq_gap_boundary[0]),
    .seq_sweep       (seq_sweep_boundary[0]),
    .cfg_bin_shift   (cfg_bin_shift_boundary),
    .cfg_gain        (cfg_gain_boundary),
    .cfg_lock_thresh (cfg_lock_thresh_boundary),
    .cfg_loss_count  (cfg_loss_count_boundary),
    .res_valid       (res_valid[0]),
    .res_data        (res_data[15:0]),
    .stat_busy       (stat_busy[0]),
    .stat_sweep_len  (stat_sweep_len[10:0]),
    .stat_sat        (stat_sat[1:0])
  );

  dtp_quad u_quad1 (
    .core_clk        (quad_clk[1]),
    .core_rst_n      (quad_rst_n[1]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2]),
    .evt0_valid      (evt_valid[2]),
    .evt0_addr       (evt_addr[26:18]),
    .evt0_time       (evt_time[35:24]),
    .evt1_valid      (evt_valid[3]),
    .evt1_addr       (evt_addr[35:27]),
    .evt1_time       (evt_time[47:36]),
    .seq_init        (seq_init_boundary),
    .seq_gap         (seq_gap_boundary[1]),
    .seq_sweep       (seq_sweep_boundary[1]),
    .cfg_bin_shift   (cfg_bin_shift_boundary),
    .cfg_gain        (cfg_gain_boundary),
    .cfg_lock_thresh (cfg_lock_thresh_boundary),
    .cfg_loss_count  (cfg_loss_count_boundary),
    .res_valid       (res_valid[1]),
    .res_data        (res_data[31:16]),
    .stat_busy       (stat_busy[1]),
    .stat_sweep_len  (stat_sweep_len[21:11]),
    .stat_sat        (stat_sat[3:2])
  );

  dtp_quad u_quad2 (
    .core_clk        (quad_clk[2]),
    .core_rst_n      (quad_rst_n[2]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4]),
    .evt0_valid      (evt_valid[4]),
    .evt0_addr       (evt_addr[44:36]),
    .evt0_time       (evt_time[59:48]),
    .evt1_valid      (evt_valid[5]),
    .evt1_addr       (evt_addr[53:45]),
    .evt1_time       (evt_time[71:60]),
    .seq_init        (seq_init_boundary),
    .seq_gap         (seq_gap_boundary[2]),
    .seq_sweep       (seq_sweep_boundary[2]),
    .cfg_bin_shift   (cfg_bin_shift_boundary),
    .cfg_gain        (cfg_gain_boundary),
    .cfg_lock_thresh (cfg_lock_thresh_boundary),
    .cfg_loss_count  (cfg_loss_count_boundary),
    .res_valid       (res_valid[2]),
    .res_data        (res_data[47:32]),
    .stat_busy       (stat_busy[2]),
    .stat_sweep_len  (stat_sweep_len[32:22]),
    .stat_sat        (stat_sat[5:4])
  );

  dtp_quad u_quad3 (
    .core_clk        (quad_clk[3]),
    .core_rst_n      (quad_rst_n[3]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6]),
    .evt0_valid      (evt_valid[6]),
    .evt0_addr       (evt_addr[62:54]),
    .evt0_time       (evt_time[83:72]),
    .evt1_valid      (evt_valid[7]),
    .evt1_addr       (evt_addr[71:63]),
    .evt1_time       (evt_time[95:84]),
    .seq_init        (seq_init_boundary),
    .seq_gap         (seq_gap_boundary[3]),
    .seq_sweep       (seq_sweep_boundary[3]),
    .cfg_bin_shift   (cfg_bin_shift_boundary),
    .cfg_gain        (cfg_gain_boundary),
    .cfg_lock_thresh (cfg_lock_thresh_boundary),
    .cfg_loss_count  (cfg_loss_count_boundary),
    .res_valid       (res_valid[3]),
    .res_data        (res_data[63:48]),
    .stat_busy       (stat_busy[3]),
    .stat_sweep_len  (stat_sweep_len[43:33]),
    .stat_sat        (stat_sat[7:6])
  );

  // The flow stitches the top's own chains onto these outputs
  assign scan_out[15:8] = '0;

  // ------------------------------------------------------------------
  // Result path
  // ------------------------------------------------------------------

  logic        fifo_write;
  logic [63:0] fifo_data;
  logic        fifo_full;
  logic        link_flush;

  dtp_collector u_collector (
    .clk           (core_clk_root),
    .rst_n         (core_rst_n_sync),
    .sweep_start   (sweep_start),
    .swept         (swept),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .fifo_full     (fifo_full),
    .link_flush    (link_flush),
    .fifo_write    (fifo_write),
    .fifo_data     (fifo_data),
    .count_dropped (count_dropped),
    .count_discard (count_discard)
  );

  dtp_depth_fifo u_depth_fifo (
    .core_clk    (core_clk_root),
    .core_rst_n  (core_rst_n_sync),
    .write       (fifo_write),
    .write_data  (fifo_data),
    .full        (fifo_full),
    .link_flush  (link_flush),
    .link_clk    (link_clk_root),
    .link_rst_n  (link_rst_n_sync),
    .depth_valid (depth_valid),
    .depth_data  (depth_data),
    .depth_ready (depth_ready),
    .count_pad   (count_pad)
  );

endmodule
