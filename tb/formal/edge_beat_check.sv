// Border engine beat count invariant

module edge_beat_check (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] edge_state,
  input logic [2:0] edge_beat
);

  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  // Start in reset
  always_comb begin
    if (!started)
      assume (!rst_n);
  end

  // Count within EDGE_SEND, 0 or 7 outside it
  always_comb begin
    if (started && rst_n) begin
      if (edge_state == 2'd3)
        assert (edge_beat <= 3'd6);
      else
        assert (edge_beat == 3'd0 || edge_beat == 3'd7);
    end
  end

endmodule

bind slice_matcher edge_beat_check u_edge_beat_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .edge_state(edge_state),
  .edge_beat (edge_beat)
);
