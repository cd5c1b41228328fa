// Top level of the always-on domain

module mfe_top (
  input  logic         clk_pix,
  input  logic         rst_n,
  input  logic [255:0] pix_data,
  input  logic         pix_valid,
  input  logic         pix_sof,
  input  logic         pix_sol,
  input  logic         pix_cfg,

  output logic [127:0] flag_data,
  output logic         flag_valid,
  output logic         flag_sof,
  output logic         flag_sol,
  output logic [31:0]  vec_data,
  output logic         vec_valid,
  input  logic         vec_ready,

  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  input  logic         trst_n,
  output logic         tdo,
  input  logic         scan_en,
  input  logic         test_mode,
  // The layout flow stitches the top chains, so scan_in[3:0] has no load here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out,
  output logic         pwr_en,
  input  logic         pwr_ok
);

  localparam int SLICE_IN_BITS  = 164;
  localparam int SLICE_OUT_BITS = 148;

  // Supported slice width
  if (mfe_pkg::LANES != 8) begin : g_lanes_check
    $error("mfe_top supports LANES = 8 only");
  end

  // Reset synchronizer
  // Scan test drives the domain reset straight from the pin.
  logic reset_synced;
  logic pix_rst_n;

  mfe_sync #(.RESET_VALUE(1'b0)) u_reset_sync (
    .clk  (clk_pix),
    .rst_n(rst_n),
    .d    (1'b1),
    .q    (reset_synced)
  );

  assign pix_rst_n = test_mode ? rst_n : reset_synced;

  // Stream and register file
  logic [255:0] in_data;
  logic         in_valid;
  logic         in_sof;
  logic         in_sol;
  logic [5:0]   in_beat;
  logic [9:0]   in_row;
  logic         in_row_known;
  logic         flag_row_start;
  logic         row_blank;
  logic         flag_gap;
  logic         pwr_req;
  logic         fault_clear;
  logic [31:0]  thr_init;
  logic [11:0]  thr_target;
  logic [11:0]  thr_band;
  logic [7:0]   thr_step;
  logic [1:0]   win_len;
  logic [7:0]   win_low;
  logic [7:0]   win_high;
  logic [2:0]   win_status;
  logic [15:0]  vec_dropped;
  logic         reply_room;
  logic         reply_push;
  logic [7:0]   reply_tag;
  logic [7:0]   reply_address;
  logic [31:0]  reply_value;

  // Sequencer and BIST
  logic         clamp_en;
  logic         iso_en;
  logic         clk_en;
  logic         slice_rst_n;
  logic         slices_on;
  logic         power_fault;
  logic         power_abort;
  logic         discard_row;
  logic         cmd_req;
  logic         cmd_ack;
  logic         status_req;
  logic [33:0]  status_word;
  logic         status_ack;
  logic         bist_busy;
  logic         bist_abort;
  logic         bist_end;
  logic         slice_bist_start;
  logic [3:0]   slice_bist_done;
  logic [27:0]  slice_bist_fail;
  logic         tbl_bist_en;
  logic         tbl_bist_men;
  logic         tbl_bist_wen;
  logic         tbl_bist_ren;
  logic [7:0]   tbl_bist_addr;
  logic [63:0]  tbl_bist_din;
  logic [63:0]  tbl_rdata0;
  logic [63:0]  tbl_rdata1;

  // Slice side
  logic [255:0] px_data;
  logic [31:0]  px_halo_n;
  logic [31:0]  px_halo_s;
  logic [3:0]   px_valid;
  logic [3:0]   px_sof;
  logic [3:0]   px_sol;
  logic [31:0]  thr_data;
  logic         thr_valid;
  logic         win_first;
  logic         win_last;
  logic         win_map;
  logic         win_valid;
  logic         vec_expect;
  logic         hist_clear;
  logic         mark;
  logic         mark_aborted;
  logic         mark_first;
  logic [1:0]   mark_len;
  logic [15:0]  hist_total;
  logic [15:0]  hist_moving;
  logic [159:0] cnt_data;
  logic [3:0]   cnt_valid;
  logic [127:0] flg_data;
  logic [3:0]   flg_valid;
  logic [3:0]   flg_sol;
  logic [99:0]  mv_data;
  logic [3:0]   mv_valid;
  logic [3:0]   slice_clk;
  logic [SLICE_IN_BITS-1:0]  slice_in [4];
  logic [SLICE_OUT_BITS-1:0] slice_out [4];
  // Bit 61 of each slice's outputs, its flg_sof, is not read: the collector marks
  // flag row 0 from the input stream.
  logic [SLICE_OUT_BITS-1:0] clamped_out [4];
  logic [16:0]  link_north [4];
  logic [16:0]  link_south [4];

  mfe_ingress u_ingress (
    .clk             (clk_pix),
    .rst_n           (pix_rst_n),
    .pix_data        (pix_data),
    .pix_valid       (pix_valid),
    .pix_sof         (pix_sof),
    .pix_sol         (pix_sol),
    .pix_cfg         (pix_cfg),
    .in_data         (in_data),
    .in_valid        (in_valid),
    .in_sof          (in_sof),
    .in_sol          (in_sol),
    .in_beat         (in_beat),
    .in_row          (in_row),
    .in_row_known    (in_row_known),
    .flag_row_start  (flag_row_start),
    .row_blank       (row_blank),
    .flag_gap        (flag_gap),
    .pwr_req         (pwr_req),
    .fault_clear     (fault_clear),
    .thr_init        (thr_init),
    .thr_target      (thr_target),
    .thr_band        (thr_band),
    .thr_step        (thr_step),
    .win_len         (win_len),
    .win_low         (win_low),
    .win_high        (win_high),
    .status_on       (slices_on),
    .status_fault    (power_fault),
    .status_bist_busy(bist_busy),
    .win_status      (win_status),
    .vec_dropped     (vec_dropped),
    .reply_room      (reply_room),
    .reply_push      (reply_push),
    .reply_tag       (reply_tag),
    .reply_address   (reply_address),
    .reply_value     (reply_value)
  );

  mfe_distributor u_distributor (
    .clk      (clk_pix),
    .rst_n    (pix_rst_n),
    .in_data  (in_data),
    .in_valid (in_valid),
    .in_sof   (in_sof),
    .in_sol   (in_sol),
    .px_data  (px_data),
    .px_halo_n(px_halo_n),
    .px_halo_s(px_halo_s),
    .px_valid (px_valid),
    .px_sof   (px_sof),
    .px_sol   (px_sol)
  );

  mfe_threshold u_threshold (
    .clk           (clk_pix),
    .rst_n         (pix_rst_n),
    .in_valid      (in_valid),
    .in_sof        (in_sof),
    .in_beat       (in_beat),
    .in_row        (in_row),
    .in_row_known  (in_row_known),
    .flag_row_start(flag_row_start),
    .thr_init      (thr_init),
    .thr_target    (thr_target),
    .thr_band      (thr_band),
    .thr_step      (thr_step),
    .slices_on     (slices_on),
    .discard_row   (discard_row),
    .bist_busy     (bist_busy),
    .bist_abort    (bist_abort),
    .bist_end      (bist_end),
    .cnt_data      (cnt_data),
    .cnt_valid     (cnt_valid),
    .thr_data      (thr_data),
    .thr_valid     (thr_valid),
    .tbl_bist_en   (tbl_bist_en),
    .tbl_bist_men  (tbl_bist_men),
    .tbl_bist_wen  (tbl_bist_wen),
    .tbl_bist_ren  (tbl_bist_ren),
    .tbl_bist_addr (tbl_bist_addr),
    .tbl_bist_din  (tbl_bist_din),
    .tbl_rdata0    (tbl_rdata0),
    .tbl_rdata1    (tbl_rdata1)
  );

  mfe_window u_window (
    .clk           (clk_pix),
    .rst_n         (pix_rst_n),
    .in_valid      (in_valid),
    .in_sof        (in_sof),
    .in_beat       (in_beat),
    .in_row        (in_row),
    .flag_row_start(flag_row_start),
    .slices_run    (slice_rst_n),
    .abort         (power_abort),
    .bist_busy     (bist_busy),
    .bist_abort    (bist_abort),
    .win_len       (win_len),
    .win_low       (win_low),
    .win_high      (win_high),
    .hist_total    (hist_total),
    .hist_moving   (hist_moving),
    .win_first     (win_first),
    .win_last      (win_last),
    .win_map       (win_map),
    .win_valid     (win_valid),
    .win_status    (win_status),
    .vec_expect    (vec_expect),
    .hist_clear    (hist_clear),
    .mark          (mark),
    .mark_aborted  (mark_aborted),
    .mark_first    (mark_first),
    .mark_len      (mark_len)
  );

  mfe_collector u_collector (
    .clk           (clk_pix),
    .rst_n         (pix_rst_n),
    .flg_data      (flg_data),
    .flg_valid     (flg_valid),
    .flg_sol       (flg_sol),
    .flag_data     (flag_data),
    .flag_valid    (flag_valid),
    .flag_sof      (flag_sof),
    .flag_sol      (flag_sol),
    .in_sof        (in_sof),
    .in_sol        (in_sol),
    .in_row        (in_row),
    .flag_row_start(flag_row_start),
    .bist_busy     (bist_busy),
    .bist_abort    (bist_abort),
    .bist_end      (bist_end),
    .mv_data       (mv_data),
    .mv_valid      (mv_valid),
    .vec_expect    (vec_expect),
    .hist_clear    (hist_clear),
    .mark          (mark),
    .mark_aborted  (mark_aborted),
    .mark_first    (mark_first),
    .mark_len      (mark_len),
    .hist_total    (hist_total),
    .hist_moving   (hist_moving),
    .vec_dropped   (vec_dropped),
    .reply_push    (reply_push),
    .reply_tag     (reply_tag),
    .reply_address (reply_address),
    .reply_value   (reply_value),
    .reply_room    (reply_room),
    .vec_data      (vec_data),
    .vec_valid     (vec_valid),
    .vec_ready     (vec_ready)
  );

  mfe_power u_power (
    .clk        (clk_pix),
    .rst_n      (pix_rst_n),
    .test_mode  (test_mode),
    .pwr_req    (pwr_req),
    .fault_clear(fault_clear),
    .pwr_ok     (pwr_ok),
    .pwr_en     (pwr_en),
    .row_blank  (row_blank),
    .flag_gap   (flag_gap),
    .clamp_en   (clamp_en),
    .iso_en     (iso_en),
    .clk_en     (clk_en),
    .slice_rst_n(slice_rst_n),
    .on         (slices_on),
    .fault      (power_fault),
    .abort      (power_abort),
    .discard_row(discard_row)
  );

  mfe_tap u_tap (
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .pix_rst_n  (pix_rst_n),
    .cmd_req    (cmd_req),
    .cmd_ack    (cmd_ack),
    .status_req (status_req),
    .status_word(status_word),
    .status_ack (status_ack)
  );

  mfe_mbist u_mbist (
    .clk             (clk_pix),
    .rst_n           (pix_rst_n),
    .test_mode       (test_mode),
    .trst_n          (trst_n),
    .cmd_req         (cmd_req),
    .cmd_ack         (cmd_ack),
    .status_req      (status_req),
    .status_word     (status_word),
    .status_ack      (status_ack),
    .slices_on       (slices_on),
    .bist_busy       (bist_busy),
    .bist_abort      (bist_abort),
    .bist_end        (bist_end),
    .slice_bist_start(slice_bist_start),
    .slice_bist_done (slice_bist_done),
    .slice_bist_fail (slice_bist_fail),
    .tbl_bist_en     (tbl_bist_en),
    .tbl_bist_men    (tbl_bist_men),
    .tbl_bist_wen    (tbl_bist_wen),
    .tbl_bist_ren    (tbl_bist_ren),
    .tbl_bist_addr   (tbl_bist_addr),
    .tbl_bist_din    (tbl_bist_din),
    .tbl_rdata0      (tbl_rdata0),
    .tbl_rdata1      (tbl_rdata1)
  );

  // Top scan outputs until the chains are stitched
  assign scan_out[3:0] = 4'd0;

  // Slices
  // The clock gates take test_mode as their test enable, so the slice clocks
  // run through scan shift and capture alike, and scan_en, which fans out
  // widely, keeps no timing arc into the gate enables.

  // Slice 0
  mfe_clock_gate u_slice_cg0 (
    .clk        (clk_pix),
    .enable     (clk_en),
    .test_enable(test_mode),
    .gclk       (slice_clk[0])
  );

  mfe_clamp #(.WIDTH(SLICE_IN_BITS)) u_iso_in0 (
    .en (iso_en),
    .in ({slice_rst_n, 2'd0, px_data[0 +: 64], px_halo_n[0 +: 8], px_halo_s[0 +: 8],
          px_valid[0], px_sof[0], px_sol[0], thr_data, thr_valid, win_first, win_last, win_map, win_valid,
          slice_bist_start, scan_en, test_mode, scan_in[4 +: 4], 17'd0, link_north[1]}),
    .out(slice_in[0])
  );

  mfe_slice u_slice0 (
    .clk_pix   (slice_clk[0]),
    .rst_n     (slice_in[0][163]),
    .slice_id  (slice_in[0][162:161]),
    .px_data   (slice_in[0][160:97]),
    .px_halo_n (slice_in[0][96:89]),
    .px_halo_s (slice_in[0][88:81]),
    .px_valid  (slice_in[0][80]),
    .px_sof    (slice_in[0][79]),
    .px_sol    (slice_in[0][78]),
    .thr_data  (slice_in[0][77:46]),
    .thr_valid (slice_in[0][45]),
    .win_first (slice_in[0][44]),
    .win_last  (slice_in[0][43]),
    .win_map   (slice_in[0][42]),
    .win_valid (slice_in[0][41]),
    .cnt_data  (slice_out[0][147:108]),
    .cnt_valid (slice_out[0][107]),
    .bist_start(slice_in[0][40]),
    .bist_done (slice_out[0][106]),
    .bist_fail (slice_out[0][105:99]),
    .scan_en   (slice_in[0][39]),
    .test_mode (slice_in[0][38]),
    .scan_in   (slice_in[0][37:34]),
    .scan_out  (slice_out[0][98:95]),
    .flg_data  (slice_out[0][94:63]),
    .flg_valid (slice_out[0][62]),
    .flg_sof   (slice_out[0][61]),
    .flg_sol   (slice_out[0][60]),
    .mv_data   (slice_out[0][59:35]),
    .mv_valid  (slice_out[0][34]),
    .nb_n_out  (slice_out[0][33:17]),
    .nb_n_in   (slice_in[0][33:17]),
    .nb_s_out  (slice_out[0][16:0]),
    .nb_s_in   (slice_in[0][16:0])
  );

  mfe_clamp #(.WIDTH(SLICE_OUT_BITS)) u_clamp_out0 (
    .en (clamp_en),
    .in (slice_out[0]),
    .out(clamped_out[0])
  );

  assign cnt_data[0 +: 40]       = clamped_out[0][147:108];
  assign cnt_valid[0]            = clamped_out[0][107];
  assign slice_bist_done[0]      = clamped_out[0][106];
  assign slice_bist_fail[0 +: 7] = clamped_out[0][105:99];
  assign scan_out[4 +: 4]        = clamped_out[0][98:95];
  assign flg_data[0 +: 32]       = clamped_out[0][94:63];
  assign flg_valid[0]            = clamped_out[0][62];
  assign flg_sol[0]              = clamped_out[0][60];
  assign mv_data[0 +: 25]        = clamped_out[0][59:35];
  assign mv_valid[0]             = clamped_out[0][34];
  assign link_north[0]           = clamped_out[0][33:17];
  assign link_south[0]           = clamped_out[0][16:0];

  // Slice 1
  mfe_clock_gate u_slice_cg1 (
    .clk        (clk_pix),
    .enable     (clk_en),
    .test_enable(test_mode),
    .gclk       (slice_clk[1])
  );

  mfe_clamp #(.WIDTH(SLICE_IN_BITS)) u_iso_in1 (
    .en (iso_en),
    .in ({slice_rst_n, 2'd1, px_data[64 +: 64], px_halo_n[8 +: 8], px_halo_s[8 +: 8],
          px_valid[1], px_sof[1], px_sol[1], thr_data, thr_valid, win_first, win_last, win_map, win_valid,
          slice_bist_start, scan_en, test_mode, scan_in[8 +: 4], link_south[0], link_north[2]}),
    .out(slice_in[1])
  );

  mfe_slice u_slice1 (
    .clk_pix   (slice_clk[1]),
    .rst_n     (slice_in[1][163]),
    .slice_id  (slice_in[1][162:161]),
    .px_data   (slice_in[1][160:97]),
    .px_halo_n (slice_in[1][96:89]),
    .px_halo_s (slice_in[1][88:81]),
    .px_valid  (slice_in[1][80]),
    .px_sof    (slice_in[1][79]),
    .px_sol    (slice_in[1][78]),
    .thr_data  (slice_in[1][77:46]),
    .thr_valid (slice_in[1][45]),
    .win_first (slice_in[1][44]),
    .win_last  (slice_in[1][43]),
    .win_map   (slice_in[1][42]),
    .win_valid (slice_in[1][41]),
    .cnt_data  (slice_out[1][147:108]),
    .cnt_valid (slice_out[1][107]),
    .bist_start(slice_in[1][40]),
    .bist_done (slice_out[1][106]),
    .bist_fail (slice_out[1][105:99]),
    .scan_en   (slice_in[1][39]),
    .test_mode (slice_in[1][38]),
    .scan_in   (slice_in[1][37:34]),
    .scan_out  (slice_out[1][98:95]),
    .flg_data  (slice_out[1][94:63]),
    .flg_valid (slice_out[1][62]),
    .flg_sof   (slice_out[1][61]),
    .flg_sol   (slice_out[1][60]),
    .mv_data   (slice_out[1][59:35]),
    .mv_valid  (slice_out[1][34]),
    .nb_n_out  (slice_out[1][33:17]),
    .nb_n_in   (slice_in[1][33:17]),
    .nb_s_out  (slice_out[1][16:0]),
    .nb_s_in   (slice_in[1][16:0])
  );

  mfe_clamp #(.WIDTH(SLICE_OUT_BITS)) u_clamp_out1 (
    .en (clamp_en),
    .in (slice_out[1]),
    .out(clamped_out[1])
  );

  assign cnt_data[40 +: 40]      = clamped_out[1][147:108];
  assign cnt_valid[1]            = clamped_out[1][107];
  assign slice_bist_done[1]      = clamped_out[1][106];
  assign slice_bist_fail[7 +: 7] = clamped_out[1][105:99];
  assign scan_out[8 +: 4]        = clamped_out[1][98:95];
  assign flg_data[32 +: 32]      = clamped_out[1][94:63];
  assign flg_valid[1]            = clamped_out[1][62];
  assign flg_sol[1]              = clamped_out[1][60];
  assign mv_data[25 +: 25]       = clamped_out[1][59:35];
  assign mv_valid[1]             = clamped_out[1][34];
  assign link_north[1]           = clamped_out[1][33:17];
  assign link_south[1]           = clamped_out[1][16:0];

  // Slice 2
  mfe_clock_gate u_slice_cg2 (
    .clk        (clk_pix),
    .enable     (clk_en),
    .test_enable(test_mode),
    .gclk       (slice_clk[2])
  );

  mfe_clamp #(.WIDTH(SLICE_IN_BITS)) u_iso_in2 (
    .en (iso_en),
    .in ({slice_rst_n, 2'd2, px_data[128 +: 64], px_halo_n[16 +: 8], px_halo_s[16 +: 8],
          px_valid[2], px_sof[2], px_sol[2], thr_data, thr_valid, win_first, win_last, win_map, win_valid,
          slice_bist_start, scan_en, test_mode, scan_in[12 +: 4], link_south[1], link_north[3]}),
    .out(slice_in[2])
  );

  mfe_slice u_slice2 (
    .clk_pix   (slice_clk[2]),
    .rst_n     (slice_in[2][163]),
    .slice_id  (slice_in[2][162:161]),
    .px_data   (slice_in[2][160:97]),
    .px_halo_n (slice_in[2][96:89]),
    .px_halo_s (slice_in[2][88:81]),
    .px_valid  (slice_in[2][80]),
    .px_sof    (slice_in[2][79]),
    .px_sol    (slice_in[2][78]),
    .thr_data  (slice_in[2][77:46]),
    .thr_valid (slice_in[2][45]),
    .win_first (slice_in[2][44]),
    .win_last  (slice_in[2][43]),
    .win_map   (slice_in[2][42]),
    .win_valid (slice_in[2][41]),
    .cnt_data  (slice_out[2][147:108]),
    .cnt_valid (slice_out[2][107]),
    .bist_start(slice_in[2][40]),
    .bist_done (slice_out[2][106]),
    .bist_fail (slice_out[2][105:99]),
    .scan_en   (slice_in[2][39]),
    .test_mode (slice_in[2][38]),
    .scan_in   (slice_in[2][37:34]),
    .scan_out  (slice_out[2][98:95]),
    .flg_data  (slice_out[2][94:63]),
    .flg_valid (slice_out[2][62]),
    .flg_sof   (slice_out[2][61]),
    .flg_sol   (slice_out[2][60]),
    .mv_data   (slice_out[2][59:35]),
    .mv_valid  (slice_out[2][34]),
    .nb_n_out  (slice_out[2][33:17]),
    .nb_n_in   (slice_in[2][33:17]),
    .nb_s_out  (slice_out[2][16:0]),
    .nb_s_in   (slice_in[2][16:0])
  );

  mfe_clamp #(.WIDTH(SLICE_OUT_BITS)) u_clamp_out2 (
    .en (clamp_en),
    .in (slice_out[2]),
    .out(clamped_out[2])
  );

  assign cnt_data[80 +: 40]      = clamped_out[2][147:108];
  assign cnt_valid[2]            = clamped_out[2][107];
  assign slice_bist_done[2]      = clamped_out[2][106];
  assign slice_bist_fail[14 +: 7] = clamped_out[2][105:99];
  assign scan_out[12 +: 4]       = clamped_out[2][98:95];
  assign flg_data[64 +: 32]      = clamped_out[2][94:63];
  assign flg_valid[2]            = clamped_out[2][62];
  assign flg_sol[2]              = clamped_out[2][60];
  assign mv_data[50 +: 25]       = clamped_out[2][59:35];
  assign mv_valid[2]             = clamped_out[2][34];
  assign link_north[2]           = clamped_out[2][33:17];
  assign link_south[2]           = clamped_out[2][16:0];

  // Slice 3
  mfe_clock_gate u_slice_cg3 (
    .clk        (clk_pix),
    .enable     (clk_en),
    .test_enable(test_mode),
    .gclk       (slice_clk[3])
  );

  mfe_clamp #(.WIDTH(SLICE_IN_BITS)) u_iso_in3 (
    .en (iso_en),
    .in ({slice_rst_n, 2'd3, px_data[192 +: 64], px_halo_n[24 +: 8], px_halo_s[24 +: 8],
          px_valid[3], px_sof[3], px_sol[3], thr_data, thr_valid, win_first, win_last, win_map, win_valid,
          slice_bist_start, scan_en, test_mode, scan_in[16 +: 4], link_south[2], 17'd0}),
    .out(slice_in[3])
  );

  mfe_slice u_slice3 (
    .clk_pix   (slice_clk[3]),
    .rst_n     (slice_in[3][163]),
    .slice_id  (slice_in[3][162:161]),
    .px_data   (slice_in[3][160:97]),
    .px_halo_n (slice_in[3][96:89]),
    .px_halo_s (slice_in[3][88:81]),
    .px_valid  (slice_in[3][80]),
    .px_sof    (slice_in[3][79]),
    .px_sol    (slice_in[3][78]),
    .thr_data  (slice_in[3][77:46]),
    .thr_valid (slice_in[3][45]),
    .win_first (slice_in[3][44]),
    .win_last  (slice_in[3][43]),
    .win_map   (slice_in[3][42]),
    .win_valid (slice_in[3][41]),
    .cnt_data  (slice_out[3][147:108]),
    .cnt_valid (slice_out[3][107]),
    .bist_start(slice_in[3][40]),
    .bist_done (slice_out[3][106]),
    .bist_fail (slice_out[3][105:99]),
    .scan_en   (slice_in[3][39]),
    .test_mode (slice_in[3][38]),
    .scan_in   (slice_in[3][37:34]),
    .scan_out  (slice_out[3][98:95]),
    .flg_data  (slice_out[3][94:63]),
    .flg_valid (slice_out[3][62]),
    .flg_sof   (slice_out[3][61]),
    .flg_sol   (slice_out[3][60]),
    .mv_data   (slice_out[3][59:35]),
    .mv_valid  (slice_out[3][34]),
    .nb_n_out  (slice_out[3][33:17]),
    .nb_n_in   (slice_in[3][33:17]),
    .nb_s_out  (slice_out[3][16:0]),
    .nb_s_in   (slice_in[3][16:0])
  );

  mfe_clamp #(.WIDTH(SLICE_OUT_BITS)) u_clamp_out3 (
    .en (clamp_en),
    .in (slice_out[3]),
    .out(clamped_out[3])
  );

  assign cnt_data[120 +: 40]     = clamped_out[3][147:108];
  assign cnt_valid[3]            = clamped_out[3][107];
  assign slice_bist_done[3]      = clamped_out[3][106];
  assign slice_bist_fail[21 +: 7] = clamped_out[3][105:99];
  assign scan_out[16 +: 4]       = clamped_out[3][98:95];
  assign flg_data[96 +: 32]      = clamped_out[3][94:63];
  assign flg_valid[3]            = clamped_out[3][62];
  assign flg_sol[3]              = clamped_out[3][60];
  assign mv_data[75 +: 25]       = clamped_out[3][59:35];
  assign mv_valid[3]             = clamped_out[3][34];
  assign link_north[3]           = clamped_out[3][33:17];
  assign link_south[3]           = clamped_out[3][16:0];

endmodule
