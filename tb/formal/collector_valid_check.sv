// Two copies of the east collector that see the same inputs, except that the
// vector words may differ in every cycle in which no slice offers a vector.
// Every output of the two copies must then be equal in every cycle. This is
// the collector's half of the reason that top survivor 11 (a slice output
// clamp held open on one mv_data bit) cannot reach a port: the four output
// clamps share one enable, so while a clamp leaks every mv_valid is low.

module collector_valid_check (
  input logic         clk,
  input logic         rst_n,
  input logic [127:0] flg_data,
  input logic [3:0]   flg_valid,
  input logic [3:0]   flg_sol,
  input logic         in_sof,
  input logic         in_sol,
  input logic [9:0]   in_row,
  input logic         flag_row_start,
  input logic         bist_busy,
  input logic         bist_abort,
  input logic         bist_end,
  input logic [99:0]  mv_data_a,
  input logic [99:0]  mv_data_b,
  input logic [3:0]   mv_valid,
  input logic         vec_expect,
  input logic         hist_clear,
  input logic         mark,
  input logic         mark_aborted,
  input logic         mark_first,
  input logic [1:0]   mark_len,
  input logic         reply_push,
  input logic [7:0]   reply_tag,
  input logic [7:0]   reply_address,
  input logic [31:0]  reply_value,
  input logic         vec_ready
);

  logic [127:0] flag_data_a, flag_data_b;
  logic         flag_valid_a, flag_valid_b, flag_sof_a, flag_sof_b, flag_sol_a, flag_sol_b;
  logic [15:0]  hist_total_a, hist_total_b, hist_moving_a, hist_moving_b;
  logic [15:0]  vec_dropped_a, vec_dropped_b;
  logic         reply_room_a, reply_room_b;
  logic [31:0]  vec_data_a, vec_data_b;
  logic         vec_valid_a, vec_valid_b;

  mfe_collector u_a (
    .clk, .rst_n, .flg_data, .flg_valid, .flg_sol,
    .flag_data(flag_data_a), .flag_valid(flag_valid_a), .flag_sof(flag_sof_a), .flag_sol(flag_sol_a),
    .in_sof, .in_sol, .in_row, .flag_row_start, .bist_busy, .bist_abort, .bist_end,
    .mv_data(mv_data_a), .mv_valid, .vec_expect, .hist_clear, .mark, .mark_aborted, .mark_first, .mark_len,
    .hist_total(hist_total_a), .hist_moving(hist_moving_a), .vec_dropped(vec_dropped_a),
    .reply_push, .reply_tag, .reply_address, .reply_value, .reply_room(reply_room_a),
    .vec_data(vec_data_a), .vec_valid(vec_valid_a), .vec_ready
  );

  mfe_collector u_b (
    .clk, .rst_n, .flg_data, .flg_valid, .flg_sol,
    .flag_data(flag_data_b), .flag_valid(flag_valid_b), .flag_sof(flag_sof_b), .flag_sol(flag_sol_b),
    .in_sof, .in_sol, .in_row, .flag_row_start, .bist_busy, .bist_abort, .bist_end,
    .mv_data(mv_data_b), .mv_valid, .vec_expect, .hist_clear, .mark, .mark_aborted, .mark_first, .mark_len,
    .hist_total(hist_total_b), .hist_moving(hist_moving_b), .vec_dropped(vec_dropped_b),
    .reply_push, .reply_tag, .reply_address, .reply_value, .reply_room(reply_room_b),
    .vec_data(vec_data_b), .vec_valid(vec_valid_b), .vec_ready
  );

  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  // Start in reset; the words differ only while no slice offers a vector
  always_comb begin
    if (!started)
      assume (!rst_n);
`ifdef COLLECTOR_VALID_BAD
    // Bad case: the words may differ in any cycle, which must fail
`else
    if (mv_valid != 4'd0)
      assume (mv_data_a == mv_data_b);
`endif
  end

  always_comb begin
    if (started) begin
      assert (flag_data_a == flag_data_b && flag_valid_a == flag_valid_b);
      assert (flag_sof_a == flag_sof_b && flag_sol_a == flag_sol_b);
      assert (hist_total_a == hist_total_b && hist_moving_a == hist_moving_b);
      assert (vec_dropped_a == vec_dropped_b && reply_room_a == reply_room_b);
      assert (vec_data_a == vec_data_b && vec_valid_a == vec_valid_b);
    end
  end


  // Induction invariant: the two copies hold the same state, except that
  // their vector words may differ while no vector is offered.
  always_comb begin
    if (started) begin
      assert (u_a.vector_word == u_b.vector_word || !u_a.vector_valid);
      assert (u_a.vector_valid == u_b.vector_valid);
      assert (u_a.flag_mask == u_b.flag_mask && u_a.resume_armed == u_b.resume_armed
              && u_a.resume_frame == u_b.resume_frame);
      assert (u_a.row_sof == u_b.row_sof && u_a.flag_frame_start == u_b.flag_frame_start);
      assert (u_a.fifo_write_ptr == u_b.fifo_write_ptr && u_a.fifo_read_ptr == u_b.fifo_read_ptr
              && u_a.fifo_reserved == u_b.fifo_reserved && u_a.fifo_stored == u_b.fifo_stored
              && u_a.fifo_room_vector == u_b.fifo_room_vector && u_a.fifo_room_mark == u_b.fifo_room_mark);
      assert (u_a.store_valid == u_b.store_valid && u_a.store_ptr == u_b.store_ptr
              && u_a.store_word == u_b.store_word);
      assert (u_a.mark_pending == u_b.mark_pending && u_a.mark_fields == u_b.mark_fields
              && u_a.window_dropped == u_b.window_dropped);
      assert (u_a.lane_select == u_b.lane_select && u_a.lane_valid == u_b.lane_valid
              && u_a.head_word == u_b.head_word && u_a.head_valid == u_b.head_valid
              && u_a.spare_word == u_b.spare_word && u_a.spare_valid == u_b.spare_valid);
      assert (u_a.reply_write_ptr == u_b.reply_write_ptr && u_a.reply_read_ptr == u_b.reply_read_ptr
              && u_a.reply_count == u_b.reply_count && u_a.reply_data_next == u_b.reply_data_next);
      assert (u_a.skid_valid == u_b.skid_valid && u_a.skid_word == u_b.skid_word);
      for (int i = 0; i < 48; i++)
        assert (u_a.fifo_mem[i] == u_b.fifo_mem[i]);
      for (int g = 0; g < 6; g++)
        assert (u_a.lane_word[g] == u_b.lane_word[g]);
      for (int i = 0; i < 4; i++)
        assert (u_a.reply_mem[i] == u_b.reply_mem[i]);
    end
  end

endmodule
