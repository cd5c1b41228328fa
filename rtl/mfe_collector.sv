// East collector for flags, vectors and replies

module mfe_collector (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] flg_data,
  input  logic [3:0]   flg_valid,
  input  logic [3:0]   flg_sof,
  input  logic [3:0]   flg_sol,
  output logic [127:0] flag_data,
  output logic         flag_valid,
  output logic         flag_sof,
  output logic         flag_sol,

  input  logic         in_sof,
  input  logic [9:0]   in_row,
  input  logic         flag_row_start,
  input  logic         bist_busy,
  input  logic         bist_abort,
  input  logic         bist_end,

  input  logic [99:0]  mv_data,
  input  logic [3:0]   mv_valid,
  input  logic         vec_expect,
  input  logic         hist_clear,
  input  logic         mark,
  input  logic         mark_aborted,
  input  logic         mark_first,
  input  logic [1:0]   mark_len,
  output logic [15:0]  hist_total,
  output logic [15:0]  hist_moving,
  output logic [15:0]  vec_dropped,

  input  logic         reply_push,
  input  logic [7:0]   reply_tag,
  input  logic [7:0]   reply_address,
  input  logic [31:0]  reply_value,
  output logic         reply_room,

  output logic [31:0]  vec_data,
  output logic         vec_valid,
  input  logic         vec_ready
);

  localparam int FIFO_DEPTH  = 64;
  localparam int REPLY_DEPTH = 4;

  // Flag stop around a BIST run
  // Flags stop when a run is accepted and resume with flag row 0 of the
  // first frame that starts after the run, which leaves with input row 1.
  logic flag_mask;
  logic resume_armed;
  logic resume_frame;
  logic resume_now;
  logic flag_enable;

  assign resume_now  = resume_frame && flag_row_start && in_row == 10'd1;
  assign flag_enable = (&flg_valid) && !bist_busy && !(flag_mask && !resume_now);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_mask    <= 1'b0;
      resume_armed <= 1'b0;
      resume_frame <= 1'b0;
    end else if (bist_abort || bist_busy) begin
      flag_mask    <= 1'b1;
      resume_armed <= (resume_armed && !bist_abort) || bist_end;
      resume_frame <= 1'b0;
    end else begin
      if (bist_end) begin
        resume_armed <= 1'b1;
      end else if (resume_armed && in_sof) begin
        resume_armed <= 1'b0;
        resume_frame <= 1'b1;
      end
      if (resume_now) begin
        resume_frame <= 1'b0;
        flag_mask    <= 1'b0;
      end
    end
  end

  // East flag registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_data  <= '0;
      flag_valid <= 1'b0;
      flag_sof   <= 1'b0;
      flag_sol   <= 1'b0;
    end else begin
      flag_data  <= flg_data & {128{flag_enable}};
      flag_valid <= flag_enable;
      flag_sof   <= flag_enable && (&flg_sof);
      flag_sol   <= flag_enable && (&flg_sol);
    end
  end

  // Vector merge
  // Each slice drives its vectors on its own phase and zeros otherwise, so
  // the four streams combine without arbitration.
  logic        vector_valid;
  logic [24:0] vector_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_valid <= 1'b0;
      vector_word  <= '0;
    end else begin
      vector_valid <= |mv_valid;
      vector_word  <= mv_data[24:0] | mv_data[49:25] | mv_data[74:50] | mv_data[99:75];
    end
  end

  // Histogram of shift codes
  logic        vector_counted;
  logic [3:0]  shift_code;
  logic [15:0] code_count [9];

  assign vector_counted = vector_valid && vec_expect;
  assign shift_code     = vector_word[9:6];

  for (genvar code = 0; code < 9; code++) begin : g_bin
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        code_count[code] <= '0;
      end else if (hist_clear) begin
        code_count[code] <= '0;
      end else if (vector_counted && shift_code == 4'(code)) begin
        code_count[code] <= code_count[code] + 16'd1;
      end
    end
  end

  // Histogram sums
  logic [15:0] pair_sum [4];
  logic [15:0] still_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_sum[0] <= '0;
      pair_sum[1] <= '0;
      pair_sum[2] <= '0;
      pair_sum[3] <= '0;
      still_count <= '0;
      hist_moving <= '0;
      hist_total  <= '0;
    end else begin
      pair_sum[0] <= code_count[0] + code_count[1];
      pair_sum[1] <= code_count[2] + code_count[3];
      pair_sum[2] <= code_count[5] + code_count[6];
      pair_sum[3] <= code_count[7] + code_count[8];
      still_count <= code_count[4];
      hist_moving <= pair_sum[0] + pair_sum[1] + pair_sum[2] + pair_sum[3];
      hist_total  <= hist_moving + still_count;
    end
  end

  // Vector and marker FIFO
  // Words are stored one cycle after the room check, so the check counts
  // reserved words and the output side counts stored ones.
  logic [31:0] fifo_mem [FIFO_DEPTH];
  logic [5:0]  fifo_write_ptr;
  logic [5:0]  fifo_read_ptr;
  logic [6:0]  fifo_reserved;
  logic [6:0]  fifo_stored;
  logic        fifo_push;
  logic        fifo_pop;
  logic [31:0] fifo_word;
  logic        store_valid;
  logic [5:0]  store_ptr;
  logic [31:0] store_word;

  logic        mark_pending;
  logic [31:0] mark_word;
  logic        mark_write;
  logic        vector_write;
  logic        vector_drop;
  logic [15:0] window_dropped;

  // A vector needs two free words so that a marker always finds one; a
  // marker that still finds none waits here and holds back later vectors.
  assign mark_write   = mark_pending && fifo_reserved != 7'(FIFO_DEPTH);
  assign vector_write = vector_counted && !mark_pending && fifo_reserved <= 7'(FIFO_DEPTH - 2);
  assign vector_drop  = vector_counted && !vector_write;
  assign fifo_push    = mark_write || vector_write;
  assign fifo_word    = mark_write ? mark_word : {7'd0, vector_word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
      store_ptr   <= '0;
      store_word  <= '0;
    end else begin
      store_valid <= fifo_push;
      if (fifo_push) begin
        store_ptr  <= fifo_write_ptr;
        store_word <= fifo_word;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < FIFO_DEPTH; index++) begin
        fifo_mem[index] <= '0;
      end
    end else if (store_valid) begin
      fifo_mem[store_ptr] <= store_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_ptr <= '0;
      fifo_read_ptr  <= '0;
      fifo_reserved  <= '0;
      fifo_stored    <= '0;
    end else begin
      if (fifo_push) begin
        fifo_write_ptr <= fifo_write_ptr + 6'd1;
      end
      if (fifo_pop) begin
        fifo_read_ptr <= fifo_read_ptr + 6'd1;
      end
      fifo_reserved <= fifo_reserved + 7'(fifo_push) - 7'(fifo_pop);
      fifo_stored   <= fifo_stored + 7'(store_valid) - 7'(fifo_pop);
    end
  end

  // Markers and drop counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_pending   <= 1'b0;
      mark_word      <= '0;
      window_dropped <= '0;
      vec_dropped    <= '0;
    end else begin
      if (mark) begin
        mark_pending   <= 1'b1;
        mark_word      <= {2'b01, mark_aborted, mark_first, 4'(1 << mark_len), 8'd0, window_dropped};
        window_dropped <= '0;
      end else begin
        if (mark_write) begin
          mark_pending <= 1'b0;
        end
        if (vector_drop && window_dropped != 16'hFFFF) begin
          window_dropped <= window_dropped + 16'd1;
        end
      end
      if (vector_drop && vec_dropped != 16'hFFFF) begin
        vec_dropped <= vec_dropped + 16'd1;
      end
    end
  end

  // Reply queue
  logic [47:0] reply_mem [REPLY_DEPTH];
  logic [1:0]  reply_write_ptr;
  logic [1:0]  reply_read_ptr;
  logic [2:0]  reply_count;
  logic        reply_data_next;
  logic        reply_ready;
  logic        reply_take;
  logic        reply_done;
  logic [47:0] reply_head;
  logic [31:0] reply_word;

  assign reply_room  = reply_count != 3'(REPLY_DEPTH);
  assign reply_ready = reply_count != 3'd0;
  assign reply_head  = reply_mem[reply_read_ptr];
  assign reply_word  = reply_data_next ? {2'b11, reply_head[29:0]}
                                       : {2'b10, reply_head[47:40], reply_head[39:32], 12'd0, reply_head[31:30]};
  assign reply_done  = reply_take && reply_data_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < REPLY_DEPTH; index++) begin
        reply_mem[index] <= '0;
      end
    end else if (reply_push) begin
      reply_mem[reply_write_ptr] <= {reply_tag, reply_address, reply_value};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_write_ptr <= '0;
      reply_read_ptr  <= '0;
      reply_count     <= '0;
      reply_data_next <= 1'b0;
    end else begin
      if (reply_push) begin
        reply_write_ptr <= reply_write_ptr + 2'd1;
      end
      if (reply_take) begin
        reply_data_next <= !reply_data_next;
      end
      if (reply_done) begin
        reply_read_ptr <= reply_read_ptr + 2'd1;
      end
      reply_count <= reply_count + 3'(reply_push) - 3'(reply_done);
    end
  end

  // Output selection
  // Replies win over the FIFO; a header is followed by its data word because
  // the reply stays at the head until that word is taken.
  logic        source_valid;
  logic [31:0] source_word;
  logic        source_take;
  logic        skid_valid;
  logic [31:0] skid_word;

  assign source_valid = reply_ready || fifo_stored != 7'd0;
  assign source_word  = reply_ready ? reply_word : fifo_mem[fifo_read_ptr];
  assign source_take  = source_valid && !skid_valid;
  assign reply_take   = source_take && reply_ready;
  assign fifo_pop     = source_take && !reply_ready;

  // Output register and skid buffer
  // vec_ready only steers these registers, to keep its path from the pin
  // short; the sources see the registered skid state instead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vec_valid  <= 1'b0;
      vec_data   <= '0;
      skid_valid <= 1'b0;
      skid_word  <= '0;
    end else if (!vec_valid || vec_ready) begin
      if (skid_valid) begin
        vec_valid  <= 1'b1;
        vec_data   <= skid_word;
        skid_valid <= 1'b0;
      end else begin
        vec_valid <= source_take;
        if (source_take) begin
          vec_data <= source_word;
        end
      end
    end else if (source_take) begin
      skid_valid <= 1'b1;
      skid_word  <= source_word;
    end
  end

endmodule
