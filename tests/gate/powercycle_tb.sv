// Power cycles with unknown slices

`timescale 1ns/1ps

module powercycle_tb;

  `include "gate_common.svh"
  `include "slice_power.svh"
  `include "top_flops.svh"

  localparam int LATENCY = 13;
  localparam int MODEL_FRAMES = 4;
  localparam int ROWS_PER_PHASE = 7;

  logic [31:0] model_flags [MODEL_FRAMES * ROWS];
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

  // ------------------------------------------------------------------
  // East outputs and top flops, sampled mid-cycle

  bit [TOP_FLOPS-1:0] flop_known = '0;
  bit [TOP_FLOPS-1:0] flop_lost = '0;
  int flop_losses = 0;
  int off_samples = 0;
  int off_unknown = 0;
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

      // The slices must show unknown outputs while off
      if (!sw_on) begin
        off_samples++;
        off_unknown += $isunknown({dut.u_slice0.flg_valid, dut.u_slice1.cnt_valid, dut.u_slice2.mv_valid,
                                   dut.u_slice3.nb_n_out});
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
  // Sequence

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

  task automatic expect_status(logic [31:0] value, string when);
    logic [31:0] status;
    read_reg(REG_STATUS, status);
    if (status[2:0] !== value[2:0])
      fail($sformatf("STATUS %03b %s, expected %03b", status[2:0], when, value[2:0]));
  endtask

  // Supply loss while streaming: a long one, or a dip across a rising edge
  task automatic supply_loss(bit dip);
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
    wait_power(1'b0, "the supply loss");
    #100.0;
    supply_fault = 1'b0;
    expect_status(32'h2, "after the loss");
    write_reg(REG_STATUS, 32'h2);
    wait_supply();
    wait_rows_on(1);
    cut_allowed = 1'b0;
  endtask

  int failures;

  initial begin
    string vectors;
    vectors = "tb/vectors/stepzero";
    void'($value$plusargs("vectors=%s", vectors));
    $readmemh({vectors, "/flags.hex"}, model_flags);
    if ($isunknown(model_flags[0]) || $isunknown(model_flags[MODEL_FRAMES * ROWS - 1]))
      fail($sformatf("cannot read %s/flags.hex", vectors));
    zero_checksum = zero_row_checksum();
    foreach (model_rows[i]) begin
      model_rows[i] = 0;
      model_failed[i] = 0;
    end
    $display("powercycle: scene %0d,%0d,%0d,%0d, THR_STEP 0, model %s", scene.kind, scene.vx, scene.vy,
             scene.seed, vectors);

    cycles(3);
    apply_reset();
    cycles(4);
    armed = 1'b1;
    write_reg(REG_THR_STEP, 32'd0);

    $display("powercycle: power-up with the stream idle");
    power_up_idle();
    stream_on = 1'b1;
    wait_rows_on(ROWS_PER_PHASE);

    $display("powercycle: (a) requested power-down at cycle %0d", cycle);
    write_reg(REG_CTRL, 32'd0);
    wait_power(1'b0, "PWR_REQ was cleared");
    cycles(2 * ROW_CYCLES);
    expect_status(32'h0, "after the requested power-down");
    write_reg(REG_CTRL, 32'd1);
    wait_supply();
    wait_rows_on(ROWS_PER_PHASE);

    $display("powercycle: (b) pwr_ok lost at cycle %0d", cycle);
    supply_loss(1'b0);
    wait_rows_on(ROWS_PER_PHASE);

    $display("powercycle: (c) pwr_ok dip of 3 ns across a rising edge at cycle %0d", cycle);
    supply_loss(1'b1);
    wait_rows_on(ROWS_PER_PHASE);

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
    if (power_ups != 4)
      fail($sformatf("%0d power-ups, expected 4", power_ups));
    if (markers.size() == 0 || markers[0] !== marker(1'b1, 1'b1, 1, 0))
      fail($sformatf("first marker %08h, expected the aborted first window %08h",
                     markers.size() ? markers[0] : 32'hx, marker(1'b1, 1'b1, 1, 0)));
    if (off_samples == 0 || off_unknown != off_samples)
      fail($sformatf("slice outputs unknown in %0d of %0d samples while off", off_unknown, off_samples));
    if (vector_words != 0)
      fail($sformatf("%0d vectors in a first window", vector_words));
    $display("powercycle: %0d flag rows, %0d markers, %0d samples off with unknown slice outputs", rows_seen,
             markers.size(), off_unknown);
    $display("powercycle: %0d of %0d top flops became unknown, %0d unknown east samples", flop_losses, TOP_FLOPS,
             east_unknown);
    failures = errors;
    if (failures)
      $error("%0d errors", failures);
    $display("powercycle simulation: %s", failures ? "FAIL" : "PASS");
    $finish;
  end

endmodule
