// ------------------------------------------------------------------
// dtp_regs.sv   AHB-Lite register file and its domain crossings
// ------------------------------------------------------------------

module dtp_regs (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  input  logic         test_mode,
  output logic         ctrl_core_reset,
  output logic         ctrl_link_reset,

  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic [3:0]   stop_request,
  output logic [15:0]  pending_accum,
  output logic [15:0]  pending_gap,
  output logic [2:0]   pending_bin_shift,
  output logic [3:0]   pending_gain,
  output logic [10:0]  pending_lock_thresh,
  output logic [2:0]   pending_loss_count,
  output logic         pending_valid,
  input  logic         pending_take,

  input  logic [15:0]  commit_subframe,
  input  logic         init_active,
  input  logic [15:0]  subframe,
  input  logic [3:0]   qstat_stopped,
  input  logic [3:0]   qstat_boundary,
  input  logic [63:0]  qstat_subframe,
  input  logic [127:0] count_events,
  input  logic [127:0] count_lost_gap,
  input  logic [127:0] count_lost_stop,
  input  logic [127:0] count_lost_full,
  input  logic [127:0] count_lost_sat,
  input  logic [43:0]  sweep_len,
  input  logic [31:0]  count_dropped,
  input  logic [31:0]  count_discard,

  input  logic         link_clk,
  input  logic         link_rst_n,
  input  logic [31:0]  count_pad
);

  localparam logic [31:0] ID_VALUE = 32'h44545031;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_COMMIT      = 12'h008;
  localparam logic [11:0] ADDR_QUAD_STOP   = 12'h00C;
  localparam logic [11:0] ADDR_SF_ACCUM    = 12'h010;
  localparam logic [11:0] ADDR_SF_GAP      = 12'h014;
  localparam logic [11:0] ADDR_TRACK       = 12'h018;
  localparam logic [11:0] ADDR_LOCK_THRESH = 12'h01C;
  localparam logic [11:0] ADDR_STATUS      = 12'h040;
  localparam logic [11:0] ADDR_SUBFRAME    = 12'h044;
  localparam logic [11:0] ADDR_DROPPED     = 12'h180;
  localparam logic [11:0] ADDR_DISCARD     = 12'h184;
  localparam logic [11:0] ADDR_PAD_WORDS   = 12'h1C0;

  localparam logic [15:0] RESET_ACCUM       = 16'd2000;
  localparam logic [15:0] RESET_GAP         = 16'd1200;
  localparam logic [2:0]  RESET_BIN_SHIFT   = 3'd4;
  localparam logic [3:0]  RESET_GAIN        = 4'd8;
  localparam logic [2:0]  RESET_LOSS_COUNT  = 3'd4;
  localparam logic [10:0] RESET_LOCK_THRESH = 11'd8;

  // Wait up to six cycles for a remote domain's reset request to clear
  // before answering ERROR. A reset that ended just before the request still
  // shows for that long, through the domain's own reset synchronizer and the
  // three request stages, and an access right after the release must be taken.
  localparam int SETTLE_CYCLES = 6;

  // ------------------------------------------------------------------
  // Reset requests and crossing-end resets
  // ------------------------------------------------------------------

  logic hresetn_held;
  logic hclk_request_n;
  logic core_request;
  logic link_request;
  logic hclk_request_core;
  logic hclk_request_link;
  logic hclk_core_end_rst_n;
  logic hclk_link_end_rst_n;
  logic core_end_rst_n;
  logic link_end_rst_n;

  // Send the hclk reset to the other domains from a register, because the
  // input delay of hresetn leaves no time within the crossing bound
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hresetn_held <= 1'b0;
    end else begin
      hresetn_held <= 1'b1;
    end
  end

  // Pass the pin in test mode, because the register sits on a scan chain
  // and would set the other domains' request flops while shifting
  assign hclk_request_n = test_mode ? hresetn : hresetn_held;

  dtp_request_sync u_core_request (
    .clk       (hclk),
    .rst_n     (hresetn),
    .request_n (core_rst_n),
    .request   (core_request)
  );

  dtp_request_sync u_link_request (
    .clk       (hclk),
    .rst_n     (hresetn),
    .request_n (link_rst_n),
    .request   (link_request)
  );

  dtp_request_sync u_hclk_request_core (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .request_n (hclk_request_n),
    .request   (hclk_request_core)
  );

  dtp_request_sync u_hclk_request_link (
    .clk       (link_clk),
    .rst_n     (link_rst_n),
    .request_n (hclk_request_n),
    .request   (hclk_request_link)
  );

  // Mask the request flops in test mode, because scan shifting would
  // otherwise reset the crossing ends
  assign hclk_core_end_rst_n = hresetn & (test_mode | ~core_request);
  assign hclk_link_end_rst_n = hresetn & (test_mode | ~link_request);
  assign core_end_rst_n      = core_rst_n & (test_mode | ~hclk_request_core);
  assign link_end_rst_n      = link_rst_n & (test_mode | ~hclk_request_link);

  // ------------------------------------------------------------------
  // Address decode
  // ------------------------------------------------------------------

  logic accept;
  logic map_read;
  logic map_write;
  logic map_core;
  logic map_link;
  logic map_offer;
  logic legal;

  assign accept = hsel && htrans[1] && hready;

  always_comb begin
    map_read  = 1'b0;
    map_write = 1'b0;
    map_core  = 1'b0;
    map_link  = 1'b0;
    map_offer = 1'b0;

    case (haddr)
      ADDR_ID: begin
        map_read = 1'b1;
      end
      ADDR_CTRL, ADDR_QUAD_STOP: begin
        map_read  = 1'b1;
        map_write = 1'b1;
      end
      ADDR_COMMIT: begin
        map_write = 1'b1;
        map_offer = 1'b1;
      end
      ADDR_SF_ACCUM, ADDR_SF_GAP, ADDR_TRACK, ADDR_LOCK_THRESH: begin
        map_read  = 1'b1;
        map_write = 1'b1;
        map_offer = 1'b1;
      end
      ADDR_STATUS, ADDR_SUBFRAME, ADDR_DROPPED, ADDR_DISCARD: begin
        map_read = 1'b1;
        map_core = 1'b1;
      end
      ADDR_PAD_WORDS: begin
        map_read = 1'b1;
        map_link = 1'b1;
      end
      default: begin
      end
    endcase

    // QSTAT0 to QSTAT3
    if (haddr[11:4] == 8'h05) begin
      map_read = 1'b1;
      map_core = 1'b1;
    end

    // Quadrant counters and SWEEP_LEN, 0x100 + 0x20q
    if (haddr[11:7] == 5'b00010 && haddr[4:2] <= 3'd5) begin
      map_read = 1'b1;
      map_core = 1'b1;
    end
  end

  assign legal = hsize == 3'b010 && haddr[1:0] == 2'b00 && (hwrite ? map_write : map_read);

  // ------------------------------------------------------------------
  // Transfer state
  // ------------------------------------------------------------------

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ACCESS,
    STATE_SETTLE,
    STATE_REMOTE,
    STATE_REPLY,
    STATE_ERROR_FIRST,
    STATE_ERROR_SECOND
  } state_t;

  state_t      state;
  logic [8:2]  data_addr;
  logic        data_write;
  logic        data_offer;
  logic        data_link;
  logic        data_waited;
  logic [2:0]  settle_count;
  logic        offer_busy;
  logic        remote_request;
  logic        remote_done;
  logic        core_read_request;
  logic        core_read_done;
  logic        link_read_request;
  logic        link_read_done;
  logic [31:0] core_read_data;
  logic [31:0] link_read_data;
  logic [31:0] remote_data;
  logic        write_strobe;

  assign remote_request = data_link ? link_request : core_request;
  assign remote_done    = data_link ? link_read_done : core_read_done;

  // Response
  always_comb begin
    hreadyout = 1'b1;
    hresp     = 1'b0;

    case (state)
      STATE_ACCESS: begin
        hreadyout = !data_offer || (!offer_busy && !(data_waited && core_request));
      end
      STATE_SETTLE, STATE_REMOTE: begin
        hreadyout = 1'b0;
      end
      STATE_ERROR_FIRST: begin
        hreadyout = 1'b0;
        hresp     = 1'b1;
      end
      STATE_ERROR_SECOND: begin
        hresp = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign write_strobe = state == STATE_ACCESS && data_write && hreadyout;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state        <= STATE_IDLE;
      data_addr    <= '0;
      data_write   <= 1'b0;
      data_offer   <= 1'b0;
      data_link    <= 1'b0;
      data_waited  <= 1'b0;
      settle_count <= '0;
    end else begin
      if (hreadyout && accept) begin
        data_addr    <= haddr[8:2];
        data_write   <= hwrite;
        data_offer   <= hwrite && map_offer;
        data_link    <= map_link;
        data_waited  <= 1'b0;
        settle_count <= '0;

        if (!legal) begin
          state <= STATE_ERROR_FIRST;
        end else if (map_core && core_request) begin
          state <= STATE_SETTLE;
        end else if (map_link && link_request) begin
          state <= STATE_SETTLE;
        end else if (map_core || map_link) begin
          state <= STATE_REMOTE;
        end else begin
          state <= STATE_ACCESS;
        end
      end else if (hreadyout) begin
        state <= STATE_IDLE;
      end else begin
        case (state)
          STATE_ACCESS: begin
            data_waited <= 1'b1;
            if (data_waited && core_request) begin
              state <= STATE_ERROR_FIRST;
            end
          end
          STATE_SETTLE: begin
            settle_count <= settle_count + 3'd1;
            if (!remote_request) begin
              state <= STATE_REMOTE;
            end else if (settle_count == 3'(SETTLE_CYCLES - 1)) begin
              state <= STATE_ERROR_FIRST;
            end
          end
          STATE_REMOTE: begin
            if (remote_request) begin
              state <= STATE_ERROR_FIRST;
            end else if (remote_done) begin
              state <= STATE_REPLY;
            end
          end
          STATE_ERROR_FIRST: begin
            state <= STATE_ERROR_SECOND;
          end
          default: begin
            state <= STATE_IDLE;
          end
        endcase
      end
    end
  end

  // ------------------------------------------------------------------
  // hclk registers
  // ------------------------------------------------------------------

  logic [3:0]  quad_stop;
  logic [15:0] sf_accum;
  logic [15:0] sf_gap;
  logic [2:0]  bin_shift;
  logic [3:0]  gain;
  logic [2:0]  loss_count;
  logic [10:0] lock_thresh;
  logic [11:0] access_addr;

  assign access_addr = {3'b000, data_addr, 2'b00};

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ctrl_core_reset <= 1'b0;
      ctrl_link_reset <= 1'b0;
      quad_stop       <= '0;
      sf_accum        <= RESET_ACCUM;
      sf_gap          <= RESET_GAP;
      bin_shift       <= RESET_BIN_SHIFT;
      gain            <= RESET_GAIN;
      loss_count      <= RESET_LOSS_COUNT;
      lock_thresh     <= RESET_LOCK_THRESH;
    end else if (write_strobe) begin
      case (access_addr)
        ADDR_CTRL: begin
          ctrl_core_reset <= hwdata[0];
          ctrl_link_reset <= hwdata[1];
        end
        ADDR_QUAD_STOP: begin
          quad_stop <= hwdata[3:0];
        end
        ADDR_SF_ACCUM: begin
          sf_accum <= hwdata[15:0];
        end
        ADDR_SF_GAP: begin
          sf_gap <= hwdata[15:0];
        end
        ADDR_TRACK: begin
          bin_shift  <= hwdata[2:0];
          gain       <= hwdata[7:4];
          loss_count <= hwdata[10:8];
        end
        ADDR_LOCK_THRESH: begin
          lock_thresh <= hwdata[10:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Read data
  always_comb begin
    case (access_addr)
      ADDR_ID:          hrdata = ID_VALUE;
      ADDR_CTRL:        hrdata = {30'd0, ctrl_link_reset, ctrl_core_reset};
      ADDR_QUAD_STOP:   hrdata = {28'd0, quad_stop};
      ADDR_SF_ACCUM:    hrdata = {16'd0, sf_accum};
      ADDR_SF_GAP:      hrdata = {16'd0, sf_gap};
      ADDR_TRACK:       hrdata = {21'd0, loss_count, gain, 1'b0, bin_shift};
      ADDR_LOCK_THRESH: hrdata = {21'd0, lock_thresh};
      default:          hrdata = remote_data;
    endcase
  end

  // ------------------------------------------------------------------
  // Commit offer, hclk end
  // ------------------------------------------------------------------

  logic        offer;
  logic        commit_due;
  logic        commit_ack;
  logic        commit_ack_hclk;
  logic        reload_want;
  logic        reload_want_hclk;
  logic [15:0] committed_accum;
  logic [15:0] committed_gap;
  logic [2:0]  committed_bin_shift;
  logic [3:0]  committed_gain;
  logic [2:0]  committed_loss_count;
  logic [10:0] committed_lock_thresh;
  logic        commit_write;

  dtp_sync #(.WIDTH(2)) u_commit_sync_hclk (
    .clk   (hclk),
    .rst_n (hclk_core_end_rst_n),
    .d     ({reload_want, commit_ack}),
    .q     ({reload_want_hclk, commit_ack_hclk})
  );

  assign offer_busy   = offer | commit_ack_hclk;
  assign commit_write = write_strobe && access_addr == ADDR_COMMIT;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      committed_accum       <= RESET_ACCUM;
      committed_gap         <= RESET_GAP;
      committed_bin_shift   <= RESET_BIN_SHIFT;
      committed_gain        <= RESET_GAIN;
      committed_loss_count  <= RESET_LOSS_COUNT;
      committed_lock_thresh <= RESET_LOCK_THRESH;
    end else if (commit_write) begin
      committed_accum       <= sf_accum;
      committed_gap         <= sf_gap;
      committed_bin_shift   <= bin_shift;
      committed_gain        <= gain;
      committed_loss_count  <= loss_count;
      committed_lock_thresh <= lock_thresh;
    end
  end

  // Keep a commit due until the offer rises. A commit made while this end
  // is held in reset, as in the first cycles after hresetn rises, is
  // otherwise never offered.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      commit_due <= 1'b0;
    end else if (offer) begin
      commit_due <= 1'b0;
    end else if (commit_write) begin
      commit_due <= 1'b1;
    end
  end

  always_ff @(posedge hclk or negedge hclk_core_end_rst_n) begin
    if (!hclk_core_end_rst_n) begin
      offer <= 1'b0;
    end else if (offer && commit_ack_hclk) begin
      offer <= 1'b0;
    end else if (commit_write || ((commit_due || reload_want_hclk) && !offer_busy)) begin
      offer <= 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Commit offer, core end
  // ------------------------------------------------------------------

  typedef enum logic [1:0] {
    LOAD_IDLE,
    LOAD_CHECK,
    LOAD_ACK
  } load_t;

  load_t      load_state;
  logic [1:0] load_count;
  logic       offer_core;
  logic       load_capture;
  logic       load_done;
  logic       reload_needed;

  dtp_sync u_offer_sync_core (
    .clk   (core_clk),
    .rst_n (core_end_rst_n),
    .d     (offer),
    .q     (offer_core)
  );

  assign load_capture = load_state == LOAD_IDLE && offer_core;
  assign load_done    = load_state == LOAD_CHECK && load_count == 2'd2;

  // Wait three cycles after the capture before acknowledging. An hclk reset
  // seen in that time resets this end through the request synchronizer and
  // drops the load.
  always_ff @(posedge core_clk or negedge core_end_rst_n) begin
    if (!core_end_rst_n) begin
      load_state  <= LOAD_IDLE;
      load_count  <= '0;
      commit_ack  <= 1'b0;
      reload_want <= 1'b0;
    end else begin
      reload_want <= reload_needed && load_state == LOAD_IDLE && !offer_core;

      case (load_state)
        LOAD_IDLE: begin
          load_count <= '0;
          if (offer_core) begin
            load_state <= LOAD_CHECK;
          end
        end
        LOAD_CHECK: begin
          load_count <= load_count + 2'd1;
          if (load_done) begin
            load_state <= LOAD_ACK;
            commit_ack <= 1'b1;
          end
        end
        default: begin
          if (!offer_core) begin
            load_state <= LOAD_IDLE;
            commit_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // Pending copy, kept through an hclk reset
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending_valid <= 1'b0;
      reload_needed <= 1'b1;
    end else if (load_done) begin
      pending_valid <= 1'b1;
      reload_needed <= 1'b0;
    end else if (load_capture || pending_take) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load_capture) begin
      pending_accum       <= committed_accum;
      pending_gap         <= committed_gap;
      pending_bin_shift   <= committed_bin_shift;
      pending_gain        <= committed_gain;
      pending_loss_count  <= committed_loss_count;
      pending_lock_thresh <= committed_lock_thresh;
    end
  end

  dtp_sync #(.WIDTH(4)) u_stop_sync (
    .clk   (core_clk),
    .rst_n (core_end_rst_n),
    .d     (quad_stop),
    .q     (stop_request)
  );

  // ------------------------------------------------------------------
  // Remote reads, hclk end
  // ------------------------------------------------------------------

  logic core_read_ack;
  logic link_read_ack;

  dtp_read_request u_core_request_end (
    .clk         (hclk),
    .rst_n       (hclk_core_end_rst_n),
    .start       (state == STATE_REMOTE && !data_link),
    .acknowledge (core_read_ack),
    .request     (core_read_request),
    .done        (core_read_done)
  );

  dtp_read_request u_link_request_end (
    .clk         (hclk),
    .rst_n       (hclk_link_end_rst_n),
    .start       (state == STATE_REMOTE && data_link),
    .acknowledge (link_read_ack),
    .request     (link_read_request),
    .done        (link_read_done)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      remote_data <= '0;
    end else if (state == STATE_REMOTE && remote_done) begin
      remote_data <= data_link ? link_read_data : core_read_data;
    end
  end

  // ------------------------------------------------------------------
  // Remote reads, core end
  // ------------------------------------------------------------------

  logic [31:0] core_value;
  logic [1:0]  quadrant;
  logic [1:0]  qstat_index;

  assign quadrant    = data_addr[6:5];
  assign qstat_index = data_addr[3:2];

  always_comb begin
    core_value = '0;

    if (data_addr[8] && !data_addr[7]) begin
      case (data_addr[4:2])
        3'd0:    core_value = count_events[32*quadrant +: 32];
        3'd1:    core_value = count_lost_gap[32*quadrant +: 32];
        3'd2:    core_value = count_lost_stop[32*quadrant +: 32];
        3'd3:    core_value = count_lost_full[32*quadrant +: 32];
        3'd4:    core_value = count_lost_sat[32*quadrant +: 32];
        default: core_value = {21'd0, sweep_len[11*quadrant +: 11]};
      endcase
    end else if (data_addr[8]) begin
      core_value = data_addr[2] ? count_discard : count_dropped;
    end else if (data_addr[4]) begin
      core_value = {qstat_subframe[16*qstat_index +: 16], 14'd0,
                    qstat_boundary[qstat_index], qstat_stopped[qstat_index]};
    end else if (data_addr[2]) begin
      core_value = {16'd0, subframe};
    end else begin
      core_value = {14'd0, init_active, pending_valid, commit_subframe};
    end
  end

  dtp_read_reply u_core_reply (
    .clk         (core_clk),
    .rst_n       (core_end_rst_n),
    .request     (core_read_request),
    .value       (core_value),
    .acknowledge (core_read_ack),
    .data        (core_read_data)
  );

  // ------------------------------------------------------------------
  // Remote reads, link end
  // ------------------------------------------------------------------

  dtp_read_reply u_link_reply (
    .clk         (link_clk),
    .rst_n       (link_end_rst_n),
    .request     (link_read_request),
    .value       (count_pad),
    .acknowledge (link_read_ack),
    .data        (link_read_data)
  );

endmodule
