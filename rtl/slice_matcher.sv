// Block matcher

module slice_matcher (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  slice_id,
  input  logic        win_valid,
  input  logic        win_last,
  input  logic        win_map,
  input  logic        bist_start,
  input  logic        acc_row_done,
  input  logic [6:0]  acc_row,
  output logic        rd_valid,
  output logic        rd_map,
  output logic [6:0]  rd_row,
  output logic [1:0]  rd_word,
  input  logic        rd_ready,
  input  logic [63:0] rd_data,
  output logic [16:0] nb_n_out,
  output logic [16:0] nb_s_out,
  // Packets arrive at a fixed time, so the first-beat markers are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0] nb_n_in,
  input  logic [16:0] nb_s_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        emit_slot,
  output logic        mv_valid,
  output logic [24:0] mv_data
);

  // Buffers 0 to 2 hold current map rows Y-1 to Y+1 and buffers 3 to 7
  // reference map rows Y-2 to Y+2. A column vector packs them in this order,
  // four bits a buffer, which is also the layout of a border packet's first
  // 32 bits.
  localparam int BUFFERS = 8;

  typedef enum logic [1:0] {
    EDGE_IDLE,
    EDGE_READ,
    EDGE_WAIT,
    EDGE_SEND
  } edge_state_t;

  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_FILL,
    SLOT_DRAIN,
    SLOT_READY
  } slot_state_t;

  logic reverse;

  assign reverse = slice_id[0];

  // Run control

  logic       armed;
  logic       armed_map;
  logic       running;
  logic       current_map;
  logic [7:0] released;
  logic       start_request;
  logic       start;
  logic       stop;
  logic       clear;
  logic       stream_finish;

  // Start and stop are registered once because they clear most of the block
  assign start_request = armed && acc_row_done && acc_row == 7'd1 && !bist_start;
  assign clear         = start || stop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed       <= 1'b0;
      armed_map   <= 1'b0;
      start       <= 1'b0;
      stop        <= 1'b0;
      running     <= 1'b0;
      current_map <= 1'b0;
      released    <= 8'd0;
    end else begin
      start <= start_request;
      stop  <= bist_start;

      if (start_request) begin
        current_map <= armed_map;
      end

      if (bist_start) begin
        armed <= 1'b0;
      end else if (win_valid && win_last) begin
        armed     <= 1'b1;
        armed_map <= win_map;
      end else if (start_request) begin
        armed <= 1'b0;
      end

      if (stop) begin
        running <= 1'b0;
      end else if (start) begin
        running <= 1'b1;
      end else if (stream_finish) begin
        running <= 1'b0;
      end

      // Release row Y when row Y+1 is written, and rows 126 and 127 together
      if (clear) begin
        released <= {7'd0, start};
      end else if (running && acc_row_done && acc_row >= 7'd2) begin
        released <= {1'b0, acc_row} + {7'd0, acc_row == 7'd127};
      end
    end
  end

  // Read request and return tags

  logic       request_valid;
  logic       request_map;
  logic [6:0] request_row;
  logic [1:0] request_word;
  logic       request_edge;
  logic [2:0] request_target;
  logic [1:0] tag_valid;
  logic [1:0] tag_edge;
  logic [2:0] tag_target [2];
  logic       request_free;
  logic       edge_offer;
  logic       fetch_offer;
  logic       edge_taken;
  logic       fetch_taken;
  logic       edge_map;
  logic [6:0] edge_row_read;
  logic [1:0] edge_word;
  logic [1:0] edge_op;
  logic       fetch_map;
  logic [6:0] fetch_row_address;
  logic [1:0] fetch_word;
  logic [2:0] fetch_buffer;
  logic       edge_in_flight;
  logic       fetch_in_flight;
  logic       edge_return;
  logic       fetch_return;

  // Border reads go first so that every slice sends its packet in the same cycle
  assign request_free = !request_valid || rd_ready;
  assign edge_taken   = request_free && edge_offer;
  assign fetch_taken  = request_free && fetch_offer && !edge_offer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid  <= 1'b0;
      request_map    <= 1'b0;
      request_row    <= 7'd0;
      request_word   <= 2'd0;
      request_edge   <= 1'b0;
      request_target <= 3'd0;
    end else if (clear) begin
      request_valid <= 1'b0;
    end else if (request_free) begin
      request_valid <= edge_offer || fetch_offer;
      if (edge_offer) begin
        request_map    <= edge_map;
        request_row    <= edge_row_read;
        request_word   <= edge_word;
        request_edge   <= 1'b1;
        request_target <= {1'b0, edge_op};
      end else if (fetch_offer) begin
        request_map    <= fetch_map;
        request_row    <= fetch_row_address;
        request_word   <= fetch_word;
        request_edge   <= 1'b0;
        request_target <= fetch_buffer;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid     <= 2'd0;
      tag_edge      <= 2'd0;
      tag_target[0] <= 3'd0;
      tag_target[1] <= 3'd0;
    end else if (clear) begin
      tag_valid <= 2'd0;
    end else begin
      tag_valid     <= {tag_valid[0], request_valid && rd_ready};
      tag_edge      <= {tag_edge[0], request_edge};
      tag_target[0] <= request_target;
      tag_target[1] <= tag_target[0];
    end
  end

  assign rd_valid = request_valid;
  assign rd_map   = request_map;
  assign rd_row   = request_row;
  assign rd_word  = request_word;

  assign edge_return  = tag_valid[1] && tag_edge[1];
  assign fetch_return = tag_valid[1] && !tag_edge[1];

  assign edge_in_flight  = (request_valid && request_edge) || (tag_valid[0] && tag_edge[0]) || edge_return;
  assign fetch_in_flight = (request_valid && !request_edge) || (tag_valid[0] && !tag_edge[0]) || fetch_return;

  // Border engine

  edge_state_t edge_state;
  logic [7:0]  edge_row;
  logic [7:0]  edge_current;
  logic [7:0]  edge_reference;
  logic        edge_fill;
  logic [2:0]  edge_beat;
  logic        edge_ready;
  logic        edge_start;
  logic        edge_op_valid;
  logic [51:0] store_low;
  logic [51:0] store_high;
  logic [51:0] neighbour_low;
  logic [51:0] neighbour_high;
  logic [63:0] packet_north;
  logic [63:0] packet_south;
  logic [15:0] link_low_in;
  logic [15:0] link_high_in;
  logic        row_start;

  // For packet row Y the engine reads words 0 and 3 of current row Y+1 and
  // reference row Y+2. Before row 0 it fills the store with rows Y = -2 and
  // -1, which send no packet. Row -1 is held as 255.
  assign edge_fill     = edge_reference[7:1] == 7'd0;
  assign edge_op_valid = edge_op[1] ? !edge_reference[7] : !edge_current[7];
  assign edge_map      = edge_op[1] ? !current_map : current_map;
  assign edge_row_read = edge_op[1] ? edge_reference[6:0] : edge_current[6:0];
  assign edge_word     = edge_op[0] ? 2'd3 : 2'd0;
  assign edge_offer    = edge_state == EDGE_READ && edge_op_valid;

  // A packet is sent only after the stream has taken the previous one. Row
  // 127 has no reads, so its packet follows the start of row 126 at once,
  // which is the same cycle in every slice.
  assign edge_start = edge_state == EDGE_IDLE && running && !edge_ready && !edge_row[7] && released > edge_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_state     <= EDGE_IDLE;
      edge_row       <= 8'd0;
      edge_current   <= 8'd255;
      edge_reference <= 8'd0;
      edge_op        <= 2'd0;
      edge_beat      <= 3'd0;
      edge_ready     <= 1'b0;
    end else if (clear) begin
      edge_state     <= EDGE_IDLE;
      edge_row       <= 8'd0;
      edge_current   <= 8'd255;
      edge_reference <= 8'd0;
      edge_op        <= 2'd0;
      edge_beat      <= 3'd0;
      edge_ready     <= 1'b0;
    end else begin
      if (row_start) begin
        edge_ready <= 1'b0;
      end

      case (edge_state)
        EDGE_IDLE: begin
          if (edge_start) begin
            edge_state <= EDGE_READ;
            edge_op    <= 2'd0;
          end
        end
        EDGE_READ: begin
          if (!edge_op_valid || edge_taken) begin
            edge_op <= edge_op + 2'd1;
            if (edge_op == 2'd3) begin
              edge_state <= EDGE_WAIT;
            end
          end
        end
        EDGE_WAIT: begin
          if (!edge_in_flight) begin
            if (edge_fill) begin
              edge_current   <= edge_current + 8'd1;
              edge_reference <= edge_reference + 8'd1;
              edge_state     <= EDGE_IDLE;
            end else begin
              edge_beat  <= 3'd0;
              edge_state <= EDGE_SEND;
            end
          end
        end
        EDGE_SEND: begin
          edge_beat <= edge_beat + 3'd1;
          if (edge_beat == 3'd6) begin
            edge_ready     <= 1'b1;
            edge_row       <= edge_row + 8'd1;
            edge_current   <= edge_current + 8'd1;
            edge_reference <= edge_reference + 8'd1;
            edge_state     <= EDGE_IDLE;
          end
        end
      endcase
    end
  end

  // Roll the edge columns and insert the new rows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_low  <= 52'd0;
      store_high <= 52'd0;
    end else if (clear) begin
      store_low  <= 52'd0;
      store_high <= 52'd0;
    end else begin
      if (edge_start) begin
        store_low  <= {4'd0, store_low[51:36], 4'd0, store_low[31:16], 4'd0, store_low[11:4]};
        store_high <= {4'd0, store_high[51:36], 4'd0, store_high[31:16], 4'd0, store_high[11:4]};
      end
      if (edge_return) begin
        case (tag_target[1][1:0])
          2'd0: begin
            store_low[11:8] <= rd_data[3:0];
          end
          2'd1: begin
            store_high[11:8] <= rd_data[63:60];
          end
          2'd2: begin
            store_low[31:28] <= rd_data[3:0];
            store_low[51:48] <= rd_data[7:4];
          end
          default: begin
            store_high[31:28] <= rd_data[63:60];
            store_high[51:48] <= rd_data[59:56];
          end
        endcase
      end
    end
  end

  // Send both packets and take the neighbours' two cycles later
  assign packet_north = {12'd0, reverse ? store_high : store_low};
  assign packet_south = {12'd0, reverse ? store_low : store_high};
  assign link_low_in  = reverse ? nb_s_in[15:0] : nb_n_in[15:0];
  assign link_high_in = reverse ? nb_n_in[15:0] : nb_s_in[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nb_n_out <= 17'd0;
      nb_s_out <= 17'd0;
    end else if (edge_state == EDGE_SEND && edge_beat <= 3'd3) begin
      nb_n_out <= {edge_beat == 3'd0, packet_north[{edge_beat[1:0], 4'd0} +: 16]};
      nb_s_out <= {edge_beat == 3'd0, packet_south[{edge_beat[1:0], 4'd0} +: 16]};
    end else begin
      nb_n_out <= 17'd0;
      nb_s_out <= 17'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      neighbour_low  <= 52'd0;
      neighbour_high <= 52'd0;
    end else if (edge_state == EDGE_SEND) begin
      case (edge_beat)
        3'd3: begin
          neighbour_low[15:0]  <= link_low_in[15:0];
          neighbour_high[15:0] <= link_high_in[15:0];
        end
        3'd4: begin
          neighbour_low[31:16]  <= link_low_in[15:0];
          neighbour_high[31:16] <= link_high_in[15:0];
        end
        3'd5: begin
          neighbour_low[47:32]  <= link_low_in[15:0];
          neighbour_high[47:32] <= link_high_in[15:0];
        end
        3'd6: begin
          neighbour_low[51:48]  <= link_low_in[3:0];
          neighbour_high[51:48] <= link_high_in[3:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Word fetch

  slot_state_t slot_state;
  logic [7:0]  fetch_row;
  logic [8:0]  fetch_row_biased;
  logic [7:0]  fetch_in_frame;
  logic        fetch_start;
  logic        fetch_op_valid;
  logic        tail_copy;
  logic [63:0] slot [BUFFERS];
  logic [15:0] tail [BUFFERS];

  // Buffer k reads row Y-1+k (k < 3) or Y-5+k, if it lies in the frame
  assign fetch_in_frame = {fetch_row <= 8'd125, fetch_row <= 8'd126, 1'b1, fetch_row >= 8'd1,
                           fetch_row >= 8'd2, fetch_row <= 8'd126, 1'b1, fetch_row >= 8'd1};
  assign fetch_op_valid    = fetch_in_frame[fetch_buffer];
  assign fetch_row_biased  = {1'b0, fetch_row} + (fetch_buffer < 3'd3 ? {6'd0, fetch_buffer} + 9'd1 : {6'd0, fetch_buffer} - 9'd3);
  assign fetch_row_address = 7'(fetch_row_biased - 9'd2);
  assign fetch_map         = fetch_buffer < 3'd3 ? current_map : !current_map;
  assign fetch_offer       = slot_state == SLOT_FILL && fetch_op_valid;
  assign fetch_start       = slot_state == SLOT_FREE && running && fetch_row <= 8'd127 && released > fetch_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_state   <= SLOT_FREE;
      fetch_row    <= 8'd0;
      fetch_word   <= 2'd0;
      fetch_buffer <= 3'd0;
    end else if (clear) begin
      slot_state   <= SLOT_FREE;
      fetch_row    <= 8'd0;
      fetch_word   <= 2'd0;
      fetch_buffer <= 3'd0;
    end else begin
      case (slot_state)
        SLOT_FREE: begin
          if (fetch_start) begin
            fetch_buffer <= 3'd0;
            slot_state   <= SLOT_FILL;
          end
        end
        SLOT_FILL: begin
          if (!fetch_op_valid || fetch_taken) begin
            fetch_buffer <= fetch_buffer + 3'd1;
            if (fetch_buffer == 3'd7) begin
              slot_state <= SLOT_DRAIN;
            end
          end
        end
        SLOT_DRAIN: begin
          if (!fetch_in_flight) begin
            {fetch_row, fetch_word} <= {fetch_row, fetch_word} + 10'd1;
            slot_state              <= SLOT_READY;
          end
        end
        default: begin
          if (tail_copy) begin
            slot_state <= SLOT_FREE;
          end
        end
      endcase
    end
  end

  // Out-of-frame rows are written as zero without a read
  for (genvar buffer = 0; buffer < BUFFERS; buffer++) begin : g_buffer
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot[buffer] <= 64'd0;
        tail[buffer] <= 16'd0;
      end else begin
        if (slot_state == SLOT_FILL && !fetch_op_valid && fetch_buffer == 3'(buffer)) begin
          slot[buffer] <= 64'd0;
        end else if (fetch_return && tag_target[1] == 3'(buffer)) begin
          slot[buffer] <= rd_data;
        end
        if (tail_copy) begin
          tail[buffer] <= slot[buffer][63:48];
        end
      end
    end
  end

  // Column stream

  logic        stream_active;
  logic [6:0]  stream_next;
  logic        stream_dead;
  logic        stream_last;
  logic        stream_word_end;
  logic [6:0]  stream_row;
  logic        slot_ready;
  logic        dead_step;
  logic        cell_step;
  logic        step;
  logic [6:0]  load_column;
  logic [31:0] load_vector;
  logic [31:0] column_head;
  logic [31:0] column_last;
  logic [19:0] column_before;
  logic [51:0] border_end;

  // The head register holds column c, with c-1 and c-2 behind it, and
  // stream_next is c+1. Columns -2, -1, 64 and 65 come from the neighbours. A
  // cell step must fall on an emit slot because its vector leaves exactly four
  // cycles later.
  assign slot_ready  = slot_state == SLOT_READY;
  assign row_start   = running && !stream_active && edge_ready && slot_ready;
  assign dead_step   = stream_active && stream_dead;
  assign cell_step   = stream_active && !stream_dead && emit_slot && (!stream_word_end || slot_ready);
  assign step        = row_start || dead_step || cell_step;
  assign load_column = row_start ? 7'd0 : stream_next;

  // The last four cells of a word move to the tail so that the next word can be fetched
  assign tail_copy     = step && !load_column[6] && load_column[3:0] == 4'd11;
  assign stream_finish = cell_step && stream_last && stream_row == 7'd127;

  always_comb begin
    load_vector = 32'd0;
    if (load_column == 7'd64) begin
      load_vector = border_end[31:0];
    end else if (load_column == 7'd65) begin
      load_vector = {border_end[51:32], 12'd0};
    end else begin
      for (int buffer = 0; buffer < BUFFERS; buffer++) begin
        if (load_column[3:0] >= 4'd12) begin
          load_vector[4*buffer +: 4] = tail[buffer][{load_column[1:0], 2'd0} +: 4];
        end else begin
          load_vector[4*buffer +: 4] = slot[buffer][{load_column[3:0], 2'd0} +: 4];
        end
      end
    end
  end

  // Column flags are kept with the column to shorten the step logic
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_active   <= 1'b0;
      stream_next     <= 7'd1;
      stream_dead     <= 1'b1;
      stream_last     <= 1'b0;
      stream_word_end <= 1'b0;
      stream_row      <= 7'd0;
    end else if (clear) begin
      stream_active   <= 1'b0;
      stream_next     <= 7'd1;
      stream_dead     <= 1'b1;
      stream_last     <= 1'b0;
      stream_word_end <= 1'b0;
      stream_row      <= 7'd0;
    end else if (row_start) begin
      stream_active   <= 1'b1;
      stream_next     <= 7'd1;
      stream_dead     <= 1'b1;
      stream_last     <= 1'b0;
      stream_word_end <= 1'b0;
    end else if (dead_step || cell_step) begin
      if (stream_last) begin
        stream_active <= 1'b0;
        stream_row    <= stream_row + 7'd1;
      end
      stream_next     <= stream_next + 7'd1;
      stream_dead     <= stream_next < 7'd2;
      stream_last     <= stream_next == 7'd65;
      stream_word_end <= stream_next < 7'd63 && stream_next[3:0] == 4'd15;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_head   <= 32'd0;
      column_last   <= 32'd0;
      column_before <= 20'd0;
      border_end    <= 52'd0;
    end else begin
      if (row_start) begin
        column_before <= neighbour_low[51:32];
        column_last   <= neighbour_low[31:0];
        border_end    <= neighbour_high;
      end else if (step) begin
        column_before <= column_last[31:12];
        column_last   <= column_head;
      end
      if (step) begin
        column_head <= load_vector;
      end
    end
  end

  // Column partial sums

  logic [11:0] block_current;
  logic [19:0] reference_column [3];
  logic [3:0]  partial [9];
  logic [3:0]  partial_newest [9];
  logic [3:0]  partial_middle [9];
  logic [3:0]  partial_oldest [9];
  logic        partial_valid;

  function automatic logic [2:0] popcount4(input logic [3:0] bits);
    popcount4 = ({2'd0, bits[0]} + {2'd0, bits[1]}) + ({2'd0, bits[2]} + {2'd0, bits[3]});
  endfunction

  function automatic logic [3:0] popcount12(input logic [11:0] bits);
    popcount12 = {1'b0, popcount4(bits[3:0])} + {1'b0, popcount4(bits[7:4])} + {1'b0, popcount4(bits[11:8])};
  endfunction

  assign block_current       = column_last[11:0];
  assign reference_column[0] = column_before;
  assign reference_column[1] = column_last[31:12];
  assign reference_column[2] = column_head[31:12];

  // Partial of column c-1 for arrival shift dx, dy (index 3(dy+1)+(dx+1))
  always_comb begin
    for (int dy = 0; dy < 3; dy++) begin
      for (int dx = 0; dx < 3; dx++) begin
        partial[3*dy+dx] = popcount12(block_current ^ reference_column[dx][4*dy +: 12]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      for (int code = 0; code < 9; code++) begin
        partial_newest[code] <= 4'd0;
        partial_middle[code] <= 4'd0;
        partial_oldest[code] <= 4'd0;
      end
    end else begin
      partial_valid <= cell_step && !clear;
      if (step) begin
        for (int code = 0; code < 9; code++) begin
          partial_newest[code] <= partial[code];
          partial_middle[code] <= partial_newest[code];
          partial_oldest[code] <= partial_middle[code];
        end
      end
    end
  end

  // Mismatch sums

  logic [5:0] mismatch [9];
  logic       mismatch_valid;

  // A reversed slice sees dx negated, so it files arrival dx under image -dx
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_valid <= 1'b0;
      for (int code = 0; code < 9; code++) begin
        mismatch[code] <= 6'd0;
      end
    end else begin
      mismatch_valid <= partial_valid && !clear;
      if (partial_valid) begin
        for (int dy = 0; dy < 3; dy++) begin
          for (int dx = 0; dx < 3; dx++) begin
            mismatch[3*dy+dx] <= {2'd0, partial_newest[3*dy+(reverse ? 2-dx : dx)]}
                               + {2'd0, partial_middle[3*dy+(reverse ? 2-dx : dx)]}
                               + {2'd0, partial_oldest[3*dy+(reverse ? 2-dx : dx)]};
          end
        end
      end
    end
  end

  // Minimum search

  // Candidates are {mismatch, code}, taken three at a time in priority order
  // (code 4, then 0 to 8). The earlier candidate wins a tie, so the search
  // returns the first minimum in that order.
  function automatic logic [9:0] pick(input logic [9:0] first, input logic [9:0] second, input logic [9:0] third);
    logic first_wins;
    logic second_wins;
    first_wins  = first[9:4] <= second[9:4] && first[9:4] <= third[9:4];
    second_wins = second[9:4] <= third[9:4];
    if (first_wins) begin
      pick = first;
    end else if (second_wins) begin
      pick = second;
    end else begin
      pick = third;
    end
  endfunction

  logic [9:0] finalist [3];
  logic       finalist_valid;
  logic [9:0] winner;
  logic [5:0] vector_column;
  logic [6:0] vector_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finalist_valid <= 1'b0;
      finalist[0]    <= 10'd0;
      finalist[1]    <= 10'd0;
      finalist[2]    <= 10'd0;
    end else begin
      finalist_valid <= mismatch_valid && !clear;
      if (mismatch_valid) begin
        finalist[0] <= pick({mismatch[4], 4'd4}, {mismatch[0], 4'd0}, {mismatch[1], 4'd1});
        finalist[1] <= pick({mismatch[2], 4'd2}, {mismatch[3], 4'd3}, {mismatch[5], 4'd5});
        finalist[2] <= pick({mismatch[6], 4'd6}, {mismatch[7], 4'd7}, {mismatch[8], 4'd8});
      end
    end
  end

  assign winner = pick(finalist[0], finalist[1], finalist[2]);

  // Vector output

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_column <= 6'd0;
      vector_row    <= 7'd0;
      mv_valid      <= 1'b0;
      mv_data       <= 25'd0;
    end else begin
      if (start) begin
        vector_column <= 6'd0;
        vector_row    <= 7'd0;
      end else if (finalist_valid) begin
        {vector_row, vector_column} <= {vector_row, vector_column} + 13'd1;
      end
      mv_valid <= finalist_valid && !clear;
      if (finalist_valid && !clear) begin
        mv_data <= {slice_id, reverse ? ~vector_column : vector_column, vector_row, winner[3:0], winner[9:4]};
      end else begin
        mv_data <= 25'd0;
      end
    end
  end

endmodule
