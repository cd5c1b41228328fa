// Flag stream checker

`timescale 1ns/1ps

module mfe_tb_flags (
  input  logic         clk_pix,
  input  logic         pix_valid,
  input  logic         pix_sol,
  input  int           pix_frame,
  input  int           pix_row,
  input  logic [127:0] flag_data,
  input  logic         flag_valid,
  input  logic         flag_sof,
  input  logic         flag_sol
);
  import mfe_tb_pkg::*;

  localparam int MAX_FRAMES = 32;
  localparam int LATENCY = 13;
  localparam int LATENCY_BOUND = 16;

  // Expected row checksums, bit 32 marks an empty line
  logic [32:0] expected [MAX_FRAMES * ROWS];
  int expected_rows = 0;
  int expected_frames = 0;
  bit same_every_frame = 1'b0;

  // Controls set by the test
  bit armed = 1'b0;
  bit forbid = 1'b0;
  bit cut_allowed = 1'b0;
  bit continuous = 1'b0;
  int zero_rows_at_open = 2;

  // Latest input row start
  bit input_seen = 1'b0;
  longint input_edge;
  int input_frame;
  int input_row;

  // Row in progress
  bit in_row = 1'b0;
  int beat;
  logic [31:0] hash;
  int row_frame;
  int row_index;

  // Row history
  bit have_previous = 1'b0;
  int previous_frame;
  int previous_row;
  int zero_pending = 0;

  // Results
  int rows_seen = 0;
  int rows_checked = 0;
  int rows_unchecked = 0;
  int rows_failed = 0;
  int rows_zero = 0;
  int cut_rows = 0;
  int openings = 0;
  int open_frame = 0;
  int open_row = 0;
  int latency_max = 0;
  int latency_min = 1 << 30;
  int latency_errors = 0;
  bit last_sof_valid = 1'b0;
  realtime last_sof_time;
  realtime frame_period = 0.0;
  int frame_periods = 0;
  longint last_row_edge = 0;
  event row_done;

  logic [31:0] zero_checksum;
  initial zero_checksum = zero_row_checksum();

  task automatic load(string directory);
    string name;
    int fd;
    name = {directory, "/flags.hex"};
    fd = $fopen(name, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", name));
      return;
    end
    $fclose(fd);
    for (int i = 0; i < MAX_FRAMES * ROWS; i++)
      expected[i] = 33'h1_0000_0000;
    $readmemh(name, expected);
    expected_rows = 0;
    while (expected_rows < MAX_FRAMES * ROWS && expected[expected_rows][32] == 1'b0)
      expected_rows++;
    expected_frames = expected_rows / ROWS;
    if (expected_rows == 0 || expected_rows % ROWS != 0)
      fail($sformatf("%s holds %0d lines, not whole frames", name, expected_rows));
    $display("INFO flags: %0d frames of expected checksums from %s", expected_frames, name);
  endtask

  function automatic bit follows(int frame, int row);
    if (!have_previous)
      return 1'b0;
    if (previous_row == ROWS - 1)
      return frame == previous_frame + 1 && row == 0;
    return frame == previous_frame && row == previous_row + 1;
  endfunction

  function automatic void start_row();
    int latency;
    if (!input_seen) begin
      fail("flag row starts before any input row");
      return;
    end
    row_frame = input_row == 0 ? input_frame - 1 : input_frame;
    row_index = input_row == 0 ? ROWS - 1 : input_row - 1;

    // Latency of beat 0, which lanes 0 to 6 and lane 7 of beat 63 share
    latency = int'(cycle - input_edge);
    if (latency > latency_max)
      latency_max = latency;
    if (latency < latency_min)
      latency_min = latency;
    if (latency != LATENCY) begin
      latency_errors++;
      if (latency_errors <= 5)
        fail($sformatf("flag row %0d of frame %0d: latency %0d cycles, expected %0d (bound %0d)",
                       row_index, row_frame, latency, LATENCY, LATENCY_BOUND));
    end

    if (flag_sof !== (row_index == 0))
      fail($sformatf("flag row %0d of frame %0d: flag_sof is %b", row_index, row_frame, flag_sof));

    if (row_index == 0) begin
      if (last_sof_valid && follows(row_frame, row_index) && rows_seen >= ROWS) begin
        frame_period = $realtime - last_sof_time;
        frame_periods++;
      end
      last_sof_time = $realtime;
      last_sof_valid = 1'b1;
    end

    if (!follows(row_frame, row_index)) begin
      if (have_previous && continuous)
        fail($sformatf("flag rows missing between row %0d of frame %0d and row %0d of frame %0d",
                       previous_row, previous_frame, row_index, row_frame));
      openings++;
      open_frame = row_frame;
      open_row = row_index;
      zero_pending = zero_rows_at_open;
    end
    in_row = 1'b1;
    beat = 0;
    hash = FNV_START;
  endfunction

  function automatic void finish_row();
    int line;
    int frame;
    in_row = 1'b0;
    rows_seen++;
    last_row_edge = cycle;

    if (row_index == 0 || row_index == ROWS - 1 || row_frame < 0) begin
      if (hash != zero_checksum)
        fail($sformatf("border flag row %0d of frame %0d is not all zero", row_index, row_frame));
    end

    if (zero_pending > 0) begin
      zero_pending--;
      rows_zero++;
      line = row_frame * ROWS + row_index;
      if (row_frame >= 0 && line < expected_rows && expected[line][31:0] == zero_checksum)
        rows_checked++;
      if (hash != zero_checksum) begin
        rows_failed++;
        fail($sformatf("flag row %0d of frame %0d after the clamps opened is not all zero (checksum %08h)",
                       row_index, row_frame, hash));
      end
    end else if (row_frame >= 0) begin
      frame = row_frame;
      if (same_every_frame && frame >= expected_frames && expected_frames > 0)
        frame = expected_frames - 1;
      line = frame * ROWS + row_index;
      if (line < expected_rows) begin
        rows_checked++;
        if (hash != expected[line][31:0]) begin
          rows_failed++;
          fail($sformatf("flag row %0d of frame %0d: checksum %08h, expected %08h",
                         row_index, row_frame, hash, expected[line][31:0]));
        end
      end else
        rows_unchecked++;
    end

    have_previous = 1'b1;
    previous_frame = row_frame;
    previous_row = row_index;
    -> row_done;
  endfunction

  always @(posedge clk_pix) begin
    if (pix_valid === 1'b1 && pix_sol === 1'b1) begin
      input_seen = 1'b1;
      input_edge = cycle;
      input_frame = pix_frame;
      input_row = pix_row;
    end

    if (armed) begin
      if ($isunknown({flag_valid, flag_sof, flag_sol}))
        fail("flag_valid, flag_sof or flag_sol unknown");
      else if (flag_valid) begin
        if (forbid)
          fail("flag beat while the flag stream must be off");
        if (flag_sol) begin
          if (in_row) begin
            fail($sformatf("flag row %0d of frame %0d restarted after %0d beats", row_index, row_frame, beat));
            cut_rows++;
          end
          start_row();
        end else if (!in_row)
          fail("flag_valid high outside a flag row (no flag_sol)");
        else if (flag_sof)
          fail("flag_sof after the first beat of a row");

        if (in_row) begin
          if ($isunknown(flag_data))
            fail($sformatf("flag_data unknown in beat %0d of flag row %0d", beat, row_index));
          if (beat == 0 && (flag_data[3:0] != 4'd0 || flag_data[99:96] != 4'd0))
            fail($sformatf("flag row %0d of frame %0d: column 0 or 2047 has flags %h %h",
                           row_index, row_frame, flag_data[3:0], flag_data[99:96]));
          for (int k = 0; k < 4; k++)
            hash = fnv(hash, flag_data[32 * k +: 32]);
          beat++;
          if (beat == BEATS)
            finish_row();
        end
      end else begin
        if (flag_data !== '0)
          fail($sformatf("flag_data is %h while flag_valid is low", flag_data));
        if (flag_sof !== 1'b0 || flag_sol !== 1'b0)
          fail("flag_sof or flag_sol high while flag_valid is low");
        if (in_row) begin
          cut_rows++;
          if (!cut_allowed)
            fail($sformatf("flag row %0d of frame %0d cut after %0d beats", row_index, row_frame, beat));
          in_row = 1'b0;
        end
      end
    end
  end

  function automatic void report();
    $display("INFO flags: %0d rows seen, %0d compared, %0d failed, %0d zero rows after openings, %0d not in the file, %0d cut, %0d openings",
             rows_seen, rows_checked, rows_failed, rows_zero, rows_unchecked, cut_rows, openings);
    if (rows_seen > 0)
      $display("INFO flags: latency %0d to %0d cycles from the input beat to its flag beat", latency_min, latency_max);
  endfunction

endmodule
