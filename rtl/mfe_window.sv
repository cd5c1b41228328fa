// Window controller

module mfe_window (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic        in_sof,
  input  logic [5:0]  in_beat,
  input  logic [9:0]  in_row,
  input  logic        flag_row_start,

  input  logic        slices_run,
  input  logic        abort,
  input  logic        bist_busy,
  input  logic        bist_abort,

  input  logic [1:0]  win_len,
  input  logic [7:0]  win_low,
  input  logic [7:0]  win_high,
  input  logic [15:0] hist_total,
  input  logic [15:0] hist_moving,

  output logic        win_first,
  output logic        win_last,
  output logic        win_map,
  output logic        win_valid,
  output logic [2:0]  win_status,

  output logic        vec_expect,
  output logic        hist_clear,
  output logic        mark,
  output logic        mark_aborted,
  output logic        mark_first,
  output logic [1:0]  mark_len
);

  localparam int MATCH_ROW   = 13;
  localparam int MATCH_BEAT  = 31;
  localparam int MARKER_ROW  = 11;
  localparam int DECIDE_ROW  = 13;
  localparam int DECIDE_WAIT = 9;

  logic       active;
  logic       first;
  logic [1:0] length;
  logic [2:0] frame;
  logic       map;
  logic       last_frame;

  logic       ended;
  logic       ended_first;
  logic [1:0] ended_length;
  logic       decide_due;

  logic       frame_start;
  logic       match_start;
  logic       marker_time;
  logic       decide_time;
  logic       stop;
  logic       can_start;
  logic       decide_apply;
  logic       halve;
  logic       double;

  assign last_frame  = frame == 3'((1 << length) - 1);
  assign frame_start = in_sof;
  assign match_start = in_valid && in_beat == 6'(MATCH_BEAT) && in_row == 10'(MATCH_ROW);
  assign marker_time = flag_row_start && in_row == 10'(MARKER_ROW);
  assign decide_time = flag_row_start && in_row == 10'(DECIDE_ROW) && active && frame == 3'd0 && decide_due;
  assign can_start   = slices_run && !bist_busy;

  // A power-up cancelled before the clamps open signals no abort, so a
  // window that started in that gap is closed here when the slice reset
  // returns.
  assign stop        = abort || bist_abort || (active && !slices_run);

  // Length decision
  // The two products are formed by shift and add over eight cycles from the
  // decision point, where the limits are taken, and applied once complete.
  logic [7:0]  high_bits;
  logic [7:0]  low_bits;
  logic [23:0] addend;
  logic [23:0] high_product;
  logic [23:0] low_product;
  logic [23:0] moving_scaled;
  logic [3:0]  decide_count;

  assign decide_apply = decide_count == 4'd1;
  assign halve        = moving_scaled > high_product;
  assign double       = moving_scaled < low_product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_bits     <= '0;
      low_bits      <= '0;
      addend        <= '0;
      high_product  <= '0;
      low_product   <= '0;
      moving_scaled <= '0;
    end else if (decide_time) begin
      high_bits     <= win_high;
      low_bits      <= win_low;
      addend        <= 24'(hist_total);
      high_product  <= '0;
      low_product   <= '0;
      moving_scaled <= {hist_moving, 8'd0};
    end else begin
      high_bits <= high_bits >> 1;
      low_bits  <= low_bits >> 1;
      addend    <= addend << 1;
      if (high_bits[0]) begin
        high_product <= high_product + addend;
      end
      if (low_bits[0]) begin
        low_product <= low_product + addend;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_count <= '0;
    end else if (stop) begin
      decide_count <= '0;
    end else if (decide_time) begin
      decide_count <= 4'(DECIDE_WAIT);
    end else if (decide_count != 4'd0) begin
      decide_count <= decide_count - 4'd1;
    end
  end

  // Window state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active       <= 1'b0;
      first        <= 1'b0;
      length       <= '0;
      frame        <= '0;
      map          <= 1'b0;
      ended        <= 1'b0;
      ended_first  <= 1'b0;
      ended_length <= '0;
      decide_due   <= 1'b0;
      vec_expect   <= 1'b0;
    end else if (stop) begin
      active     <= 1'b0;
      ended      <= 1'b0;
      decide_due <= 1'b0;
      vec_expect <= 1'b0;
    end else begin
      if (frame_start) begin
        if (active && last_frame) begin
          ended        <= 1'b1;
          ended_first  <= first;
          ended_length <= length;
          decide_due   <= !first;
          active       <= can_start;
          first        <= 1'b0;
          frame        <= '0;
          map          <= !map;
        end else if (active) begin
          frame <= frame + 3'd1;
        end else if (can_start) begin
          active     <= 1'b1;
          first      <= 1'b1;
          length     <= win_len;
          frame      <= '0;
          decide_due <= 1'b0;
        end
      end

      if (match_start && active && !first && last_frame) begin
        vec_expect <= 1'b1;
      end

      if (marker_time && ended) begin
        ended      <= 1'b0;
        vec_expect <= 1'b0;
      end

      if (decide_time) begin
        decide_due <= 1'b0;
      end

      if (decide_apply) begin
        if (halve) begin
          length <= length == 2'd0 ? 2'd0 : length - 2'd1;
        end else if (double) begin
          length <= length == 2'd3 ? 2'd3 : length + 2'd1;
        end
      end
    end
  end

  // Roles to the slices
  logic start_pulse;
  logic match_pulse;

  assign start_pulse = frame_start && !stop && (active ? (!last_frame || can_start) : can_start);
  assign match_pulse = match_start && !stop && active && !first && last_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
      win_first <= 1'b0;
      win_last  <= 1'b0;
      win_map   <= 1'b0;
    end else begin
      win_valid <= start_pulse || match_pulse;
      win_last  <= match_pulse;
      if (start_pulse) begin
        win_first <= !active || last_frame;
        win_map   <= active && last_frame ? !map : map;
      end else if (match_pulse) begin
        win_first <= 1'b0;
        win_map   <= map;
      end
    end
  end

  // Markers and histogram
  // One aborted marker closes every window in flight, and it carries the
  // oldest one's fields, because the FIFO keeps room for a single marker.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark         <= 1'b0;
      mark_aborted <= 1'b0;
      mark_first   <= 1'b0;
      mark_len     <= '0;
      hist_clear   <= 1'b0;
    end else begin
      mark       <= (stop && (active || ended)) || (!stop && marker_time && ended);
      hist_clear <= stop || decide_apply;
      if (stop) begin
        mark_aborted <= 1'b1;
        mark_first   <= ended ? ended_first : first;
        mark_len     <= ended ? ended_length : length;
      end else begin
        mark_aborted <= 1'b0;
        mark_first   <= ended_first;
        mark_len     <= ended_length;
      end
    end
  end

  assign win_status = {first, length};

endmodule
