// Adaptive threshold controller

module mfe_threshold (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic         in_sof,
  input  logic [5:0]   in_beat,
  input  logic [9:0]   in_row,
  input  logic         in_row_known,
  input  logic         flag_row_start,

  input  logic [31:0]  thr_init,
  input  logic [11:0]  thr_target,
  input  logic [11:0]  thr_band,
  input  logic [7:0]   thr_step,

  input  logic         slices_on,
  input  logic         discard_row,
  input  logic         bist_busy,
  input  logic         bist_abort,
  input  logic         bist_end,

  input  logic [159:0] cnt_data,
  input  logic [3:0]   cnt_valid,

  output logic [31:0]  thr_data,
  output logic         thr_valid,

  input  logic         tbl_bist_en,
  input  logic         tbl_bist_men,
  input  logic         tbl_bist_wen,
  input  logic         tbl_bist_ren,
  input  logic [7:0]   tbl_bist_addr,
  input  logic [63:0]  tbl_bist_din,
  output logic [63:0]  tbl_rdata0,
  output logic [63:0]  tbl_rdata1
);

  localparam int READ_BEAT = 31;
  localparam int LAST_BEAT = 63;

  // Counts settle this many cycles after an input row's last beat: the slice
  // sends them 1 to 4 cycles after its last flag beat, which leaves the slice
  // 11 cycles after the input beat, and the top registers them once.
  localparam int SETTLE_CYCLES = 17;

  logic read_now;
  logic row_end;

  assign read_now = in_valid && in_beat == 6'(READ_BEAT);
  assign row_end  = in_valid && in_beat == 6'(LAST_BEAT);

  // Initial frame
  logic init_pending;
  logic init_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_pending <= 1'b1;
      init_frame   <= 1'b0;
    end else if (bist_end) begin
      init_pending <= 1'b1;
      init_frame   <= 1'b0;
    end else if (in_sof && bist_busy) begin
      init_frame <= 1'b0;
    end else if (in_sof) begin
      init_pending <= 1'b0;
      init_frame   <= init_pending;
    end
  end

  // Table port
  logic [1:0]  port_men;
  logic [1:0]  port_wen;
  logic [1:0]  port_ren;
  logic [7:0]  port_addr [2];
  logic [63:0] port_din [2];
  logic [63:0] port_bm [2];

  // Row whose thresholds were sent last
  logic [9:0]  read_row;
  logic        read_table;
  logic        read_writable;
  logic        read_initial;
  logic        read_discarded;
  logic [31:0] read_thr;
  logic [3:1]  read_stage;

  // Row whose flags and counts are in flight
  logic [9:0]  flag_row;
  logic        flag_writable;
  logic        flag_initial;
  logic        flag_discarded;
  logic [31:0] flag_thr;
  logic [12:0] flag_upper;
  logic [11:0] flag_lower;
  logic        flag_lower_enable;
  logic [7:0]  flag_step;

  logic        use_table;

  assign use_table = in_row_known && !init_pending && !init_frame && !bist_busy;

  // Read for the row entering
  logic [63:0] table_word;
  logic [31:0] table_thr;

  assign table_word = read_row[9] ? tbl_rdata1 : tbl_rdata0;
  assign table_thr  = read_row[0] ? table_word[63:32] : table_word[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= '0;
      thr_data   <= '0;
      thr_valid  <= 1'b0;
    end else begin
      read_stage <= {read_stage[2:1], read_now};
      thr_valid  <= read_stage[3];
      if (read_stage[3]) begin
        thr_data <= read_table ? table_thr : read_thr;
      end
    end
  end

  // Count capture
  logic [39:0] count_hold [4];
  logic [3:0]  count_seen;
  logic [4:0]  settle;
  logic        sum_now;
  logic        update_now;
  logic [11:0] row_count [4];
  logic        complete;

  assign sum_now = settle == 5'd1;

  for (genvar slice = 0; slice < 4; slice++) begin : g_count
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count_hold[slice] <= '0;
      end else if (cnt_valid[slice]) begin
        count_hold[slice] <= cnt_data[40 * slice +: 40];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_seen <= '0;
    end else if (sum_now) begin
      count_seen <= '0;
    end else begin
      count_seen <= count_seen | cnt_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else if (row_end) begin
      settle <= 5'(SETTLE_CYCLES);
    end else if (settle != 5'd0) begin
      settle <= settle - 5'd1;
    end
  end

  // Sum of the four slices
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_now <= 1'b0;
      complete   <= 1'b0;
      for (int orientation = 0; orientation < 4; orientation++) begin
        row_count[orientation] <= '0;
      end
    end else begin
      update_now <= sum_now;
      if (sum_now) begin
        complete <= &count_seen;
        for (int orientation = 0; orientation < 4; orientation++) begin
          row_count[orientation] <= 12'(count_hold[0][10 * orientation +: 10])
                                  + 12'(count_hold[1][10 * orientation +: 10])
                                  + 12'(count_hold[2][10 * orientation +: 10])
                                  + 12'(count_hold[3][10 * orientation +: 10]);
        end
      end
    end
  end

  // Update rule
  logic [31:0] updated_thr;

  always_comb begin
    for (int orientation = 0; orientation < 4; orientation++) begin
      logic [7:0] current;
      logic [8:0] raised;
      current = flag_thr[8 * orientation +: 8];
      raised  = {1'b0, current} + {1'b0, flag_step};
      if ({1'b0, row_count[orientation]} > flag_upper) begin
        updated_thr[8 * orientation +: 8] = raised[8] ? 8'hFF : raised[7:0];
      end else if (flag_lower_enable && row_count[orientation] < flag_lower) begin
        updated_thr[8 * orientation +: 8] = current > flag_step ? current - flag_step : 8'd1;
      end else begin
        updated_thr[8 * orientation +: 8] = current;
      end
    end
  end

  // Frozen rows
  // A row is written only from the third complete set of counts in a row,
  // because the slices send their first two flag rows after a power-up as
  // zeros, and a row whose counts are missing was cut by a clamp.
  logic [1:0] streak;
  logic       write_row;

  assign write_row = flag_writable && !bist_busy
                  && (flag_initial || (!flag_discarded && complete && streak == 2'd2));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      streak <= '0;
    end else if (!slices_on) begin
      streak <= '0;
    end else if (update_now) begin
      if (!complete) begin
        streak <= '0;
      end else if (streak != 2'd2) begin
        streak <= streak + 2'd1;
      end
    end
  end

  // Port requests
  // Each table SRAM has a request bank of its own, placed at its pins at one end of
  // the west column, so that only the row's thresholds and address run between them.
  logic [31:0] write_thr;

  assign write_thr = flag_initial ? flag_thr : updated_thr;

  for (genvar bank = 0; bank < 2; bank++) begin : g_port
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        port_men[bank]  <= 1'b0;
        port_wen[bank]  <= 1'b0;
        port_ren[bank]  <= 1'b0;
        port_addr[bank] <= '0;
        port_din[bank]  <= '0;
        port_bm[bank]   <= '0;
      end else if (update_now) begin
        port_men[bank]  <= write_row && flag_row[9] == 1'(bank);
        port_wen[bank]  <= 1'b1;
        port_ren[bank]  <= 1'b0;
        port_addr[bank] <= flag_row[8:1];
        port_din[bank]  <= {write_thr, write_thr};
        port_bm[bank]   <= flag_row[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
      end else if (read_now) begin
        port_men[bank]  <= use_table && in_row[9] == 1'(bank);
        port_wen[bank]  <= 1'b0;
        port_ren[bank]  <= 1'b1;
        port_addr[bank] <= in_row[8:1];
      end else begin
        port_men[bank]  <= 1'b0;
        port_wen[bank]  <= 1'b0;
        port_ren[bank]  <= 1'b0;
      end
    end
  end

  // Row contexts
  // The next row's context moves in after the update, which always comes
  // before that row's flags start and before the following read.
  logic freeze_all;

  assign freeze_all = bist_busy || bist_abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_row       <= '0;
      read_table     <= 1'b0;
      read_writable  <= 1'b0;
      read_initial   <= 1'b0;
      read_discarded <= 1'b0;
      read_thr       <= '0;
      flag_row       <= '0;
      flag_writable  <= 1'b0;
      flag_initial   <= 1'b0;
      flag_discarded <= 1'b0;
      flag_thr       <= '0;
      flag_upper        <= '0;
      flag_lower        <= '0;
      flag_lower_enable <= 1'b0;
      flag_step         <= '0;
    end else begin
      if (read_now) begin
        read_row       <= in_row;
        read_table     <= use_table;
        read_writable  <= in_row_known && !init_pending && !freeze_all;
        read_initial   <= init_frame;
        read_discarded <= discard_row;
        read_thr       <= thr_init;
      end else begin
        if (read_stage[3]) begin
          read_thr <= read_table ? table_thr : read_thr;
        end
        if (freeze_all) begin
          read_writable <= 1'b0;
        end
        if (discard_row) begin
          read_discarded <= 1'b1;
        end
      end

      if (update_now) begin
        flag_row       <= read_row;
        flag_writable  <= read_writable && !freeze_all;
        flag_initial   <= read_initial;
        flag_discarded <= read_discarded || discard_row;
        flag_thr       <= read_thr;
      end else begin
        if (freeze_all) begin
          flag_writable <= 1'b0;
        end
        if (discard_row) begin
          flag_discarded <= 1'b1;
        end
      end

      if (flag_row_start) begin
        flag_upper        <= {1'b0, thr_target} + {1'b0, thr_band};
        flag_lower        <= thr_target - thr_band;
        flag_lower_enable <= thr_band < thr_target;
        flag_step         <= thr_step;
      end
    end
  end

  // Table SRAMs
  mfe_sram_256x64 u_table0 (
    .clk      (clk),
    .rst_n    (rst_n),
    .men      (port_men[0]),
    .wen      (port_wen[0]),
    .ren      (port_ren[0]),
    .addr     (port_addr[0]),
    .din      (port_din[0]),
    .bm       (port_bm[0]),
    .rdata    (tbl_rdata0),
    .bist_en  (tbl_bist_en),
    .bist_men (tbl_bist_men),
    .bist_wen (tbl_bist_wen),
    .bist_ren (tbl_bist_ren),
    .bist_addr(tbl_bist_addr),
    .bist_din (tbl_bist_din),
    .bist_bm  ({64{1'b1}})
  );

  mfe_sram_256x64 u_table1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .men      (port_men[1]),
    .wen      (port_wen[1]),
    .ren      (port_ren[1]),
    .addr     (port_addr[1]),
    .din      (port_din[1]),
    .bm       (port_bm[1]),
    .rdata    (tbl_rdata1),
    .bist_en  (tbl_bist_en),
    .bist_men (tbl_bist_men),
    .bist_wen (tbl_bist_wen),
    .bist_ren (tbl_bist_ren),
    .bist_addr(tbl_bist_addr),
    .bist_din (tbl_bist_din),
    .bist_bm  ({64{1'b1}})
  );

endmodule
