// Slice partition testbench

`timescale 1ns/1ps

module mfe_slice_tb;
  import mfe_tb_pkg::*;

  localparam int CELL_ROWS = 128;
  localparam int SLICE_CELLS = 64;
  localparam int MAX_ROWS = 8192;
  localparam int MAX_FRAMES = 16;
  localparam int MAX_BLOCKS = 8;
  localparam int MAX_EVENTS = 4;
  localparam int RESET_EDGES = 16;
  localparam int FLAG_LATENCY = 9;
  localparam int BIST_LIMIT = 10000;

  localparam int EVENT_NONE = 0;
  localparam int EVENT_BIST = 1;
  localparam int EVENT_RESET = 2;

  // Clock
  real period_ns = 6.45;
  logic clk_pix = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("INFO clk_pix period %0.3f ns", period_ns);
    forever begin
      #(period_ns / 2.0);
      clk_pix = ~clk_pix;
    end
  end

  always @(posedge clk_pix)
    cycle <= cycle + 1;

  // Ports
  logic        rst_n = 1'b0;
  logic [1:0]  slice_id = 2'd0;
  logic [63:0] px_data = '0;
  logic [7:0]  px_halo_n = '0;
  logic [7:0]  px_halo_s = '0;
  logic        px_valid = 1'b0;
  logic        px_sof = 1'b0;
  logic        px_sol = 1'b0;
  logic [31:0] thr_data = '0;
  logic        thr_valid = 1'b0;
  logic [39:0] cnt_data;
  logic        cnt_valid;
  logic        win_first = 1'b0;
  logic        win_last = 1'b0;
  logic        win_map = 1'b0;
  logic        win_valid = 1'b0;
  logic        bist_start = 1'b0;
  logic        bist_done;
  logic [6:0]  bist_fail;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;
  logic [31:0] flg_data;
  logic        flg_valid;
  logic        flg_sof;
  logic        flg_sol;
  logic [24:0] mv_data;
  logic        mv_valid;
  logic [16:0] nb_n_out;
  logic [16:0] nb_n_in = '0;
  logic [16:0] nb_s_out;
  logic [16:0] nb_s_in = '0;

  mfe_slice dut (
    .clk_pix   (clk_pix),
    .rst_n     (rst_n),
    .slice_id  (slice_id),
    .px_data   (px_data),
    .px_halo_n (px_halo_n),
    .px_halo_s (px_halo_s),
    .px_valid  (px_valid),
    .px_sof    (px_sof),
    .px_sol    (px_sol),
    .thr_data  (thr_data),
    .thr_valid (thr_valid),
    .cnt_data  (cnt_data),
    .cnt_valid (cnt_valid),
    .win_first (win_first),
    .win_last  (win_last),
    .win_map   (win_map),
    .win_valid (win_valid),
    .bist_start(bist_start),
    .bist_done (bist_done),
    .bist_fail (bist_fail),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .flg_data  (flg_data),
    .flg_valid (flg_valid),
    .flg_sof   (flg_sof),
    .flg_sol   (flg_sol),
    .mv_data   (mv_data),
    .mv_valid  (mv_valid),
    .nb_n_out  (nb_n_out),
    .nb_n_in   (nb_n_in),
    .nb_s_out  (nb_s_out),
    .nb_s_in   (nb_s_in)
  );

  mfe_tb_slice_ports u_ports (
    .clk_pix   (clk_pix),
    .rst_n     (rst_n),
    .slice_id  (slice_id),
    .bist_start(bist_start),
    .cnt_data  (cnt_data),
    .cnt_valid (cnt_valid),
    .bist_done (bist_done),
    .bist_fail (bist_fail),
    .flg_data  (flg_data),
    .flg_valid (flg_valid),
    .flg_sof   (flg_sof),
    .flg_sol   (flg_sol),
    .mv_data   (mv_data),
    .mv_valid  (mv_valid),
    .nb_n_out  (nb_n_out),
    .nb_s_out  (nb_s_out)
  );

  // ------------------------------------------------------------------
  // Expected values

  logic [31:0]  setup [32];
  logic [103:0] rows [MAX_ROWS];
  logic [15:0]  roles [MAX_FRAMES];
  logic [239:0] cells [MAX_BLOCKS * CELL_ROWS];

  string  vectors_root = "tb/vectors";
  string  scene_name = "workload";
  string  event_name = "";
  int     q = 0;
  scene_t scene = '{kind: 2, vx: 0, vy: 0, seed: 0};
  int     frames = 0;
  int     tail = 0;
  int     blocks = 0;
  int     event_kind [MAX_EVENTS] = '{default: 0};
  int     event_frame [MAX_EVENTS] = '{default: 0};
  int     event_row [MAX_EVENTS] = '{default: 0};
  int     event_offset [MAX_EVENTS] = '{default: 0};
  longint watchdog_cycles = 100_000;

  task automatic load();
    string directory;
    int slice_arg;
    slice_arg = 0;
    void'($value$plusargs("scene=%s", scene_name));
    void'($value$plusargs("slice=%d", slice_arg));
    void'($value$plusargs("event=%s", event_name));
    void'($value$plusargs("vectors=%s", vectors_root));
    directory = $sformatf("%s/%s/slice%0d", vectors_root, scene_name, slice_arg);
    if (event_name != "")
      directory = {directory, "_", event_name};

    for (int i = 0; i < 32; i++)
      setup[i] = 32'hFFFF_FFFF;
    for (int i = 0; i < MAX_FRAMES; i++)
      roles[i] = '0;
    $readmemh({directory, "/setup.hex"}, setup);
    $readmemh({directory, "/rows.hex"}, rows);
    $readmemh({directory, "/roles.hex"}, roles);
    $readmemh({directory, "/cells.hex"}, cells);

    scene.kind = int'(setup[0]);
    scene.vx = int'(setup[1]);
    scene.vy = int'(setup[2]);
    scene.seed = setup[3];
    q = int'(setup[4]);
    frames = int'(setup[5]);
    tail = int'(setup[6]);
    blocks = int'(setup[7]);
    for (int i = 0; i < MAX_EVENTS; i++) begin
      event_kind[i] = int'(setup[8 + 4 * i]);
      event_frame[i] = int'(setup[9 + 4 * i]);
      event_row[i] = int'(setup[10 + 4 * i]);
      event_offset[i] = int'(setup[11 + 4 * i]);
    end
    if (q != slice_arg || frames < 1 || frames >= MAX_FRAMES || tail < 2 || tail > ROWS
        || blocks > MAX_BLOCKS || frames * ROWS + tail > MAX_ROWS)
      fail($sformatf("%s/setup.hex does not describe slice %0d (slice %0d, %0d frames, %0d rows, %0d windows)",
                     directory, slice_arg, q, frames, tail, blocks));
    $display("INFO %s: scene %0d,%0d,%0d,%0d, slice %0d, %0d frames and %0d rows, %0d matched windows",
             directory, scene.kind, scene.vx, scene.vy, scene.seed, q, frames, tail, blocks);
    watchdog_cycles = longint'(frames + 1) * ROWS * ROW_CYCLES + 20_000;
  endtask

  function automatic logic [31:0] expected_thresholds(int index);
    return rows[index][103:72];
  endfunction

  function automatic logic [39:0] expected_counts(int index);
    return rows[index][71:32];
  endfunction

  function automatic logic [31:0] expected_checksum(int index);
    return rows[index][31:0];
  endfunction

  // ------------------------------------------------------------------
  // Record of the slice's resets, input rows and BIST runs, by rising edge

  longint edge_count = 0;
  longint edges_out_of_reset = 0;
  longint row_edge [MAX_ROWS];
  int     stream_index = -1;
  longint bist_starts [$];
  longint bist_ends [$];

  typedef struct {
    longint start_edge;
    int     index;
  } flag_row_t;

  flag_row_t flag_queue [$];

  initial
    foreach (row_edge[i])
      row_edge[i] = -1;

  always @(posedge clk_pix) begin
    edge_count++;
    if (rst_n === 1'b1) begin
      edges_out_of_reset++;

      // Note where input row k starts, since flag row k-1 leaves FLAG_LATENCY edges later
      if (px_valid === 1'b1 && px_sol === 1'b1 && stream_index >= 0) begin
        flag_row_t entry;
        row_edge[stream_index] = edge_count;
        entry.start_edge = edge_count + FLAG_LATENCY;
        entry.index = stream_index - 1;
        flag_queue.push_back(entry);
      end
      if (bist_start === 1'b1)
        bist_starts.push_back(edge_count);
    end
  end

  // ------------------------------------------------------------------
  // Flag row classes

  localparam int ROW_MODEL = 0;
  localparam int ROW_ZERO = 1;
  localparam int ROW_EITHER = 2;
  localparam int ROW_OPEN = 3;

  function automatic int classify(int index);
    longint edges [3];
    bit ambiguous;
    if (index < 1 || index + 1 >= MAX_ROWS)
      return ROW_ZERO;
    for (int i = 0; i < 3; i++) begin
      edges[i] = row_edge[index - 1 + i];
      if (edges[i] < 0)
        return ROW_ZERO;
    end

    // Zero rows that take a row started during a BIST run, and leave open the row it cuts
    ambiguous = 1'b0;
    foreach (bist_starts[b]) begin
      longint start;
      longint finish;
      start = bist_starts[b];
      finish = b < bist_ends.size() ? bist_ends[b] : 64'h7FFF_FFFF_FFFF;
      if (edges[2] < start && edges[2] + BEATS + FLAG_LATENCY + 4 >= start)
        return ROW_OPEN;
      for (int i = 0; i < 3; i++) begin
        if (edges[i] >= start && edges[i] <= finish + 1) begin
          if (edges[i] >= finish - 2)
            ambiguous = 1'b1;
          else
            return ROW_ZERO;
        end
      end
    end
    return ambiguous ? ROW_EITHER : ROW_MODEL;
  endfunction

  // ------------------------------------------------------------------
  // Output checks, between edges

  int          rows_model = 0;
  int          rows_zero = 0;
  int          rows_either = 0;
  int          rows_open = 0;
  int          beat = -1;
  flag_row_t   row_now;
  int          row_class = ROW_MODEL;
  logic [31:0] row_sum = '0;
  bit          count_due = 1'b0;
  int          count_index = 0;
  int          count_class = ROW_MODEL;
  int          counts_checked = 0;

  task automatic check_flags();
    // A new flag row starts at its edge, and every beat of it is valid
    if (flag_queue.size() > 0 && flag_queue[0].start_edge == edge_count) begin
      if (beat >= 0)
        fail($sformatf("flag row %0d starts with beat %0d of row %0d in flight", flag_queue[0].index, beat, row_now.index));
      row_now = flag_queue.pop_front();
      beat = 0;
      row_sum = FNV_START;
    end else if (flag_queue.size() > 0 && flag_queue[0].start_edge < edge_count) begin
      fail($sformatf("flag row %0d missed its start", flag_queue[0].index));
      void'(flag_queue.pop_front());
    end

    if (beat >= 0) begin
      if (flg_valid !== 1'b1 || flg_sol !== (beat == 0))
        fail($sformatf("flag row %0d beat %0d: flg_valid %b, flg_sol %b", row_now.index, beat, flg_valid, flg_sol));
      if (flg_sof !== (beat == 0 && row_now.index >= 0 && row_now.index % ROWS == 0 && row_edge[row_now.index] >= 0))
        fail($sformatf("flag row %0d beat %0d: flg_sof %b", row_now.index, beat, flg_sof));
      row_sum = fnv(row_sum, flg_data);
      beat++;
      if (beat == BEATS) begin
        row_class = classify(row_now.index);
        judge_row();
        beat = -1;
      end
    end else if (flg_valid !== 1'b0 || flg_sol !== 1'b0 || flg_sof !== 1'b0)
      fail($sformatf("flg_valid %b, flg_sol %b, flg_sof %b outside a flag row", flg_valid, flg_sol, flg_sof));

    // Counts of the row, with the pulse
    if (cnt_valid === 1'b1) begin
      if (!count_due)
        fail("cnt_valid with no flag row to count");
      else if (!count_ok(count_class, count_index, cnt_data))
        fail($sformatf("flag row %0d counts %h, expected %h (%s)", count_index, cnt_data,
                       count_class == ROW_ZERO ? 40'd0 : expected_counts(count_index), class_name(count_class)));
      else
        counts_checked++;
      count_due = 1'b0;
    end
  endtask

  function automatic string class_name(int kind);
    case (kind)
      ROW_MODEL: return "computed";
      ROW_ZERO: return "zeroed";
      ROW_EITHER: return "zeroed or computed";
      default: return "not defined";
    endcase
  endfunction

  function automatic bit count_ok(int kind, int index, logic [39:0] value);
    case (kind)
      ROW_MODEL: return value === expected_counts(index);
      ROW_ZERO: return value === 40'd0;
      ROW_EITHER: return value === 40'd0 || value === expected_counts(index);
      default: return !$isunknown(value);
    endcase
  endfunction

  function automatic void judge_row();
    logic [31:0] zero;
    bit good;
    zero = zero_row;
    case (row_class)
      ROW_MODEL: good = row_sum == expected_checksum(row_now.index);
      ROW_ZERO: good = row_sum == zero;
      ROW_EITHER: good = row_sum == zero || row_sum == expected_checksum(row_now.index);
      default: good = 1'b1;
    endcase
    if (!good)
      fail($sformatf("flag row %0d (frame %0d row %0d, %s) checksum %h, expected %h", row_now.index,
                     row_now.index / ROWS, row_now.index % ROWS, class_name(row_class), row_sum,
                     row_class == ROW_ZERO ? zero : expected_checksum(row_now.index)));
    case (row_class)
      ROW_MODEL: rows_model++;
      ROW_ZERO: rows_zero++;
      ROW_EITHER: rows_either++;
      default: rows_open++;
    endcase
    if (count_due)
      fail($sformatf("flag row %0d ended before the counts of row %0d", row_now.index, count_index));
    count_due = 1'b1;
    count_index = row_now.index;
    count_class = row_class;
  endfunction

  logic [31:0] zero_row = '0;

  initial begin
    logic [31:0] h;
    h = FNV_START;
    for (int i = 0; i < BEATS; i++)
      h = fnv(h, 32'd0);
    zero_row = h;
  end

  // ------------------------------------------------------------------
  // Vectors and border packets of the matched window

  int          block = -1;
  int          grace = 0;
  int          packets = 0;
  int          vector_count [CELL_ROWS];
  logic [31:0] vector_sum [CELL_ROWS];
  bit          vector_seen [CELL_ROWS * SLICE_CELLS];
  int          vectors_total = 0;
  int          packets_total = 0;
  int          windows_closed = 0;
  int          rows_matched = 0;
  int          rows_cut = 0;

  int          out_beat = -1;
  logic [63:0] out_north = '0;
  logic [63:0] out_south = '0;
  bit          answering = 1'b0;
  int          answer_block = 0;
  int          answer_row = 0;

  function automatic void open_window(int index);
    block = index;
    packets = 0;
    for (int y = 0; y < CELL_ROWS; y++) begin
      vector_count[y] = 0;
      vector_sum[y] = '0;
    end
    foreach (vector_seen[i])
      vector_seen[i] = 1'b0;
  endfunction

  // Compare every cell row, where an aborted window may stop at any row
  function automatic void close_window(bit aborted);
    if (block < 0)
      return;
    for (int y = 0; y < CELL_ROWS; y++) begin
      logic [31:0] wanted;
      wanted = cells[block * CELL_ROWS + y][239:208];
      if (vector_count[y] == SLICE_CELLS) begin
        rows_matched++;
        if (vector_sum[y] != wanted)
          fail($sformatf("window %0d cell row %0d: vector checksum %h, expected %h", block, y, vector_sum[y], wanted));
      end else if (aborted)
        rows_cut++;
      else
        fail($sformatf("window %0d cell row %0d: %0d vectors, expected %0d", block, y, vector_count[y], SLICE_CELLS));
    end
    if (!aborted && packets != CELL_ROWS)
      fail($sformatf("window %0d: %0d border packets, expected %0d", block, packets, CELL_ROWS));
    windows_closed++;
    block = -1;
  endfunction

  task automatic check_vectors();
    int row;
    int column;
    int code;
    int mismatch;
    if (mv_valid !== 1'b1)
      return;
    if (edges_out_of_reset % 4 != q)
      fail($sformatf("mv_valid %0d edges after the reset release, outside slot %0d", edges_out_of_reset, q));
    column = int'(mv_data[24:17]);
    row = int'(mv_data[16:10]);
    code = int'(mv_data[9:6]);
    mismatch = int'(mv_data[5:0]);
    vectors_total++;
    if (block < 0) begin
      if (grace == 0)
        fail($sformatf("vector %h with no matched window", mv_data));
      return;
    end
    if (column < SLICE_CELLS * q || column >= SLICE_CELLS * (q + 1) || code > 8 || mismatch > 36) begin
      fail($sformatf("vector %h out of range for slice %0d", mv_data, q));
      return;
    end
    column -= SLICE_CELLS * q;
    if (vector_seen[row * SLICE_CELLS + column])
      fail($sformatf("vector %h for a cell already matched", mv_data));
    vector_seen[row * SLICE_CELLS + column] = 1'b1;
    vector_count[row]++;
    vector_sum[row] += mix({7'd0, mv_data});
  endtask

  // Take the slice's packets and answer each beat in its own cycle, since the links run
  // from slice to slice through the top's clamps alone
  task automatic check_links();
    if (out_beat < 0 && (nb_n_out[16] === 1'b1 || nb_s_out[16] === 1'b1)) begin
      out_beat = 0;
      packets_total++;
      answering = 1'b0;
      if (block < 0) begin
        if (grace == 0)
          fail("border packet with no matched window");
      end else if (packets >= CELL_ROWS)
        fail($sformatf("border packet %0d of window %0d", packets + 1, block));
      else begin
        answering = 1'b1;
        answer_block = block;
        answer_row = packets;
      end
    end

    nb_n_in = '0;
    nb_s_in = '0;
    if (out_beat >= 0 && answering) begin
      logic [207:0] line;
      logic [63:0] north;
      logic [63:0] south;
      line = cells[answer_block * CELL_ROWS + answer_row][207:0];
      north = {12'd0, line[207:156]};
      south = {12'd0, line[155:104]};
      nb_n_in = {out_beat == 0 && q != 0, north[16 * out_beat +: 16]};
      nb_s_in = {out_beat == 0 && q != 3, south[16 * out_beat +: 16]};
    end

    if (out_beat >= 0) begin
      out_north[16 * out_beat +: 16] = nb_n_out[15:0];
      out_south[16 * out_beat +: 16] = nb_s_out[15:0];
      out_beat++;
      if (out_beat == 4) begin
        if (block >= 0 && packets < CELL_ROWS) begin
          logic [103:0] wanted;
          wanted = cells[block * CELL_ROWS + packets][103:0];
          if (out_north != {12'd0, wanted[103:52]} || out_south != {12'd0, wanted[51:0]})
            fail($sformatf("window %0d cell row %0d: packets north %h south %h, expected %h %h", block, packets,
                           out_north, out_south, wanted[103:52], wanted[51:0]));
          packets++;
        end
        out_beat = -1;
        answering = 1'b0;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // BIST results

  bit     bist_running = 1'b0;
  bit     bist_cleared = 1'b0;
  longint bist_started_at = 0;
  int     bist_runs = 0;

  // Done stays high from the previous run until the start clears it
  task automatic check_bist();
    if (bist_running && bist_done === 1'b0)
      bist_cleared = 1'b1;
    if (bist_running && bist_cleared && bist_done === 1'b1) begin
      bist_running = 1'b0;
      bist_runs++;
      bist_ends.push_back(edge_count);
      if (bist_fail !== '0)
        fail($sformatf("BIST fail bits %b", bist_fail));
      $display("INFO BIST run %0d done after %0d cycles, fail bits %b", bist_runs, edge_count - bist_started_at, bist_fail);
    end else if (bist_running && edge_count - bist_started_at > BIST_LIMIT) begin
      fail($sformatf("BIST not done after %0d cycles", BIST_LIMIT));
      bist_running = 1'b0;
      bist_ends.push_back(edge_count);
    end
  endtask

  // ------------------------------------------------------------------
  // Checks run between edges once the first reset has acted

  bit checking = 1'b0;

  always @(negedge clk_pix) begin
    if (checking && rst_n === 1'b1) begin
      check_flags();
      check_vectors();
      check_links();
      check_bist();
      if (grace > 0)
        grace--;
    end
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %0d cycles", cycle));
      conclude();
    end
  end

  // Drop every expectation of the slice's state
  function automatic void forget();
    flag_queue.delete();
    beat = -1;
    count_due = 1'b0;
    out_beat = -1;
    answering = 1'b0;
    nb_n_in = '0;
    nb_s_in = '0;
    edges_out_of_reset = 0;
    foreach (row_edge[i])
      row_edge[i] = -1;
    if (bist_running)
      bist_ends.push_back(edge_count);
    bist_running = 1'b0;
  endfunction

  // ------------------------------------------------------------------
  // Stimulus, driven between edges

  function automatic logic [7:0] pixel_at(int f, int y, int quarter, int b, int lane);
    return pixel(scene, f, y, column(quarter, b, lane));
  endfunction

  // Halo lanes of the distributor, zero at the ends of the frame
  function automatic logic [7:0] halo_north(int f, int y, int b);
    case (q)
      1: return pixel_at(f, y, 0, b, 7);
      2: return pixel_at(f, y, 1, b, 0);
      3: return pixel_at(f, y, 2, b, 7);
      default: return 8'd0;
    endcase
  endfunction

  function automatic logic [7:0] halo_south(int f, int y, int b);
    case (q)
      0: return pixel_at(f, y, 1, b, 7);
      1: return pixel_at(f, y, 2, b, 0);
      2: return pixel_at(f, y, 3, b, 7);
      default: return 8'd0;
    endcase
  endfunction

  int reset_edges_left = -1;

  function automatic int event_at(int f, int r, int p);
    for (int i = 0; i < MAX_EVENTS; i++)
      if (event_kind[i] != EVENT_NONE && event_frame[i] == f && event_row[i] == r && event_offset[i] == p)
        return event_kind[i];
    return EVENT_NONE;
  endfunction

  // One cycle of the stream: frame f, input row r, cycle p of the row
  task automatic drive(int f, int r, int p);
    int index;
    int kind;
    logic [15:0] role;
    logic [31:0] junk;
    index = f * ROWS + r;
    role = roles[f];

    px_valid = p < BEATS;
    px_sol = p == 0;
    px_sof = p == 0 && r == 0;
    if (p < BEATS) begin
      for (int j = 0; j < LANES; j++)
        px_data[8 * j +: 8] = pixel_at(f, r, q, p, j);
      px_halo_n = halo_north(f, r, p);
      px_halo_s = halo_south(f, r, p);
    end else begin
      // blanking carries whatever the top's input register holds
      junk = mix(32'(cycle));
      px_data = {junk, mix(junk)};
      px_halo_n = junk[7:0];
      px_halo_s = junk[15:8];
    end
    if (p == 0)
      stream_index = index;

    // Thresholds of output row r at a point of input row r that moves from row to row
    thr_valid = p == 1 + (index * 29) % (ROW_CYCLES - 3);
    if (thr_valid)
      thr_data = expected_thresholds(index);

    // Window roles, held between pulses as the window controller holds them
    win_valid = 1'b0;
    win_last = 1'b0;
    if (r == 0 && p == 2 && role[0]) begin
      win_valid = 1'b1;
      win_first = role[1];
      win_map = role[2];
    end
    if (r == 13 && p == 20 && role[3]) begin
      win_valid = 1'b1;
      win_last = 1'b1;
      win_first = 1'b0;
      win_map = role[2];
      close_window(1'b0);
      open_window(int'(role[15:8]));
    end

    // BIST start and reset
    bist_start = 1'b0;
    kind = event_at(f, r, p);
    if (kind == EVENT_BIST) begin
      bist_start = 1'b1;
      bist_running = 1'b1;
      bist_cleared = 1'b0;
      bist_started_at = edge_count;
      close_window(1'b1);
      grace = 4;
      $display("INFO BIST start in frame %0d row %0d", f, r);
    end
    if (kind == EVENT_RESET) begin
      rst_n = 1'b0;
      reset_edges_left = RESET_EDGES;
      close_window(1'b1);
      forget();
      $display("INFO reset in frame %0d row %0d", f, r);
    end else if (reset_edges_left == 0 && p >= BEATS + 1 && p < ROW_CYCLES - 2) begin
      rst_n = 1'b1;
      reset_edges_left = -1;
      $display("INFO reset released in the blanking of frame %0d row %0d", f, r);
    end
  endtask

  always @(posedge clk_pix)
    if (rst_n === 1'b0 && reset_edges_left > 0)
      reset_edges_left--;

  // Idle inputs between streams
  task automatic idle(int count);
    repeat (count) begin
      @(negedge clk_pix);
      px_valid = 1'b0;
      px_sol = 1'b0;
      px_sof = 1'b0;
      thr_valid = 1'b0;
      win_valid = 1'b0;
      win_last = 1'b0;
      bist_start = 1'b0;
    end
  endtask

  // BIST with the pixel stream stopped: start it, wait for the end with the inputs idle
  task automatic bist_idle();
    longint started;
    @(negedge clk_pix);
    bist_start = 1'b1;
    bist_running = 1'b1;
    bist_cleared = 1'b0;
    bist_started_at = edge_count;
    started = cycle;
    grace = 4;
    $display("INFO BIST start with the stream stopped at cycle %0d", cycle);
    @(negedge clk_pix);
    bist_start = 1'b0;
    while (bist_running && cycle - started < BIST_LIMIT + 10)
      @(negedge clk_pix);
    if (bist_running)
      fail("BIST with the stream stopped did not end");
    idle(40);
    $display("INFO stream starts at cycle %0d", cycle);
  endtask

  function automatic void conclude();
    $display("INFO flag rows: %0d computed, %0d zeroed, %0d either, %0d not defined; %0d counts", rows_model,
             rows_zero, rows_either, rows_open, counts_checked);
    $display("INFO vectors: %0d, %0d windows closed, %0d cell rows compared, %0d cut; %0d border packets",
             vectors_total, windows_closed, rows_matched, rows_cut, packets_total);
    $display("INFO slice %0d port checks: %0d rows, %0d vectors, %0d packets, %0d BIST runs", q,
             slice_rows[q], slice_vectors[q], slice_packets[q], slice_bist_runs[q]);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors, last: %s", errors, last_error);
    end
    $finish;
  endfunction

  initial begin
    load();
    slice_id = 2'(q);

    // Reset with the clock running, as the sequencer holds it
    repeat (RESET_EDGES + 4) @(negedge clk_pix);
    rst_n = 1'b1;
    checking = 1'b1;
    idle(40);

    // A BIST event at frame -1 runs with the stream stopped, before its first row
    if (event_at(-1, 0, 0) == EVENT_BIST)
      bist_idle();

    for (int f = 0; f <= frames; f++) begin
      int count;
      count = f < frames ? ROWS : tail;
      for (int r = 0; r < count; r++)
        for (int p = 0; p < ROW_CYCLES; p++) begin
          @(negedge clk_pix);
          drive(f, r, p);
        end
      if (f < frames)
        $display("INFO frame %0d streamed at cycle %0d", f, cycle);
    end
    idle(400);

    // Every window's vectors and every flag row are out
    if (bist_running)
      fail("BIST still running at the end");
    close_window(1'b0);
    if (flag_queue.size() != 0 || beat >= 0)
      fail($sformatf("%0d flag rows not seen at the end", flag_queue.size() + (beat >= 0)));
    if (windows_closed < blocks)
      fail($sformatf("%0d windows closed, %0d matched in the model", windows_closed, blocks));
    conclude();
  end

endmodule
