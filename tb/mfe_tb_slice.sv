// Slice port checks

`timescale 1ns/1ps

// Check one slice's outputs against the interface's rules, between edges of its clock
module mfe_tb_slice_ports (
  input wire        clk_pix,
  input wire        rst_n,
  input wire [1:0]  slice_id,
  input wire        bist_start,
  input wire [39:0] cnt_data,
  input wire        cnt_valid,
  input wire        bist_done,
  input wire [6:0]  bist_fail,
  input wire [31:0] flg_data,
  input wire        flg_valid,
  input wire        flg_sof,
  input wire        flg_sol,
  input wire [24:0] mv_data,
  input wire        mv_valid,
  input wire [16:0] nb_n_out,
  input wire [16:0] nb_s_out
);
  import mfe_tb_pkg::*;

  int          slice = -1;
  bit          reset_seen = 1'b0;
  bit          reset_missed = 1'b0;
  logic        reset_last = 1'bx;
  longint      ticks = 0;
  logic [39:0] counts_last = '0;
  bit          count_last_valid = 1'b0;
  bit          flags_last_valid = 1'b0;
  int          row_end_age = 0;
  bit          row_counted = 1'b1;
  int          slot = -1;
  int          north_beat = 0;
  int          south_beat = 0;
  int          clear_wait = 0;
  bit          bist_started = 1'b0;
  bit          bist_running = 1'b0;
  logic [6:0]  fail_last = '0;
  bit          failed = 1'b0;

  initial
    slice_checkers++;

  // Note a reset that comes and goes while the slice clock is stopped
  always @(negedge rst_n)
    reset_missed = 1'b1;

  function automatic void report(string message);
    if (!failed)
      fail($sformatf("slice %0d port check: %s (later failures of this slice not reported)", slice, message));
    failed = 1'b1;
  endfunction

  // Follow one border link: zero outside a packet, bit 16 on its first beat alone
  function automatic void link(string name, logic [16:0] value, ref int beat);
    if (beat >= 1 && beat <= 3) begin
      if (value[16])
        report($sformatf("%s bit 16 high on beat %0d of a packet", name, beat + 1));
      beat++;
    end else if (value[16]) begin
      beat = 1;
      if (name == "nb_n_out")
        slice_packets[slice]++;
    end else begin
      beat = 0;
      if (value != '0)
        report($sformatf("%s is %h outside a packet", name, value));
    end
  endfunction

  // Sample between edges, once the rising edge has settled
  always @(negedge clk_pix) begin
    slice = int'(slice_id);

    // Every output low while the slice reset is asserted
    if (rst_n !== 1'b1 || reset_missed) begin
      reset_seen = 1'b1;
      reset_missed = 1'b0;
      ticks = 0;
      counts_last = '0;
      count_last_valid = 1'b0;
      flags_last_valid = 1'b0;
      row_counted = 1'b1;
      slot = -1;
      north_beat = 0;
      south_beat = 0;
      clear_wait = 0;
      bist_started = 1'b0;
      bist_running = 1'b0;
      fail_last = '0;
    end
    if (rst_n !== 1'b1) begin
      if (rst_n === 1'b0 && reset_last === 1'b0 &&
          {cnt_data, cnt_valid, bist_done, bist_fail, flg_data, flg_valid, flg_sof, flg_sol,
           mv_data, mv_valid, nb_n_out, nb_s_out} !== '0)
        report("an output is not low with the slice reset asserted");
      reset_last = rst_n;
    end else if (reset_seen) begin
      reset_last = rst_n;
      ticks++;

      // Flags zero and framing low between beats
      if (!flg_valid && (flg_data != '0 || flg_sof || flg_sol))
        report($sformatf("flg_data %h, flg_sof %b, flg_sol %b with flg_valid low", flg_data, flg_sof, flg_sol));

      // One count pulse 1 to 4 cycles after each row's last beat, data held between pulses
      if (flags_last_valid && !flg_valid) begin
        if (!row_counted)
          report("a flag row ended before the previous row's cnt_valid");
        row_end_age = 0;
        row_counted = 1'b0;
      end
      if (!flg_valid)
        row_end_age++;
      if (cnt_valid) begin
        if (count_last_valid)
          report("cnt_valid high in two cycles in a row");
        if (row_counted || row_end_age < 1 || row_end_age > 4)
          report($sformatf("cnt_valid %0d cycles after the last flag beat", row_end_age));
        row_counted = 1'b1;
        slice_rows[slice]++;
      end else if (cnt_data !== counts_last)
        report($sformatf("cnt_data changed from %h to %h with cnt_valid low", counts_last, cnt_data));
      if (!row_counted && row_end_age > 4)
        report("no cnt_valid within 4 cycles of a flag row's last beat");
      counts_last = cnt_data;
      count_last_valid = cnt_valid;
      flags_last_valid = flg_valid;

      // Vectors in the slice's own slot, zero between them
      if (!mv_valid && mv_data != '0)
        report($sformatf("mv_data %h with mv_valid low", mv_data));
      if (mv_valid) begin
        if (slot < 0)
          slot = int'((ticks + 4 - slice) % 4);
        else if (int'((ticks + 4 - slice) % 4) != slot)
          report($sformatf("mv_valid %0d cycles after the reset release, out of the slot of the first vector", ticks));
        slice_vectors[slice]++;
      end

      // Border packets on both links together
      if (nb_n_out[16] != nb_s_out[16])
        report($sformatf("packet starts differ on the links (north %b, south %b)", nb_n_out[16], nb_s_out[16]));
      link("nb_n_out", nb_n_out, north_beat);
      link("nb_s_out", nb_s_out, south_beat);

      // BIST done and fail bits: cleared three cycles after a start, collected until done, then held
      if (clear_wait > 0) begin
        clear_wait--;
        if (clear_wait == 0 && (bist_done || bist_fail != '0))
          report($sformatf("bist_done %b, bist_fail %b three cycles after a start", bist_done, bist_fail));
      end else if (!bist_started) begin
        if (bist_done || bist_fail != '0)
          report($sformatf("bist_done %b, bist_fail %b before any start", bist_done, bist_fail));
      end else if (bist_running) begin
        if ((fail_last & ~bist_fail) != '0)
          report($sformatf("bist_fail fell from %b to %b during a run", fail_last, bist_fail));
        if (bist_done) begin
          bist_running = 1'b0;
          slice_bist_runs[slice]++;
        end
      end else if (!bist_done || bist_fail != fail_last)
        report($sformatf("bist_done %b, bist_fail changed from %b to %b after a run", bist_done, fail_last, bist_fail));
      if (bist_start) begin
        clear_wait = 3;
        bist_started = 1'b1;
        bist_running = 1'b1;
      end
      fail_last = bist_fail;
    end
  end
endmodule

// The four slices at their ports, bit positions as the top packs its slice buses
module mfe_tb_slices (
  input wire [3:0]   slice_clk,
  input wire [163:0] slice_in [4],
  input wire [147:0] slice_out [4]
);
  for (genvar s = 0; s < 4; s++) begin : g_slice
    mfe_tb_slice_ports u_ports (
      .clk_pix    (slice_clk[s]),
      .rst_n      (slice_in[s][163]),
      .slice_id   (slice_in[s][162:161]),
      .bist_start (slice_in[s][40]),
      .cnt_data   (slice_out[s][147:108]),
      .cnt_valid  (slice_out[s][107]),
      .bist_done  (slice_out[s][106]),
      .bist_fail  (slice_out[s][105:99]),
      .flg_data   (slice_out[s][94:63]),
      .flg_valid  (slice_out[s][62]),
      .flg_sof    (slice_out[s][61]),
      .flg_sol    (slice_out[s][60]),
      .mv_data    (slice_out[s][59:35]),
      .mv_valid   (slice_out[s][34]),
      .nb_n_out   (slice_out[s][33:17]),
      .nb_s_out   (slice_out[s][16:0])
    );
  end
endmodule

// The top is the testbench's level above the slice, so its buses are the slice's ports. The
// bind is compiled only with MFE_TB_SLICE, because the slice's own testbench instantiates
// the port check and sign-off refuses a bind in a main bench.
`ifdef MFE_TB_SLICE
bind mfe_top mfe_tb_slices u_tb_slices (
  .slice_clk (slice_clk),
  .slice_in  (slice_in),
  .slice_out (slice_out)
);
`endif
