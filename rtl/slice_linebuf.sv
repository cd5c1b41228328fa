// Line buffers and window rows

module slice_linebuf
  import mfe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    reverse,

  // Registered slice inputs
  input  logic                    in_valid,
  input  logic                    in_sol,
  input  logic [8*LANES-1:0]      in_pixels,
  input  logic [7:0]              in_halo_n,
  input  logic [7:0]              in_halo_s,

  // Window rows, arrival indices 8b-1 to 8b+8 of beat b
  output logic [8*LANES+15:0]     window_early,
  output logic [8*LANES+15:0]     window_middle,
  output logic [8*LANES+15:0]     window_late,

  // BIST port, shared by the three buffers
  input  logic                    bist_en,
  input  logic                    bist_men,
  input  logic                    bist_wen,
  input  logic                    bist_ren,
  input  logic [5:0]              bist_addr,
  input  logic [63:0]             bist_din,
  output logic [2:0][63:0]        buffer_rdata
);

  localparam int WIDTH = 8 * LANES;
  localparam logic [5:0] LAST_BEAT = 6'(ROW_BEATS - 1);

  // Beat index of the input register
  logic [5:0] in_index;
  logic [5:0] read_address;
  logic [7:0] halo_before;
  logic [7:0] halo_after;

  logic             held_valid;
  logic [5:0]       held_index;
  logic [WIDTH-1:0] held_pixels;
  logic [7:0]       held_halo;

  assign in_index = in_sol ? '0 : held_index + 6'd1;

  // Read each word a beat ahead, and word 0 through the blanking so that beat 0 is ready at the row start
  assign read_address = in_valid ? in_index + 6'd1 : '0;

  assign halo_before = reverse ? in_halo_s : in_halo_n;
  assign halo_after = reverse ? in_halo_n : in_halo_s;

  // Hold each beat until the next one brings its right neighbour
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_index <= '0;
      held_pixels <= '0;
      held_halo <= '0;
    end else begin
      held_valid <= in_valid;
      if (in_valid) begin
        held_index <= in_index;
      end
      held_pixels <= in_pixels;
      held_halo <= (in_index == '0) ? halo_before : halo_after;
    end
  end

  // A stored word holds arrival indices 8b+1 to 8b+8, so that one read per beat completes the window
  logic [7:0]       right_pixel;
  logic [WIDTH-1:0] shifted;
  logic             held_first;
  logic             held_last;

  assign held_first = held_valid && (held_index == '0);
  assign held_last = held_valid && (held_index == LAST_BEAT);
  assign right_pixel = (held_index == LAST_BEAT) ? held_halo : in_pixels[7:0];
  assign shifted = {right_pixel, held_pixels[WIDTH-1:8]};

  // Buffer rotation and the two leftmost pixels of each row
  logic [1:0]  write_select;
  logic [15:0] edge_late;
  logic [15:0] edge_middle;
  logic [15:0] edge_early;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= '0;
      edge_late <= '0;
      edge_middle <= '0;
      edge_early <= '0;
    end else begin
      if (held_first) begin
        edge_late <= {held_pixels[7:0], held_halo};
      end
      if (held_last) begin
        write_select <= (write_select == 2'd2) ? 2'd0 : write_select + 2'd1;
        edge_middle <= edge_late;
        edge_early <= edge_middle;
      end
    end
  end

  // Three buffers, one written and two read
  logic [2:0]      buffer_enable;
  logic [2:0]      buffer_write;
  logic [2:0]      buffer_read;
  logic [2:0][5:0] buffer_address;

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      if (write_select == 2'(index)) begin
        buffer_enable[index] = held_valid;
        buffer_write[index] = held_valid;
        buffer_read[index] = 1'b0;
        buffer_address[index] = held_index;
      end else begin
        buffer_enable[index] = 1'b1;
        buffer_write[index] = 1'b0;
        buffer_read[index] = 1'b1;
        buffer_address[index] = read_address;
      end
    end
  end

  mfe_sram_64x64 u_buf0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (buffer_enable[0]),
    .wen       (buffer_write[0]),
    .ren       (buffer_read[0]),
    .addr      (buffer_address[0]),
    .din       (shifted),
    .bm        ('1),
    .rdata     (buffer_rdata[0]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   ('1)
  );

  mfe_sram_64x64 u_buf1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (buffer_enable[1]),
    .wen       (buffer_write[1]),
    .ren       (buffer_read[1]),
    .addr      (buffer_address[1]),
    .din       (shifted),
    .bm        ('1),
    .rdata     (buffer_rdata[1]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   ('1)
  );

  mfe_sram_64x64 u_buf2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (buffer_enable[2]),
    .wen       (buffer_write[2]),
    .ren       (buffer_read[2]),
    .addr      (buffer_address[2]),
    .din       (shifted),
    .bm        ('1),
    .rdata     (buffer_rdata[2]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   ('1)
  );

  // Follow the rotation to the read data
  logic [1:0] select_read;
  logic [1:0] select_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_read <= '0;
      select_data <= '0;
    end else begin
      select_read <= write_select;
      select_data <= select_read;
    end
  end

  // Second register stage of the read data, level with the new row
  logic [WIDTH-1:0] stage_late;
  logic [WIDTH-1:0] stage_middle;
  logic [WIDTH-1:0] stage_early;
  logic             stage_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_late <= '0;
      stage_middle <= '0;
      stage_early <= '0;
      stage_first <= 1'b0;
    end else begin
      stage_late <= shifted;
      case (select_data)
        2'd0: begin
          stage_middle <= buffer_rdata[2];
          stage_early <= buffer_rdata[1];
        end
        2'd1: begin
          stage_middle <= buffer_rdata[0];
          stage_early <= buffer_rdata[2];
        end
        default: begin
          stage_middle <= buffer_rdata[1];
          stage_early <= buffer_rdata[0];
        end
      endcase
      stage_first <= held_first;
    end
  end

  // Window assembly, the left pair from the previous beat or from the row edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_late <= '0;
      window_middle <= '0;
      window_early <= '0;
    end else begin
      if (stage_first) begin
        window_late <= {stage_late, edge_late};
        window_middle <= {stage_middle, edge_middle};
        window_early <= {stage_early, edge_early};
      end else begin
        window_late <= {stage_late, window_late[WIDTH+15:WIDTH]};
        window_middle <= {stage_middle, window_middle[WIDTH+15:WIDTH]};
        window_early <= {stage_early, window_early[WIDTH+15:WIDTH]};
      end
    end
  end

endmodule
