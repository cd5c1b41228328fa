// Cell accumulator and map port

module slice_accum
  import mfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Flag stream
  input  logic                   flag_valid,
  input  logic                   flag_sol,
  input  logic                   flag_sof,
  input  logic [4*LANES-1:0]     flag_data,

  // Roles
  input  logic                   win_valid,
  input  logic                   win_first,
  input  logic                   win_last,
  input  logic                   win_map,
  input  logic                   bist_start,

  // Matcher
  output logic                   acc_row_done,
  output logic [6:0]             acc_row,
  input  logic                   rd_valid,
  input  logic                   rd_map,
  input  logic [6:0]             rd_row,
  input  logic [1:0]             rd_word,
  output logic                   rd_ready,
  output logic [63:0]            rd_data,

  // BIST port, shared by the four maps
  input  logic                   bist_en,
  input  logic                   bist_men,
  input  logic                   bist_wen,
  input  logic                   bist_ren,
  input  logic [7:0]             bist_addr,
  input  logic [63:0]            bist_din,
  output logic [3:0][63:0]       map_rdata
);

  localparam logic [5:0] LAST_BEAT = 6'(ROW_BEATS - 1);

  // Pending and active roles
  logic pending_valid;
  logic pending_first;
  logic pending_map;
  logic active_valid;
  logic active_first;
  logic active_map;
  logic frame_start;

  assign frame_start = flag_valid && flag_sol && flag_sof;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_first <= 1'b0;
      pending_map <= 1'b0;
      active_valid <= 1'b0;
      active_first <= 1'b0;
      active_map <= 1'b0;
    end else if (bist_start) begin
      pending_valid <= 1'b0;
      active_valid <= 1'b0;
    end else begin
      if (win_valid && !win_last) begin
        pending_valid <= 1'b1;
        pending_first <= win_first;
        pending_map <= win_map;
      end else if (frame_start) begin
        pending_valid <= 1'b0;
      end
      if (frame_start) begin
        active_valid <= pending_valid;
        active_first <= pending_first;
        active_map <= pending_map;
      end
    end
  end

  // Flag row and beat position
  logic [9:0] row_index;
  logic [9:0] row_now;
  logic [5:0] beat_index;
  logic [5:0] beat_now;

  assign row_now = !flag_sol ? row_index : flag_sof ? '0 : row_index + 10'd1;
  assign beat_now = flag_sol ? '0 : beat_index + 6'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_index <= '0;
      beat_index <= '0;
    end else if (flag_valid) begin
      row_index <= row_now;
      beat_index <= beat_now;
    end
  end

  // Fold the beat into its cell, starting afresh in the cell row's first flag row
  logic [3:0]       beat_cell;
  logic [63:0][3:0] cells;

  always_comb begin
    beat_cell = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      beat_cell = beat_cell | flag_data[4*lane +: 4];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cells <= '0;
    end else if (flag_valid) begin
      if (row_now[2:0] == 3'd0) begin
        cells[beat_now] <= beat_cell;
      end else begin
        cells[beat_now] <= cells[beat_now] | beat_cell;
      end
    end
  end

  // Read-modify-write steps: read 0, read 1, write 0, write 1, read 2, read 3, write 2, write 3
  logic       update_start;
  logic [3:0] step;
  logic [2:0] step_code;
  logic       step_write;
  logic [1:0] step_word;
  logic [6:0] update_row;
  logic       update_first;
  logic [1:0] update_macro;

  assign update_start = flag_valid && (beat_now == LAST_BEAT) && (row_now[2:0] == 3'd7) && active_valid;
  assign step_code = 3'(step - 4'd1);
  assign step_write = step_code[1];
  assign step_word = {step_code[2], step_code[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      update_row <= '0;
      update_first <= 1'b0;
      update_macro <= '0;
      acc_row_done <= 1'b0;
    end else begin
      acc_row_done <= (step == 4'd8) && !bist_start;
      if (bist_start) begin
        step <= '0;
      end else if (update_start) begin
        step <= 4'd1;
        update_row <= row_now[9:3];
        update_first <= active_first;
        update_macro <= {active_map, row_now[9]};
      end else if (step == 4'd8) begin
        step <= '0;
      end else if (step != '0) begin
        step <= step + 4'd1;
      end
    end
  end

  assign acc_row = update_row;
  assign rd_ready = (step == '0);

  // Map port, shared by the update and the matcher's reads
  logic             updating;
  logic [1:0]       read_macro;
  logic [7:0]       address;
  logic [63:0]      old_word;
  logic [63:0]      new_word;
  logic [3:0]       macro_enable;
  logic [3:0]       macro_write;
  logic [3:0]       macro_read;

  assign updating = (step != '0);
  assign read_macro = {rd_map, rd_row[6]};
  assign address = updating ? {update_row[5:0], step_word} : {rd_row[5:0], rd_word};
  assign old_word = update_first ? '0 : map_rdata[update_macro];
  assign new_word = old_word | cells[16*step_word +: 16];

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      if (updating) begin
        macro_write[macro] = step_write && (update_macro == 2'(macro));
        macro_read[macro] = !step_write && !update_first && (update_macro == 2'(macro));
      end else begin
        macro_write[macro] = 1'b0;
        macro_read[macro] = rd_valid && (read_macro == 2'(macro));
      end
      macro_enable[macro] = macro_write[macro] || macro_read[macro];
    end
  end

  mfe_sram_256x64 u_map0_lo (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (macro_enable[0]),
    .wen       (macro_write[0]),
    .ren       (macro_read[0]),
    .addr      (address),
    .din       (new_word),
    .bm        ('1),
    .rdata     (map_rdata[0]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   ('1)
  );

  mfe_sram_256x64 u_map0_hi (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (macro_enable[1]),
    .wen       (macro_write[1]),
    .ren       (macro_read[1]),
    .addr      (address),
    .din       (new_word),
    .bm        ('1),
    .rdata     (map_rdata[1]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   ('1)
  );

  mfe_sram_256x64 u_map1_lo (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (macro_enable[2]),
    .wen       (macro_write[2]),
    .ren       (macro_read[2]),
    .addr      (address),
    .din       (new_word),
    .bm        ('1),
    .rdata     (map_rdata[2]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   ('1)
  );

  mfe_sram_256x64 u_map1_hi (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (macro_enable[3]),
    .wen       (macro_write[3]),
    .ren       (macro_read[3]),
    .addr      (address),
    .din       (new_word),
    .bm        ('1),
    .rdata     (map_rdata[3]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   ('1)
  );

  // Return the matcher's word two cycles after acceptance
  logic [1:0] return_macro_read;
  logic [1:0] return_macro;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_macro_read <= '0;
      return_macro <= '0;
    end else begin
      return_macro_read <= read_macro;
      return_macro <= return_macro_read;
    end
  end

  assign rd_data = map_rdata[return_macro];

endmodule
