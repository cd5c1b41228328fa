// Slice partition

module mfe_slice
  import mfe_pkg::*;
(
  input  logic                 clk_pix,
  input  logic                 rst_n,
  input  logic [1:0]           slice_id,

  // Pixels
  input  logic [8*LANES-1:0]   px_data,
  input  logic [7:0]           px_halo_n,
  input  logic [7:0]           px_halo_s,
  input  logic                 px_valid,
  input  logic                 px_sof,
  input  logic                 px_sol,

  // Thresholds and counts
  input  logic [31:0]          thr_data,
  input  logic                 thr_valid,
  output logic [39:0]          cnt_data,
  output logic                 cnt_valid,

  // Window roles
  input  logic                 win_first,
  input  logic                 win_last,
  input  logic                 win_map,
  input  logic                 win_valid,

  // BIST
  input  logic                 bist_start,
  output logic                 bist_done,
  output logic [6:0]           bist_fail,

  // Scan, stitched by the layout flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [3:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]           scan_out,

  // Flags and vectors
  output logic [4*LANES-1:0]   flg_data,
  output logic                 flg_valid,
  output logic                 flg_sof,
  output logic                 flg_sol,
  output logic [24:0]          mv_data,
  output logic                 mv_valid,

  // Border links
  output logic [16:0]          nb_n_out,
  input  logic [16:0]          nb_n_in,
  output logic [16:0]          nb_s_out,
  input  logic [16:0]          nb_s_in
);

  if (LANES != 8) begin : g_lanes_check
    $error("mfe_slice supports LANES = 8 only");
  end

  logic clk;

  assign clk = clk_pix;
  assign scan_out = '0;

  // Input registers
  logic [1:0]         id_q;
  logic [8*LANES-1:0] px_data_q;
  logic [7:0]         px_halo_n_q;
  logic [7:0]         px_halo_s_q;
  logic               px_valid_q;
  logic               px_sof_q;
  logic               px_sol_q;
  logic [31:0]        thr_data_q;
  logic               thr_valid_q;
  logic               win_first_q;
  logic               win_last_q;
  logic               win_map_q;
  logic               win_valid_q;
  logic               bist_start_q;
  logic [16:0]        nb_n_in_q;
  logic [16:0]        nb_s_in_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      id_q <= '0;
      px_data_q <= '0;
      px_halo_n_q <= '0;
      px_halo_s_q <= '0;
      px_valid_q <= 1'b0;
      px_sof_q <= 1'b0;
      px_sol_q <= 1'b0;
      thr_data_q <= '0;
      thr_valid_q <= 1'b0;
      win_first_q <= 1'b0;
      win_last_q <= 1'b0;
      win_map_q <= 1'b0;
      win_valid_q <= 1'b0;
      bist_start_q <= 1'b0;
      nb_n_in_q <= '0;
      nb_s_in_q <= '0;
    end else begin
      id_q <= slice_id;
      px_data_q <= px_data;
      px_halo_n_q <= px_halo_n;
      px_halo_s_q <= px_halo_s;
      px_valid_q <= px_valid;
      px_sof_q <= px_sof;
      px_sol_q <= px_sol;
      thr_data_q <= thr_data;
      thr_valid_q <= thr_valid;
      win_first_q <= win_first;
      win_last_q <= win_last;
      win_map_q <= win_map;
      win_valid_q <= win_valid;
      bist_start_q <= bist_start;
      nb_n_in_q <= nb_n_in;
      nb_s_in_q <= nb_s_in;
    end
  end

  logic reverse;
  logic border_slice;
  logic row_start;

  assign reverse = id_q[0];
  assign border_slice = (id_q == 2'd0) || (id_q == 2'd3);
  assign row_start = px_valid_q && px_sol_q;

  // Vector phase, counted from the reset release
  logic [1:0] phase;
  logic       emit_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // The output register adds a cycle, so the matcher emits one phase early
  assign emit_slot = (phase + 2'd1 == id_q);

  // Thresholds, taken with the row that they belong to
  logic [31:0] threshold_pending;
  logic [31:0] threshold_row;
  logic [31:0] threshold_lanes;

  // Rows received since the reset or a BIST run, and the frame border
  logic       mbist_busy;
  logic [1:0] rows_received;
  logic       previous_sof;
  logic       row_keep;
  logic       row_frame_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_pending <= '0;
      threshold_row <= '0;
      rows_received <= '0;
      previous_sof <= 1'b0;
      row_keep <= 1'b0;
      row_frame_start <= 1'b0;
    end else begin
      if (thr_valid_q) begin
        threshold_pending <= thr_data_q;
      end
      if (mbist_busy || bist_start_q) begin
        rows_received <= '0;
      end else if (row_start && (rows_received != 2'd2)) begin
        rows_received <= rows_received + 2'd1;
      end
      // The row that carries px_sof computes flag row 1023, the next one flag row 0
      if (row_start) begin
        threshold_row <= threshold_pending;
        previous_sof <= px_sof_q;
        row_keep <= (rows_received == 2'd2) && !mbist_busy && !bist_start_q && !px_sof_q && !previous_sof;
        row_frame_start <= previous_sof;
      end
    end
  end

  // Beat controls along the pipeline
  logic             valid_1;
  logic             sol_1;
  logic             valid_2;
  logic             sol_2;
  logic             sof_2;
  logic             keep_2;
  logic             edge_2;
  logic             valid_3;
  logic             sol_3;
  logic             sof_3;
  logic [LANES-1:0] keep_3;
  logic [3:0]       valid_pipe;
  logic [3:0]       sol_pipe;
  logic [3:0]       sof_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      sol_1 <= 1'b0;
      valid_2 <= 1'b0;
      sol_2 <= 1'b0;
      sof_2 <= 1'b0;
      keep_2 <= 1'b0;
      edge_2 <= 1'b0;
      valid_3 <= 1'b0;
      sol_3 <= 1'b0;
      sof_3 <= 1'b0;
      keep_3 <= '0;
      valid_pipe <= '0;
      sol_pipe <= '0;
      sof_pipe <= '0;
      threshold_lanes <= '0;
    end else begin
      valid_1 <= px_valid_q;
      sol_1 <= row_start;
      valid_2 <= valid_1;
      sol_2 <= sol_1;
      sof_2 <= sol_1 && row_frame_start;
      keep_2 <= valid_1 && row_keep;
      edge_2 <= sol_1 && border_slice;
      valid_3 <= valid_2;
      sol_3 <= sol_2;
      sof_3 <= sof_2;
      // Columns 0 and 2047 are arrival index 0 of slices 0 and 3
      keep_3 <= {LANES{keep_2}} & ~LANES'(edge_2);
      valid_pipe <= {valid_pipe[2:0], valid_3};
      sol_pipe <= {sol_pipe[2:0], sol_3};
      sof_pipe <= {sof_pipe[2:0], sof_3};
      if (valid_3 && sol_3) begin
        threshold_lanes <= threshold_row;
      end
    end
  end

  // Line buffers and window rows
  logic [8*LANES+15:0]  window_early;
  logic [8*LANES+15:0]  window_middle;
  logic [8*LANES+15:0]  window_late;
  logic                 bist_en;
  logic                 buffer_men;
  logic                 buffer_wen;
  logic                 buffer_ren;
  logic [5:0]           buffer_addr;
  logic [63:0]          buffer_din;
  logic [2:0][63:0]     buffer_rdata;

  slice_linebuf u_linebuf (
    .clk           (clk),
    .rst_n         (rst_n),
    .reverse       (reverse),
    .in_valid      (px_valid_q),
    .in_sol        (px_sol_q),
    .in_pixels     (px_data_q),
    .in_halo_n     (px_halo_n_q),
    .in_halo_s     (px_halo_s_q),
    .window_early  (window_early),
    .window_middle (window_middle),
    .window_late   (window_late),
    .bist_en       (bist_en),
    .bist_men      (buffer_men),
    .bist_wen      (buffer_wen),
    .bist_ren      (buffer_ren),
    .bist_addr     (buffer_addr),
    .bist_din      (buffer_din),
    .buffer_rdata  (buffer_rdata)
  );

  // Filter lanes
  logic [4*LANES-1:0] lane_flags;

  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
    slice_lane u_filter (
      .clk       (clk),
      .rst_n     (rst_n),
      .reverse   (reverse),
      .window    ({window_late[8*lane +: 24], window_middle[8*lane +: 24], window_early[8*lane +: 24]}),
      .keep      (keep_3[lane]),
      .threshold (threshold_lanes),
      .flags     (lane_flags[4*lane +: 4])
    );
  end

  // Transit east
  logic [4*LANES-1:0] transit_flags;
  logic               transit_valid;
  logic               transit_sol;
  logic               transit_sof;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transit_flags <= '0;
      transit_valid <= 1'b0;
      transit_sol <= 1'b0;
      transit_sof <= 1'b0;
    end else begin
      transit_flags <= lane_flags;
      transit_valid <= valid_pipe[3];
      transit_sol <= sol_pipe[3];
      transit_sof <= sof_pipe[3];
    end
  end

  // Row counts
  logic        count_valid;
  logic [39:0] count_data;

  slice_count u_count (
    .clk         (clk),
    .rst_n       (rst_n),
    .flag_valid  (valid_pipe[3]),
    .flag_sol    (sol_pipe[3]),
    .flag_data   (lane_flags),
    .count_valid (count_valid),
    .count_data  (count_data)
  );

  // Accumulator and maps
  logic             acc_row_done;
  logic [6:0]       acc_row;
  logic             rd_valid;
  logic             rd_map;
  logic [6:0]       rd_row;
  logic [1:0]       rd_word;
  logic             rd_ready;
  logic [63:0]      rd_data;
  logic             map_men;
  logic             map_wen;
  logic             map_ren;
  logic [7:0]       map_addr;
  logic [63:0]      map_din;
  logic [3:0][63:0] map_rdata;

  slice_accum u_accum (
    .clk          (clk),
    .rst_n        (rst_n),
    .flag_valid   (transit_valid),
    .flag_sol     (transit_sol),
    .flag_sof     (transit_sof),
    .flag_data    (transit_flags),
    .win_valid    (win_valid_q),
    .win_first    (win_first_q),
    .win_last     (win_last_q),
    .win_map      (win_map_q),
    .bist_start   (bist_start_q),
    .acc_row_done (acc_row_done),
    .acc_row      (acc_row),
    .rd_valid     (rd_valid),
    .rd_map       (rd_map),
    .rd_row       (rd_row),
    .rd_word      (rd_word),
    .rd_ready     (rd_ready),
    .rd_data      (rd_data),
    .bist_en      (bist_en),
    .bist_men     (map_men),
    .bist_wen     (map_wen),
    .bist_ren     (map_ren),
    .bist_addr    (map_addr),
    .bist_din     (map_din),
    .map_rdata    (map_rdata)
  );

  // Block matcher
  logic [16:0] matcher_nb_n;
  logic [16:0] matcher_nb_s;
  logic        matcher_valid;
  logic [24:0] matcher_data;

  slice_matcher u_matcher (
    .clk          (clk),
    .rst_n        (rst_n),
    .slice_id     (id_q),
    .win_valid    (win_valid_q),
    .win_last     (win_last_q),
    .win_map      (win_map_q),
    .bist_start   (bist_start_q),
    .acc_row_done (acc_row_done),
    .acc_row      (acc_row),
    .rd_valid     (rd_valid),
    .rd_map       (rd_map),
    .rd_row       (rd_row),
    .rd_word      (rd_word),
    .rd_ready     (rd_ready),
    .rd_data      (rd_data),
    .nb_n_out     (matcher_nb_n),
    .nb_s_out     (matcher_nb_s),
    .nb_n_in      (nb_n_in_q),
    .nb_s_in      (nb_s_in_q),
    .emit_slot    (emit_slot),
    .mv_valid     (matcher_valid),
    .mv_data      (matcher_data)
  );

  // Memory BIST
  logic       mbist_done;
  logic [6:0] mbist_fail;

  slice_mbist u_mbist (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (bist_start_q),
    .busy         (mbist_busy),
    .done         (mbist_done),
    .fail         (mbist_fail),
    .buffer_men   (buffer_men),
    .buffer_wen   (buffer_wen),
    .buffer_ren   (buffer_ren),
    .buffer_addr  (buffer_addr),
    .buffer_din   (buffer_din),
    .buffer_rdata (buffer_rdata),
    .map_men      (map_men),
    .map_wen      (map_wen),
    .map_ren      (map_ren),
    .map_addr     (map_addr),
    .map_din      (map_din),
    .map_rdata    (map_rdata)
  );

  assign bist_en = mbist_busy;

  // Output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flg_data <= '0;
      flg_valid <= 1'b0;
      flg_sof <= 1'b0;
      flg_sol <= 1'b0;
      cnt_data <= '0;
      cnt_valid <= 1'b0;
      mv_data <= '0;
      mv_valid <= 1'b0;
      nb_n_out <= '0;
      nb_s_out <= '0;
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      flg_data <= transit_flags;
      flg_valid <= transit_valid;
      flg_sof <= transit_sof;
      flg_sol <= transit_sol;
      cnt_data <= count_data;
      cnt_valid <= count_valid;
      mv_data <= matcher_data;
      mv_valid <= matcher_valid;
      nb_n_out <= matcher_nb_n;
      nb_s_out <= matcher_nb_s;
      bist_done <= mbist_done;
      bist_fail <= mbist_fail;
    end
  end

endmodule
