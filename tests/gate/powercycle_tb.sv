// Power cycles with unknown slices

`timescale 1ns/1ps

module powercycle_tb;

  `include "gate_common.svh"
  `include "slice_power.svh"
  `include "top_flops.svh"
  `include "clamps.svh"

  localparam int LATENCY = 13;
  localparam int MODEL_FRAMES = 4;
  localparam int MODEL_MATCHED = 3;
  localparam int CELL_ROWS = 128;
  localparam int ROWS_PER_PHASE = 7;

  logic [31:0] model_flags [MODEL_FRAMES * ROWS];
  logic [47:0] model_cells [MODEL_MATCHED * CELL_ROWS];
  logic [31:0] zero_checksum;
  bit armed = 1'b0;

  // ------------------------------------------------------------------
  // VDD_SW off from a falling pwr_ok or pwr_en until the supply has ramped again

  bit sw_on = 1'b0;
  int power_ups = 0;
  int rows_since_on = 0;
  int model_rows [8];
  int model_failed [8];

  initial slice_force_x();

  always @(negedge pwr_ok or negedge pwr_en) begin
    if (sw_on) begin
      sw_on = 1'b0;
      slice_force_x();
      $display("INFO cycle %0d: VDD_SW off (pwr_ok %b, pwr_en %b), slice outputs, SRAMs%s unknown",
               cycle, pwr_ok, pwr_en, SLICE_FLOPS_FORCED ? $sformatf(" and %0d flops", SLICE_FLOPS) : "");
    end
  end

  always @(posedge supply_up) begin
    int unreset;
    slice_release(unreset);
    if (unreset > 0)
      fail($sformatf("%0d slice flops without an asserted reset when VDD_SW came back", unreset));
    power_ups++;
    rows_since_on = 0;
    sw_on = 1'b1;
    $display("INFO cycle %0d: VDD_SW on, power-up %0d, every slice flop in reset", cycle, power_ups);
  end

  // Check the clamps half a nanosecond after every fall of pwr_ok, well before the next edge
  int loss_checks = 0;

  always @(negedge pwr_ok) begin
    if (armed) begin
      string example;
      int open;
      #0.5;
      open = clamps_open(example);
      loss_checks++;
      if (open > 0)
        fail($sformatf("%0d of %0d clamps still open 0.5 ns after pwr_ok fell (first %s)", open, CLAMPS, example));
    end
  end

  // ------------------------------------------------------------------
  // East outputs, clamps and top flops, sampled mid-cycle

  bit [TOP_FLOPS-1:0] flop_known = '0;
  bit [TOP_FLOPS-1:0] flop_lost = '0;
  int flop_losses = 0;
  int off_samples = 0;
  int off_unknown = 0;
  int off_open = 0;
  int east_unknown = 0;
  int flag_not_zero = 0;

  always @(negedge clk_pix) begin
    if (armed) begin
      bit [TOP_FLOPS-1:0] known_now;
      bit [TOP_FLOPS-1:0] lost;
      known_now = ~(top_flop_q ^ top_flop_q);
      lost = flop_known & ~known_now & ~flop_lost;
      if (lost != '0) begin
        for (int index = 0; index < TOP_FLOPS; index++) begin
          if (lost[index]) begin
            flop_losses++;
            if (flop_losses <= 20)
              fail($sformatf("top flop %s became unknown", top_flop_name(index)));
          end
        end
        flop_lost |= lost;
      end
      flop_known |= known_now;

      // Slices off: outputs unknown, every clamp closed
      if (!sw_on) begin
        string example;
        int open;
        off_samples++;
        off_unknown += $isunknown({dut.u_slice0.flg_valid, dut.u_slice1.cnt_valid, dut.u_slice2.mv_valid,
                                   dut.u_slice3.nb_n_out});
        open = clamps_open(example);
        if (open > 0) begin
          off_open++;
          if (off_open <= 5)
            fail($sformatf("%0d clamps open while VDD_SW is off (first %s)", open, example));
        end
      end

      if ($isunknown({flag_valid, flag_sof, flag_sol, vec_valid}) ||
          (flag_valid === 1'b1 && $isunknown(flag_data)) || (vec_valid === 1'b1 && $isunknown(vec_data))) begin
        east_unknown++;
        if (east_unknown <= 20)
          fail($sformatf("east output unknown: flag_valid %b flag_sof %b flag_sol %b vec_valid %b flag_data %032h vec_data %08h",
                         flag_valid, flag_sof, flag_sol, vec_valid, flag_data, vec_data));
      end
      if (flag_valid !== 1'b1 && flag_data !== '0) begin
        flag_not_zero++;
        if (flag_not_zero <= 20)
          fail($sformatf("flag_data %032h while flag_valid is %b", flag_data, flag_valid));
      end
    end
  end

  // ------------------------------------------------------------------
  // Flag rows against the model's stepzero checksums

  bit cut_allowed = 1'b0;
  bit in_row = 1'b0;
  int beat;
  logic [31:0] hash;
  int row_frame;
  int row_index;
  int rows_seen = 0;

  function automatic bit find_input_row(longint sample_edge, output int frame, output int row);
    foreach (row_starts[i]) begin
      if (row_starts[i].edge_index + LATENCY == sample_edge) begin
        frame = row_starts[i].frame;
        row = row_starts[i].row;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic finish_row();
    logic [31:0] expected;
    int line;
    string label;
    rows_seen++;
    rows_since_on++;
    line = ROWS * row_frame + row_index;
    label = $sformatf("flag row %0d of frame %0d, row %0d after power-up %0d", row_index, row_frame,
                      rows_since_on, power_ups);
    if (rows_since_on <= 2) begin
      if (hash !== zero_checksum)
        fail($sformatf("%s: checksum %08h, expected the zero row %08h", label, hash, zero_checksum));
    end else if (line < 0 || line >= MODEL_FRAMES * ROWS) begin
      fail($sformatf("%s: no model checksum", label));
    end else begin
      expected = model_flags[line];
      model_rows[power_ups]++;
      if (hash !== expected) begin
        model_failed[power_ups]++;
        fail($sformatf("%s: checksum %08h, model %08h", label, hash, expected));
      end
    end
  endtask

  always @(negedge clk_pix) begin
    if (armed) begin
      if (flag_valid === 1'b1) begin
        if (flag_sol === 1'b1) begin
          int frame;
          int row;
          if (in_row)
            fail($sformatf("flag row %0d cut after %0d beats by a new row", row_index, beat));
          if (!find_input_row(cycle + 1, frame, row)) begin
            fail($sformatf("no input row started %0d cycles before the flag row at cycle %0d", LATENCY, cycle));
            frame = -1;
            row = 0;
          end
          row_frame = row == 0 ? frame - 1 : frame;
          row_index = row == 0 ? ROWS - 1 : row - 1;
          if (flag_sof !== (row_index == 0))
            fail($sformatf("flag_sof %b on flag row %0d", flag_sof, row_index));
          in_row = 1'b1;
          beat = 0;
          hash = FNV_START;
        end
        if (!in_row) begin
          fail($sformatf("flag beat without flag_sol at cycle %0d", cycle));
        end else begin
          for (int word = 0; word < 4; word++)
            hash = fnv(hash, flag_data[32 * word +: 32]);
          beat++;
          if (beat == BEATS) begin
            in_row = 1'b0;
            finish_row();
          end
        end
      end else if (in_row) begin
        if (!cut_allowed)
          fail($sformatf("flag row %0d cut after %0d beats", row_index, beat));
        else
          $display("INFO cycle %0d: flag row %0d cut after %0d beats by the supply loss", cycle, row_index, beat);
        in_row = 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Vectors by cell row, allowed only after a marker that did not abort

  bit vectors_allowed = 1'b0;
  int stray_vectors = 0;
  int cell_vectors [CELL_ROWS];
  logic [31:0] cell_sums [CELL_ROWS];

  always @(negedge clk_pix) begin
    if (armed && vec_valid === 1'b1 && vec_ready === 1'b1 && !$isunknown(vec_data)) begin
      if (vec_data[31:30] == 2'd1) begin
        vectors_allowed = !vec_data[29];
      end else if (vec_data[31:30] == 2'd0) begin
        if (!vectors_allowed) begin
          stray_vectors++;
          if (stray_vectors <= 5)
            fail($sformatf("vector %08h with no open window (after an aborted marker or before any)", vec_data));
        end else begin
          cell_vectors[vec_data[16:10]]++;
          cell_sums[vec_data[16:10]] += mix(vec_data);
        end
      end
    end
  end

  // Compare the cell rows of a matched window cut by an abort: every row below the last
  // one seen must be whole, and the last may be cut
  task automatic check_cut_window(int matched, output int whole);
    int last;
    int count;
    logic [31:0] sum;
    last = -1;
    whole = 0;
    for (int row = 0; row < CELL_ROWS; row++)
      if (cell_vectors[row] > 0)
        last = row;
    if (last < 0) begin
      fail("no vector of the matched window before its aborted marker");
      return;
    end
    for (int row = 0; row <= last; row++) begin
      count = model_cells[CELL_ROWS * matched + row][47:32];
      sum = model_cells[CELL_ROWS * matched + row][31:0];
      if (cell_vectors[row] == count) begin
        if (cell_sums[row] !== sum)
          fail($sformatf("cell row %0d: vector checksum %08h, model %08h", row, cell_sums[row], sum));
        else
          whole++;
      end else if (row < last || cell_vectors[row] > count) begin
        fail($sformatf("cell row %0d: %0d vectors, model %0d", row, cell_vectors[row], count));
      end else begin
        $display("powercycle: cell row %0d cut by the abort after %0d of %0d vectors", row,
                 cell_vectors[row], count);
      end
    end
    $display("powercycle: cell rows 0 to %0d of the matched window seen, %0d whole and equal to the model",
             last, whole);
    foreach (cell_vectors[row]) begin
      cell_vectors[row] = 0;
      cell_sums[row] = '0;
    end
  endtask

  // ------------------------------------------------------------------
  // Sequence steps

  task automatic wait_rows_on(int count);
    longint start;
    start = cycle;
    while (rows_since_on < count && cycle - start < 40 * ROW_CYCLES)
      @(negedge clk_pix);
    if (rows_since_on < count)
      fail($sformatf("only %0d flag rows after power-up %0d", rows_since_on, power_ups));
  endtask

  task automatic wait_power(logic level, string what);
    longint start;
    start = cycle;
    while (pwr_en !== level && cycle - start < 3000)
      @(negedge clk_pix);
    if (pwr_en !== level)
      fail($sformatf("pwr_en not %b 3000 cycles after %s", level, what));
  endtask

  task automatic wait_supply();
    longint start;
    start = cycle;
    while (!sw_on && cycle - start < 3000)
      @(negedge clk_pix);
    if (!sw_on)
      fail("VDD_SW did not come back");
  endtask

  task automatic expect_status(logic [2:0] value, string when);
    logic [31:0] status;
    read_reg(REG_STATUS, status);
    if (status[2:0] !== value)
      fail($sformatf("STATUS %03b %s, expected %03b", status[2:0], when, value));
  endtask

  // Wait a few rows for the markers of an abort, then compare them
  task automatic expect_markers(int previous, logic [31:0] expected [$], string when);
    longint start;
    start = cycle;
    while (markers.size() < previous + expected.size() && cycle - start < 3 * ROW_CYCLES)
      @(negedge clk_pix);
    cycles(ROW_CYCLES);
    if (markers.size() != previous + expected.size()) begin
      fail($sformatf("%0d markers %s, expected %0d", markers.size() - previous, when, expected.size()));
    end else begin
      foreach (expected[i])
        if (markers[previous + i] !== expected[i])
          fail($sformatf("marker %08h %s, expected %08h", markers[previous + i], when, expected[i]));
    end
  endtask

  // Loss of pwr_ok with PWR_REQ held: a long one mid-row, or a 3 ns dip across a rising edge.
  // PWR_FAULT must hold the slices off until it is cleared.
  task automatic supply_loss(bit dip, logic [31:0] expected [$]);
    int previous;
    previous = markers.size();
    wait (beat_index == 30);
    cut_allowed = 1'b1;
    if (dip) begin
      @(negedge clk_pix);
      #(period_ns / 2.0 - 1.0);
      supply_fault = 1'b1;
      #3.0;
      supply_fault = 1'b0;
    end else begin
      @(posedge clk_pix);
      #1.0;
      supply_fault = 1'b1;
    end
    wait_power(1'b0, "the loss of pwr_ok");
    #100.0;
    supply_fault = 1'b0;
    expect_status(3'b010, "after the loss of pwr_ok");
    expect_markers(previous, expected, "after the loss of pwr_ok");
    cycles(2 * ROW_CYCLES);
    if (pwr_en !== 1'b0)
      fail("pwr_en rose again while PWR_FAULT was set");
    expect_status(3'b010, "two rows later with PWR_REQ still set");
    write_reg(REG_STATUS, 32'h2);
    expect_status(3'b000, "once PWR_FAULT was cleared");
    wait_supply();
    wait_rows_on(1);
    cut_allowed = 1'b0;
  endtask

  // Requested power-down: the flag row in flight passes whole, then the slices go off
  task automatic requested_power_down(logic [31:0] expected [$], string where);
    int previous;
    previous = markers.size();
    write_reg(REG_CTRL, 32'd0);
    wait_power(1'b0, $sformatf("PWR_REQ was cleared %s", where));
    expect_markers(previous, expected, $sformatf("after the power-down %s", where));
    expect_status(3'b000, $sformatf("after the power-down %s", where));
    write_reg(REG_CTRL, 32'd1);
    wait_supply();
  endtask

  // ------------------------------------------------------------------
  // Plans

  // Short cycles near the start of a frame, slice flops forced unknown while off
  task automatic plan_cycles();
    $display("powercycle: R4, pwr_ok lost in the first window at cycle %0d", cycle);
    supply_loss(1'b0, {marker(1'b1, 1'b1, 1, 0)});
    wait_rows_on(ROWS_PER_PHASE);
    expect_status(3'b001, "after the power-up");

    $display("powercycle: requested power-down mid-row at cycle %0d, no window in flight", cycle);
    requested_power_down({}, "before a window started");
    wait_rows_on(ROWS_PER_PHASE);

    $display("powercycle: S4, pwr_ok dip of 3 ns across a rising edge at cycle %0d", cycle);
    supply_loss(1'b1, {});
    wait_rows_on(ROWS_PER_PHASE);
  endtask

  // Windows 0 (first) and 1 (matched), a power-down in frame 1, which is window 1's last
  // frame, then windows 2 (first) and 3 (matched) and a loss of pwr_ok in frame 3
  task automatic plan_windows();
    logic [31:0] value;
    int whole;

    wait_row(1, 120);
    $display("powercycle: R7, power-down requested in frame 1, the last frame of window 1, at cycle %0d", cycle);
    requested_power_down({marker(1'b1, 1'b0, 1, 0)}, "in a window's last frame");
    check_cut_window(0, whole);
    if (whole < 8)
      fail($sformatf("only %0d whole cell rows before the power-down", whole));
    wait_rows_on(ROWS_PER_PHASE);

    wait_row(2, 21);
    read_reg(REG_WIN_STATUS, value);
    if (value[2:0] !== 3'b100)
      fail($sformatf("WIN_STATUS %03b in frame 2, expected a first window of N = 1 (100)", value[2:0]));
    else
      $display("powercycle: WIN_STATUS %03b in frame 2, a first window", value[2:0]);

    wait_row(3, 120);
    $display("powercycle: R4, pwr_ok lost in frame 3, the last frame of window 3, at cycle %0d", cycle);
    supply_loss(1'b0, {marker(1'b1, 1'b0, 1, 0)});
    check_cut_window(2, whole);
    if (whole < 8)
      fail($sformatf("only %0d whole cell rows before the loss", whole));
    wait_rows_on(ROWS_PER_PHASE);
    expect_status(3'b001, "after the power-up");
  endtask

  int failures;

  initial begin
    string vectors;
    string plan;
    logic [31:0] expected [$];
    int expected_ups;
    vectors = "tb/vectors/stepzero";
    plan = "cycles";
    void'($value$plusargs("vectors=%s", vectors));
    void'($value$plusargs("plan=%s", plan));
    $readmemh({vectors, "/flags.hex"}, model_flags);
    $readmemh({vectors, "/cells.hex"}, model_cells);
    if ($isunknown(model_flags[0]) || $isunknown(model_flags[MODEL_FRAMES * ROWS - 1]))
      fail($sformatf("cannot read %s/flags.hex", vectors));
    if ($isunknown(model_cells[0]) || $isunknown(model_cells[MODEL_MATCHED * CELL_ROWS - 1]))
      fail($sformatf("cannot read %s/cells.hex", vectors));
    zero_checksum = zero_row_checksum();
    foreach (model_rows[i]) begin
      model_rows[i] = 0;
      model_failed[i] = 0;
    end
    foreach (cell_vectors[i]) begin
      cell_vectors[i] = 0;
      cell_sums[i] = '0;
    end
    $display("powercycle: plan %s, scene %0d,%0d,%0d,%0d, THR_STEP 0, model %s, %0d clamps", plan, scene.kind,
             scene.vx, scene.vy, scene.seed, vectors, CLAMPS);

    cycles(3);
    apply_reset();
    cycles(4);
    armed = 1'b1;
    write_reg(REG_THR_STEP, 32'd0);

    $display("powercycle: power-up with the stream idle");
    power_up_idle();
    stream_on = 1'b1;
    wait_rows_on(ROWS_PER_PHASE);

    if (plan == "cycles") begin
      plan_cycles();
      expected = {marker(1'b1, 1'b1, 1, 0)};
      expected_ups = 4;
    end else if (plan == "windows") begin
      plan_windows();
      expected = {marker(1'b0, 1'b1, 1, 0), marker(1'b1, 1'b0, 1, 0), marker(1'b0, 1'b1, 1, 0),
                  marker(1'b1, 1'b0, 1, 0)};
      expected_ups = 3;
    end else begin
      fail($sformatf("unknown plan %s", plan));
    end

    stop_stream();
    cycles(200);
    armed = 1'b0;

    // Results
    for (int up = 1; up <= power_ups; up++) begin
      $display("powercycle: power-up %0d: %0d flag rows compared with the model, %0d failed", up,
               model_rows[up], model_failed[up]);
      if (model_rows[up] < 3)
        fail($sformatf("power-up %0d compared only %0d flag rows", up, model_rows[up]));
    end
    if (power_ups != expected_ups)
      fail($sformatf("%0d power-ups, expected %0d", power_ups, expected_ups));
    if (markers.size() != expected.size())
      fail($sformatf("%0d markers in the run, expected %0d", markers.size(), expected.size()));
    else
      foreach (expected[i])
        if (markers[i] !== expected[i])
          fail($sformatf("marker %0d of the run %08h, expected %08h", i, markers[i], expected[i]));
    if (off_samples == 0 || off_unknown != off_samples)
      fail($sformatf("slice outputs unknown in %0d of %0d samples while off", off_unknown, off_samples));
    if (loss_checks == 0)
      fail("no fall of pwr_ok was seen");
    $display("powercycle: %0d flag rows, %0d markers, %0d vectors, %0d samples off with unknown slice outputs",
             rows_seen, markers.size(), vector_words, off_unknown);
    $display("powercycle: clamps checked after %0d falls of pwr_ok and in %0d samples off, %0d open",
             loss_checks, off_samples, off_open);
    $display("powercycle: %0d of %0d top flops became unknown, %0d unknown east samples", flop_losses, TOP_FLOPS,
             east_unknown);
    failures = errors;
    if (failures)
      $error("%0d errors", failures);
    $display("powercycle simulation: %s", failures ? "FAIL" : "PASS");
    $finish;
  end

endmodule
