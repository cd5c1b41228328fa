// Memory BIST controller

module mfe_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        trst_n,
  input  logic        cmd_req,
  output logic        cmd_ack,
  output logic        status_req,
  output logic [33:0] status_word,
  input  logic        status_ack,
  input  logic        slices_on,
  output logic        bist_busy,
  output logic        bist_abort,
  output logic        bist_end,
  output logic        slice_bist_start,
  input  logic [3:0]  slice_bist_done,
  input  logic [27:0] slice_bist_fail,
  output logic        tbl_bist_en,
  output logic        tbl_bist_men,
  output logic        tbl_bist_wen,
  output logic        tbl_bist_ren,
  output logic [7:0]  tbl_bist_addr,
  output logic [63:0] tbl_bist_din,
  input  logic [63:0] tbl_rdata0,
  input  logic [63:0] tbl_rdata1
);

  localparam int TIMEOUT_CYCLES = 8192;

  logic        cmd_sync;
  logic        cmd_seen;
  logic        peer_rst_n;
  logic [3:0]  peer_release;
  logic        start_event;
  logic        accept;
  logic        busy_q;
  logic        done_q;
  logic        refused_q;
  logic        timeout_q;
  logic [1:0]  table_fail_q;
  logic [27:0] slice_fail_q;
  logic        start_q;
  logic        end_q;
  logic [12:0] cycle_count;
  logic        table_finished;
  logic        march_busy;
  logic        march_done;
  logic        march_check;
  logic [63:0] march_expected;
  logic        all_done;
  logic        expired;
  logic        ack_sync;
  logic        status_req_q;
  logic [33:0] status_word_q;

  // Receive the start toggle
  mfe_sync u_cmd_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (cmd_req),
    .q    (cmd_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_seen <= 1'b0;
    end else begin
      cmd_seen <= cmd_sync;
    end
  end

  assign cmd_ack = cmd_seen;

  // Hold off commands after either reset
  // A low trst_n or rst_n clears this chain at once, and it runs out four
  // clk_pix edges after both are released, two edges after the synchronizer
  // has settled. Until then a changed toggle is followed and never taken as
  // a start. The TAP reset is masked in test mode so the chain can shift.
  assign peer_rst_n = rst_n & (trst_n | test_mode);

  always_ff @(posedge clk or negedge peer_rst_n) begin
    if (!peer_rst_n) begin
      peer_release <= '0;
    end else begin
      peer_release <= {peer_release[2:0], 1'b1};
    end
  end

  assign start_event = cmd_sync != cmd_seen && peer_release[3];
  assign accept      = start_event && slices_on && !busy_q;

  // Run March C- on both tables
  mfe_march #(
    .ADDR_BITS(8)
  ) u_march (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start_q),
    .busy     (march_busy),
    .done     (march_done),
    .bist_men (tbl_bist_men),
    .bist_wen (tbl_bist_wen),
    .bist_ren (tbl_bist_ren),
    .bist_addr(tbl_bist_addr),
    .bist_din (tbl_bist_din),
    .check    (march_check),
    .expected (march_expected)
  );

  // Accept, run and end a test
  // A slice's bist_done stays high from its previous run until the new
  // start reaches it a few cycles later. The table run lasts thousands of
  // cycles, so the slice flags are only looked at once it has finished.
  assign all_done = table_finished && &slice_bist_done;
  assign expired  = cycle_count == 13'(TIMEOUT_CYCLES - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q         <= 1'b0;
      done_q         <= 1'b0;
      refused_q      <= 1'b0;
      timeout_q      <= 1'b0;
      table_fail_q   <= '0;
      slice_fail_q   <= '0;
      start_q        <= 1'b0;
      end_q          <= 1'b0;
      cycle_count    <= '0;
      table_finished <= 1'b0;
    end else begin
      start_q <= accept;
      end_q   <= 1'b0;

      if (start_event && !accept) begin
        refused_q <= 1'b1;
      end

      if (accept) begin
        busy_q         <= 1'b1;
        done_q         <= 1'b0;
        refused_q      <= 1'b0;
        timeout_q      <= 1'b0;
        table_fail_q   <= '0;
        slice_fail_q   <= '0;
        cycle_count    <= '0;
        table_finished <= 1'b0;
      end else if (busy_q) begin
        cycle_count <= cycle_count + 13'd1;

        if (march_done && !start_q) begin
          table_finished <= 1'b1;
        end

        if (march_check && tbl_rdata0 != march_expected) begin
          table_fail_q[0] <= 1'b1;
        end
        if (march_check && tbl_rdata1 != march_expected) begin
          table_fail_q[1] <= 1'b1;
        end

        if (all_done || expired) begin
          busy_q       <= 1'b0;
          done_q       <= 1'b1;
          timeout_q    <= !all_done;
          slice_fail_q <= slice_bist_fail;
          end_q        <= 1'b1;
        end
      end
    end
  end

  assign bist_busy        = busy_q;
  assign bist_abort       = start_q;
  assign bist_end         = end_q;
  assign slice_bist_start = start_q;
  assign tbl_bist_en      = march_busy;

  // Resend the status word on every acknowledge
  mfe_sync u_ack_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (status_ack),
    .q    (ack_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_req_q  <= 1'b0;
      status_word_q <= '0;
    end else if (ack_sync == status_req_q) begin
      status_req_q  <= !status_req_q;
      status_word_q <= {timeout_q, refused_q, busy_q, done_q, slice_fail_q, table_fail_q};
    end
  end

  assign status_req  = status_req_q;
  assign status_word = status_word_q;

endmodule
