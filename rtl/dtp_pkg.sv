// ------------------------------------------------------------------
// dtp_pkg.sv   Shared sizes and constants of the depth tracker
// ------------------------------------------------------------------

`ifndef DTP_BINS
`define DTP_BINS 6
`endif

package dtp_pkg;

  // Pixel word
  localparam int BINS       = `DTP_BINS;
  localparam int BIN_WIDTH  = 8;
  localparam int WORD_WIDTH = 64;
  localparam int ADDR_WIDTH = 9;
  localparam int TIME_WIDTH = 12;
  localparam int GATE_LSB   = 48;
  localparam int STATE_LSB  = 60;

  // Sub-frame timeline
  localparam int WINDOW_MIN  = 16;
  localparam int GAP_MIN     = 1100;
  localparam int DRAIN       = 32;
  localparam int INIT_CYCLES = 544;

  // Result of a quadrant that is not swept
  localparam logic [15:0] NULL_RESULT = 16'hFFF0;

  // Cycles from seq_sweep at the partition port to the result of pixel 0
  localparam int RES_LATENCY = 17;

endpackage
