// ------------------------------------------------------------------
// dtp_model.sv   Reference model of the depth tracker
// ------------------------------------------------------------------

package dtp_model_pkg;

  import dtp_pkg::*;

  localparam int QUEUE_DEPTH = 16;
  localparam int PIXELS      = 1024;

  localparam logic [63:0] NULL_WORD = {4{NULL_RESULT}};

  typedef struct {
    int unsigned sf_accum;
    int unsigned sf_gap;
    int unsigned bin_shift;
    int unsigned gain;
    int unsigned loss_count;
    int unsigned lock_thresh;
  } config_t;

  typedef struct {
    int unsigned pixel;
    int unsigned stamp;
  } event_t;

  typedef struct {
    longint unsigned events;
    longint unsigned lost_gap;
    longint unsigned lost_stop;
    longint unsigned lost_full;
    longint unsigned lost_sat;
  } counters_t;

  // Register fields
  function automatic config_t config_of(logic [31:0] sf_accum, logic [31:0] sf_gap, logic [31:0] track,
                                        logic [31:0] lock_thresh);
    config_t c;
    c.sf_accum    = sf_accum[15:0];
    c.sf_gap      = sf_gap[15:0];
    c.bin_shift   = track[2:0];
    c.gain        = track[7:4];
    c.loss_count  = track[10:8];
    c.lock_thresh = lock_thresh[10:0];
    return c;
  endfunction

  function automatic config_t config_reset();
    return config_of(32'h7D0, 32'h4B0, 32'h484, 32'h8);
  endfunction

  function automatic string config_text(config_t c);
    return $sformatf("accum %0d gap %0d shift %0d gain %0d loss %0d lock %0d", c.sf_accum, c.sf_gap,
                     c.bin_shift, c.gain, c.loss_count, c.lock_thresh);
  endfunction

  function automatic int unsigned window_cycles(config_t c);
    return c.sf_accum > WINDOW_MIN ? c.sf_accum : WINDOW_MIN;
  endfunction

  function automatic int unsigned gap_cycles(config_t c);
    return c.sf_gap > GAP_MIN ? c.sf_gap : GAP_MIN;
  endfunction

  // Pixel address
  function automatic int unsigned quadrant_of(int unsigned pixel);
    return {pixel[11], pixel[5]};
  endfunction

  function automatic int unsigned local_of(int unsigned pixel);
    return {pixel[10:6], pixel[4:0]};
  endfunction

  function automatic int unsigned queue_of(int unsigned pixel);
    return 2 * quadrant_of(pixel) + pixel[0];
  endfunction

  function automatic longint unsigned saturated_add(longint unsigned count, int unsigned step);
    longint unsigned sum = count + step;
    return sum > 64'hFFFF_FFFF ? 64'hFFFF_FFFF : sum;
  endfunction

  class dtp_model;

    int unsigned histogram  [4][PIXELS][BINS];
    int unsigned gate  [4][PIXELS];
    int unsigned misses[4][PIXELS];
    bit          track [4][PIXELS];

    counters_t   count [4];
    int unsigned occupancy[8];
    int unsigned write_pointer[8];
    longint      queue_full[8];
    int unsigned confidence_capped;

    // Writes of each queue entry, and those whose event fell in a bin
    longint      entry_writes[8][QUEUE_DEPTH];
    longint      entry_binned[8][QUEUE_DEPTH];

    // Longest queue wait of the events that each quadrant accepted in the
    // last cycle, -1 for none
    int          accepted_wait[4];

    // Core reset and init pass
    function void reset();
      for (int q = 0; q < 4; q++) begin
        for (int p = 0; p < PIXELS; p++) begin
          for (int i = 0; i < BINS; i++) histogram[q][p][i] = 0;
          gate[q][p]   = 0;
          misses[q][p] = 0;
          track[q][p]  = 0;
        end
        count[q] = '{0, 0, 0, 0, 0};
      end
      for (int i = 0; i < 8; i++) begin
        occupancy[i]     = 0;
        write_pointer[i] = 0;
        queue_full[i]    = 0;
        for (int n = 0; n < QUEUE_DEPTH; n++) begin
          entry_writes[i][n] = 0;
          entry_binned[i][n] = 0;
        end
      end
      confidence_capped = 0;
    endfunction

    // Bank update of one accepted event, 1 when it falls in a bin
    function bit apply(event_t e, config_t c);
      int unsigned q   = quadrant_of(e.pixel);
      int unsigned p   = local_of(e.pixel);
      int unsigned bin = ((e.stamp - gate[q][p]) & 12'hFFF) >> c.bin_shift;

      if (bin >= BINS) return 0;
      if (histogram[q][p][bin] == 255) begin
        count[q].lost_sat = saturated_add(count[q].lost_sat, 1);
        return 1;
      end
      histogram[q][p][bin]++;
      return 1;
    endfunction

    // One port cycle with the window flag taken with the lanes
    function void cycle(event_t lanes[$], bit window, bit [3:0] stopped, config_t c);
      int unsigned free_entries[8];
      int unsigned taken[8];

      for (int i = 0; i < 8; i++) begin
        free_entries[i] = QUEUE_DEPTH - occupancy[i];
        taken[i]        = 0;
      end
      for (int q = 0; q < 4; q++) accepted_wait[q] = -1;

      foreach (lanes[k]) begin
        int unsigned q = quadrant_of(lanes[k].pixel);
        int unsigned i = queue_of(lanes[k].pixel);
        if (!window) begin
          count[q].lost_gap = saturated_add(count[q].lost_gap, 1);
        end else if (stopped[q]) begin
          count[q].lost_stop = saturated_add(count[q].lost_stop, 1);
        end else if (taken[i] >= free_entries[i]) begin
          count[q].lost_full = saturated_add(count[q].lost_full, 1);
          queue_full[i]++;
        end else begin
          // Rank k of the cycle goes to entry (write pointer + k) mod 16, and
          // waits behind the occupancy and the earlier ranks
          int unsigned n = (write_pointer[i] + taken[i]) % QUEUE_DEPTH;
          int          wait_cycles = occupancy[i] + taken[i];
          taken[i]++;
          count[q].events = saturated_add(count[q].events, 1);
          entry_writes[i][n]++;
          if (apply(lanes[k], c)) entry_binned[i][n]++;
          if (wait_cycles > accepted_wait[q]) accepted_wait[q] = wait_cycles;
        end
      end

      for (int i = 0; i < 8; i++) begin
        occupancy[i]     = occupancy[i] + taken[i] - (occupancy[i] > 0 ? 1 : 0);
        write_pointer[i] = (write_pointer[i] + taken[i]) % QUEUE_DEPTH;
      end
    endfunction

    // Tracker lane for one pixel, returns the result
    function logic [15:0] track_pixel(int unsigned q, int unsigned p, config_t c);
      int unsigned early = 0;
      int unsigned late  = 0;
      int unsigned total = 0;
      int unsigned half  = BINS / 2;
      int unsigned span  = BINS << c.bin_shift;
      int unsigned g     = gate[q][p];
      int unsigned m     = misses[q][p];
      bit          mode  = track[q][p];
      int unsigned confidence;
      int unsigned range;

      for (int i = 0; i < BINS; i++) begin
        total += histogram[q][p][i];
        if (i < half) early += histogram[q][p][i];
        if (i >= BINS - half) late += histogram[q][p][i];
      end

      if (total >= c.lock_thresh) begin
        int unsigned sum = early + late;
        if (sum > 0) begin
          int unsigned difference = late >= early ? late - early : early - late;
          int unsigned quotient   = (difference * c.gain * 16) / sum;
          int unsigned step       = (quotient << c.bin_shift) / 16;
          g = late >= early ? (g + step) & 12'hFFF : (g - step) & 12'hFFF;
        end
        mode = 1;
        m    = 0;
      end else if (mode) begin
        m = m + 1 > 7 ? 7 : m + 1;
        if (m >= c.loss_count) begin
          mode = 0;
          m    = 0;
        end
      end else begin
        g = (g + span) & 12'hFFF;
        m = 0;
      end

      confidence = mode ? (1 + (total >> 5) > 15 ? 15 : 1 + (total >> 5)) : 0;
      range      = (g + (span >> 1)) & 12'hFFF;
      if (mode && 1 + (total >> 5) > 15) confidence_capped++;

      for (int i = 0; i < BINS; i++) histogram[q][p][i] = 0;
      gate[q][p]   = g;
      misses[q][p] = m;
      track[q][p]  = mode;
      return confidence == 0 ? 16'h0000 : {range[11:0], confidence[3:0]};
    endfunction

    // Sweep of the running quadrants, one stream word per local pixel
    function void sweep(bit [3:0] swept, config_t c, output logic [63:0] words[PIXELS]);
      for (int p = 0; p < PIXELS; p++) begin
        logic [63:0] word = NULL_WORD;
        for (int q = 0; q < 4; q++) begin
          if (swept[q]) word[16*q +: 16] = track_pixel(q, p, c);
        end
        words[p] = word;
      end
    endfunction

  endclass

endpackage
