// East collector for flags, vectors and replies

module mfe_collector (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] flg_data,
  input  logic [3:0]   flg_valid,
  input  logic [3:0]   flg_sol,
  output logic [127:0] flag_data,
  output logic         flag_valid,
  output logic         flag_sof,
  output logic         flag_sol,

  input  logic         in_sof,
  input  logic         in_sol,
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

  localparam int FIFO_DEPTH  = 48;
  localparam int FIFO_GROUPS = 6;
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

  // Frame start of the flag stream
  // Flag row 0 is the row computed while the input row after the one with
  // pix_sof enters. The collector marks it from the input stream, because a
  // slice released after that pix_sof never sampled it. Both flops change
  // only at an input row start, so they hold over the flag row's first beat,
  // eleven cycles later.
  logic row_sof;
  logic flag_frame_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_sof          <= 1'b0;
      flag_frame_start <= 1'b0;
    end else if (in_sol) begin
      row_sof          <= in_sof;
      flag_frame_start <= row_sof;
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
      flag_sof   <= flag_enable && (&flg_sol) && flag_frame_start;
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

  // Shift code counts
  // The length decision reads only the total and the moving count of the
  // nine-bin histogram, and these two are counted directly. A window has at
  // most 32,768 vectors, so neither count wraps.
  logic vector_counted;
  logic vector_moving;

  assign vector_counted = vector_valid && vec_expect;
  assign vector_moving  = vector_counted && vector_word[9:6] != 4'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_total  <= '0;
      hist_moving <= '0;
    end else if (hist_clear) begin
      hist_total  <= '0;
      hist_moving <= '0;
    end else begin
      if (vector_counted) begin
        hist_total <= hist_total + 16'd1;
      end
      if (vector_moving) begin
        hist_moving <= hist_moving + 16'd1;
      end
    end
  end

  // Vector and marker FIFO
  // A word is stored one cycle after the room check, so the check counts
  // reserved words and the read side counts stored ones. Reserved words are
  // released only as they enter the output stage, so the words in the read
  // pipeline count toward the 48.
  // A stored word keeps a vector's 25 bits, or a marker's fields in bits
  // 19:0 (aborted, first, log2 N and dropped) with bit 25 set.
  logic [25:0] fifo_mem [FIFO_DEPTH];
  logic [5:0]  fifo_write_ptr;
  logic [5:0]  fifo_read_ptr;
  logic [5:0]  fifo_reserved;
  logic [5:0]  fifo_reserved_next;
  logic        fifo_room_vector;
  logic        fifo_room_mark;
  logic [5:0]  fifo_stored;
  logic        fifo_push;
  logic        fifo_pop;
  logic [25:0] fifo_word;
  logic        store_valid;
  logic [5:0]  store_ptr;
  logic [25:0] store_word;

  logic        mark_pending;
  logic [19:0] mark_fields;
  logic        mark_write;
  logic        vector_write;
  logic        vector_drop;
  logic [15:0] window_dropped;

  // A vector needs two free words so that a marker always finds one; a
  // marker that still finds none waits here and holds back later vectors.
  // Both room checks are registered, from the count that the cycle leaves.
  assign mark_write   = mark_pending && fifo_room_mark;
  assign vector_write = vector_counted && !mark_pending && fifo_room_vector;
  assign vector_drop  = vector_counted && !vector_write;
  assign fifo_push    = mark_write || vector_write;
  assign fifo_word    = mark_write ? {1'b1, 5'd0, mark_fields} : {1'b0, vector_word};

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

  // Storage words
  // The storage words have no reset, because a word is read only after it
  // is written. This keeps the reset net off their 1,248 flops.
  always_ff @(posedge clk) begin
    if (store_valid) begin
      fifo_mem[store_ptr] <= store_word;
    end
  end

  // Read pipeline
  // The 48:1 read is split at a register. Each cycle every group of eight
  // words copies its word at the read index into a lane register, and a word
  // fetched in one cycle moves from its lane into the head pair in the next.
  // A word is fetched only if the pair will have room for it, so the lanes
  // never wait and one word can leave each cycle.
  logic [25:0]            lane_word [FIFO_GROUPS];
  logic [FIFO_GROUPS-1:0] lane_select;
  logic                   lane_valid;
  logic [25:0]            lane_chosen;
  logic                   fetch;
  logic                   head_advance;
  logic [25:0]            head_word;
  logic                   head_valid;
  logic [25:0]            spare_word;
  logic                   spare_valid;
  logic [31:0]            head_expanded;

  assign fetch        = fifo_stored != 6'd0 && (!(head_valid && (spare_valid || lane_valid)) || fifo_pop);
  assign head_advance = fifo_pop || !head_valid;

  // Copy every group's word
  // Lane registers copy storage words without reset, and lane_valid marks
  // the one that was fetched.
  for (genvar group = 0; group < FIFO_GROUPS; group++) begin : g_lane
    always_ff @(posedge clk) begin
      lane_word[group] <= fifo_mem[{3'(group), fifo_read_ptr[2:0]}];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid  <= 1'b0;
      lane_select <= '0;
    end else begin
      lane_valid  <= fetch;
      lane_select <= FIFO_GROUPS'(1) << fifo_read_ptr[5:3];
    end
  end

  // Select the fetched lane
  always_comb begin
    lane_chosen = '0;
    for (int group = 0; group < FIFO_GROUPS; group++) begin
      lane_chosen = lane_chosen | (lane_word[group] & {26{lane_select[group]}});
    end
  end

  // Head pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      head_word   <= '0;
      spare_valid <= 1'b0;
      spare_word  <= '0;
    end else begin
      if (head_advance) begin
        head_valid  <= spare_valid || lane_valid;
        head_word   <= spare_valid ? spare_word : lane_chosen;
        spare_valid <= 1'b0;
      end else if (lane_valid) begin
        spare_valid <= 1'b1;
      end
      if (lane_valid) begin
        spare_word <= lane_chosen;
      end
    end
  end

  // Restore the stream format
  assign head_expanded = head_word[25] ? {2'b01, head_word[19:18], 4'(1 << head_word[17:16]), 8'd0, head_word[15:0]}
                                       : {7'd0, head_word[24:0]};

  // Pointers and counts
  assign fifo_reserved_next = fifo_reserved + 6'(fifo_push) - 6'(fifo_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_ptr   <= '0;
      fifo_read_ptr    <= '0;
      fifo_reserved    <= '0;
      fifo_room_vector <= 1'b1;
      fifo_room_mark   <= 1'b1;
      fifo_stored      <= '0;
    end else begin
      if (fifo_push) begin
        fifo_write_ptr <= fifo_write_ptr == 6'(FIFO_DEPTH - 1) ? 6'd0 : fifo_write_ptr + 6'd1;
      end
      if (fetch) begin
        fifo_read_ptr <= fifo_read_ptr == 6'(FIFO_DEPTH - 1) ? 6'd0 : fifo_read_ptr + 6'd1;
      end
      fifo_reserved    <= fifo_reserved_next;
      fifo_room_vector <= fifo_reserved_next <= 6'(FIFO_DEPTH - 2);
      fifo_room_mark   <= fifo_reserved_next != 6'(FIFO_DEPTH);
      fifo_stored      <= fifo_stored + 6'(store_valid) - 6'(fetch);
    end
  end

  // Markers and drop counts
  // A vector dropped in the marker's own cycle still belongs to the window that ends.
  // A window that ends while a marker waits in the holding register joins that
  // marker, which then ends both windows: it keeps its first bit and length, is
  // flagged aborted if either window was, and adds the new window's drops to its
  // count, saturating. So however long vec_ready stays low, every window's end
  // leaves before any vector of a later window, in one marker or another.
  logic [15:0] window_dropped_now;
  logic [16:0] joined_dropped;
  logic        mark_join;
  assign window_dropped_now = (vector_drop && window_dropped != 16'hFFFF) ? window_dropped + 16'd1 : window_dropped;
  assign joined_dropped     = {1'b0, mark_fields[15:0]} + {1'b0, window_dropped} + 17'(vector_drop);
  assign mark_join          = mark_pending && !mark_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_pending   <= 1'b0;
      mark_fields    <= '0;
      window_dropped <= '0;
      vec_dropped    <= '0;
    end else begin
      if (mark && mark_join) begin
        mark_fields    <= {mark_fields[19] | mark_aborted, mark_fields[18:16],
                           joined_dropped[16] ? 16'hFFFF : joined_dropped[15:0]};
        window_dropped <= '0;
      end else if (mark) begin
        mark_pending   <= 1'b1;
        mark_fields    <= {mark_aborted, mark_first, mark_len, window_dropped_now};
        window_dropped <= '0;
      end else begin
        if (mark_write) begin
          mark_pending <= 1'b0;
        end
        window_dropped <= window_dropped_now;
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

  assign source_valid = reply_ready || head_valid;
  assign source_word  = reply_ready ? reply_word : head_expanded;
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
