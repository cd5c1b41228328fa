// West ingress and register file

module mfe_ingress (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [255:0] pix_data,
  input  logic         pix_valid,
  input  logic         pix_sof,
  input  logic         pix_sol,
  input  logic         pix_cfg,

  output logic [255:0] in_data,
  output logic         in_valid,
  output logic         in_sof,
  output logic         in_sol,
  output logic [5:0]   in_beat,
  output logic [9:0]   in_row,
  output logic         in_row_known,
  output logic         flag_row_start,
  output logic         row_blank,
  output logic         flag_gap,

  output logic         pwr_req,
  output logic         fault_clear,
  output logic [31:0]  thr_init,
  output logic [11:0]  thr_target,
  output logic [11:0]  thr_band,
  output logic [7:0]   thr_step,
  output logic [1:0]   win_len,
  output logic [7:0]   win_low,
  output logic [7:0]   win_high,

  input  logic         status_on,
  input  logic         status_fault,
  input  logic         status_bist_busy,
  input  logic [2:0]   win_status,
  input  logic [15:0]  vec_dropped,

  input  logic         reply_room,
  output logic         reply_push,
  output logic [7:0]   reply_tag,
  output logic [7:0]   reply_address,
  output logic [31:0]  reply_value
);

  localparam logic [31:0] DESIGN_ID = 32'h4D46_4531;

  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_CTRL          = 8'h01;
  localparam logic [7:0] ADDR_STATUS        = 8'h02;
  localparam logic [7:0] ADDR_THR_INIT      = 8'h03;
  localparam logic [7:0] ADDR_THR_TARGET    = 8'h04;
  localparam logic [7:0] ADDR_THR_STEP      = 8'h05;
  localparam logic [7:0] ADDR_WIN_CTRL      = 8'h06;
  localparam logic [7:0] ADDR_WIN_STATUS    = 8'h07;
  localparam logic [7:0] ADDR_VEC_DROPPED   = 8'h08;
  localparam logic [7:0] ADDR_READS_REFUSED = 8'h09;
  localparam logic [7:0] ADDR_FRAME_COUNT   = 8'h0A;

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ  = 2'd2;

  localparam int IDLE_PERIOD = 75;
  localparam int READS_PER_BLANKING = 3;

  logic        aligned;
  logic        accept;
  logic        packet;
  logic        raw_valid;
  logic [10:1] valid_delay;
  logic [11:1] sol_delay;

  // West input registers
  // Pixel beats are taken only from a row start on, so that a reset
  // released in the middle of a row never starts the stream mid-row.
  assign accept = pix_valid && (aligned || pix_sol);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data   <= '0;
      in_valid  <= 1'b0;
      in_sof    <= 1'b0;
      in_sol    <= 1'b0;
      packet    <= 1'b0;
      raw_valid <= 1'b0;
      aligned   <= 1'b0;
    end else begin
      in_data   <= pix_data;
      in_valid  <= accept;
      in_sof    <= accept && pix_sof;
      in_sol    <= accept && pix_sol;
      packet    <= pix_cfg && !pix_valid;
      raw_valid <= pix_valid;
      if (pix_valid && pix_sol) begin
        aligned <= 1'b1;
      end
    end
  end

  // Beat and row position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_beat      <= '0;
      in_row       <= '0;
      in_row_known <= 1'b0;
    end else if (accept) begin
      if (pix_sol) begin
        in_beat <= '0;
      end else begin
        in_beat <= in_beat + 6'd1;
      end
      if (pix_sof) begin
        in_row       <= '0;
        in_row_known <= 1'b1;
      end else if (pix_sol) begin
        in_row <= in_row + 10'd1;
      end
    end
  end

  // Stream as seen at the slice ports
  // The slices sample a beat two edges after this register and present its
  // flags eleven cycles after it, so these delays locate flag beats at the
  // slice outputs without looking at the clamped ports.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
      sol_delay   <= '0;
    end else begin
      valid_delay <= {valid_delay[9:1], in_valid};
      sol_delay   <= {sol_delay[10:1], in_sol};
    end
  end

  assign row_blank      = !in_valid;
  assign flag_gap       = !valid_delay[10];
  assign flag_row_start = sol_delay[11];

  // Packet fields
  logic [1:0]  opcode;
  logic [7:0]  tag;
  logic [7:0]  address;
  logic [31:0] write_data;
  logic        write_hit;
  logic        read_request;

  assign opcode       = in_data[1:0];
  assign tag          = in_data[15:8];
  assign address      = in_data[23:16];
  assign write_data   = in_data[63:32];
  assign write_hit    = packet && opcode == OP_WRITE;
  assign read_request = packet && opcode == OP_READ;

  // Writable registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pwr_req     <= 1'b0;
      fault_clear <= 1'b0;
      thr_init    <= 32'h2020_2020;
      thr_target  <= 12'h100;
      thr_band    <= 12'h020;
      thr_step    <= 8'h01;
      win_len     <= 2'd0;
      win_low     <= 8'h08;
      win_high    <= 8'h40;
    end else begin
      fault_clear <= write_hit && address == ADDR_STATUS && write_data[1];
      if (write_hit) begin
        case (address)
          ADDR_CTRL: begin
            pwr_req <= write_data[0];
          end
          ADDR_THR_INIT: begin
            thr_init <= write_data;
          end
          ADDR_THR_TARGET: begin
            thr_target <= write_data[11:0];
            thr_band   <= write_data[27:16];
          end
          ADDR_THR_STEP: begin
            thr_step <= write_data[7:0];
          end
          ADDR_WIN_CTRL: begin
            win_len  <= write_data[1:0];
            win_low  <= write_data[15:8];
            win_high <= write_data[23:16];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Read acceptance
  // The count restarts with every pixel beat and after every idle period,
  // which limits replies to what the east port can drain however long the
  // stream pauses.
  logic [1:0]  blanking_reads;
  logic [6:0]  idle_count;
  logic        read_accept;
  logic [15:0] reads_refused;

  assign read_accept = read_request && blanking_reads < 2'(READS_PER_BLANKING) && reply_room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blanking_reads <= '0;
      idle_count     <= '0;
    end else if (raw_valid || idle_count == 7'(IDLE_PERIOD - 1)) begin
      blanking_reads <= '0;
      idle_count     <= '0;
    end else begin
      idle_count <= idle_count + 7'd1;
      if (read_request && blanking_reads != 2'(READS_PER_BLANKING)) begin
        blanking_reads <= blanking_reads + 2'd1;
      end
    end
  end

  // Status counters
  logic [15:0] frame_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads_refused <= '0;
      frame_count   <= '0;
    end else begin
      if (read_request && !read_accept && reads_refused != 16'hFFFF) begin
        reads_refused <= reads_refused + 16'd1;
      end
      if (in_sof) begin
        frame_count <= frame_count + 16'd1;
      end
    end
  end

  // Register read
  logic [31:0] read_value;

  always_comb begin
    case (address)
      ADDR_ID:            read_value = DESIGN_ID;
      ADDR_CTRL:          read_value = {31'd0, pwr_req};
      ADDR_STATUS:        read_value = {29'd0, status_bist_busy, status_fault, status_on};
      ADDR_THR_INIT:      read_value = thr_init;
      ADDR_THR_TARGET:    read_value = {4'd0, thr_band, 4'd0, thr_target};
      ADDR_THR_STEP:      read_value = {24'd0, thr_step};
      ADDR_WIN_CTRL:      read_value = {8'd0, win_high, win_low, 6'd0, win_len};
      ADDR_WIN_STATUS:    read_value = {29'd0, win_status};
      ADDR_VEC_DROPPED:   read_value = {16'd0, vec_dropped};
      ADDR_READS_REFUSED: read_value = {16'd0, reads_refused};
      ADDR_FRAME_COUNT:   read_value = {16'd0, frame_count};
      default:            read_value = '0;
    endcase
  end

  // Reply to the collector
  assign reply_push    = read_accept;
  assign reply_tag     = tag;
  assign reply_address = address;
  assign reply_value   = read_value;

endmodule
