// ------------------------------------------------------------------
// dtp_quad_ctrl.sv   Init and sweep addresses, busy and sweep length
// ------------------------------------------------------------------

module dtp_quad_ctrl
  import dtp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  init_start,
  input  logic                  gap_start,
  input  logic                  sweep_start,
  output logic [1:0]            read_enable,
  output logic [ADDR_WIDTH-1:0] read_addr,
  output logic                  fetch_valid,
  output logic                  fetch_bank,
  input  logic                  track_valid,
  input  logic [15:0]           track_head,
  output logic [1:0]            write_enable,
  output logic [ADDR_WIDTH-1:0] write_addr,
  output logic [15:0]           write_head,
  output logic                  busy,
  output logic [10:0]           sweep_len
);

  localparam int PIXEL_WIDTH = ADDR_WIDTH + 1;

  // Sweep reads, pixel p from bank p[0] at word p[9:1]
  logic                   reading;
  logic                   read_now;
  logic [PIXEL_WIDTH-1:0] read_pixel;
  logic                   read_issued;
  logic                   read_bank;

  assign read_now       = sweep_start || reading;
  assign read_enable[0] = read_now && !read_pixel[0];
  assign read_enable[1] = read_now && read_pixel[0];
  assign read_addr      = read_pixel[PIXEL_WIDTH-1:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading     <= 1'b0;
      read_pixel  <= '0;
      read_issued <= 1'b0;
      read_bank   <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_bank  <= 1'b0;
    end else begin
      if (read_now) begin
        reading    <= !(&read_pixel);
        read_pixel <= read_pixel + 1'b1;
      end
      read_issued <= read_now;
      read_bank   <= read_pixel[0];
      fetch_valid <= read_issued;
      fetch_bank  <= read_bank;
    end
  end

  // Init pass, both banks at once
  logic                  initializing;
  logic                  init_now;
  logic [ADDR_WIDTH-1:0] init_addr;

  assign init_now = init_start || initializing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      initializing <= 1'b0;
      init_addr    <= '0;
    end else if (init_now) begin
      initializing <= !(&init_addr);
      init_addr    <= init_addr + 1'b1;
    end
  end

  // Write-back, in pixel order behind the tracker
  logic [PIXEL_WIDTH-1:0] write_pixel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pixel <= '0;
    end else if (track_valid) begin
      write_pixel <= write_pixel + 1'b1;
    end
  end

  assign write_enable[0] = init_now || (track_valid && !write_pixel[0]);
  assign write_enable[1] = init_now || (track_valid && write_pixel[0]);
  assign write_addr      = init_now ? init_addr : write_pixel[PIXEL_WIDTH-1:1];
  assign write_head      = init_now ? '0 : track_head;

  // Busy and sweep length
  // The length counts edges from the start of the cycle in which seq_gap was
  // on the port to the edge of the last SRAM write. gap_count is loaded two
  // edges after that start and runs one ahead, because sweep_len takes it on
  // the write edge itself.
  logic        last_init;
  logic        last_track;
  logic [10:0] gap_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_init  <= 1'b0;
      last_track <= 1'b0;
      gap_count  <= '0;
      busy       <= 1'b0;
      sweep_len  <= '0;
    end else begin
      last_init  <= init_now && &init_addr;
      last_track <= track_valid && &write_pixel;
      if (gap_start) begin
        gap_count <= 11'd3;
      end else if (!(&gap_count)) begin
        gap_count <= gap_count + 1'b1;
      end
      if (init_start || sweep_start) begin
        busy <= 1'b1;
      end else if (last_init || last_track) begin
        busy <= 1'b0;
      end
      if (last_track) begin
        sweep_len <= gap_count;
      end
    end
  end

endmodule
