// Slice memory BIST

module slice_mbist (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  output logic            busy,
  output logic            done,
  output logic [6:0]      fail,

  // Line buffers
  output logic            buffer_men,
  output logic            buffer_wen,
  output logic            buffer_ren,
  output logic [5:0]      buffer_addr,
  output logic [63:0]     buffer_din,
  input  logic [2:0][63:0] buffer_rdata,

  // Maps, in the order map 0 lo, map 0 hi, map 1 lo, map 1 hi
  output logic            map_men,
  output logic            map_wen,
  output logic            map_ren,
  output logic [7:0]      map_addr,
  output logic [63:0]     map_din,
  input  logic [3:0][63:0] map_rdata
);

  logic        buffer_busy;
  logic        buffer_done;
  logic        buffer_check;
  logic [63:0] buffer_expected;
  logic        map_busy;
  logic        map_done;
  logic        map_check;
  logic [63:0] map_expected;

  mfe_march #(
    .ADDR_BITS (6)
  ) u_march_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .busy      (buffer_busy),
    .done      (buffer_done),
    .bist_men  (buffer_men),
    .bist_wen  (buffer_wen),
    .bist_ren  (buffer_ren),
    .bist_addr (buffer_addr),
    .bist_din  (buffer_din),
    .check     (buffer_check),
    .expected  (buffer_expected)
  );

  mfe_march #(
    .ADDR_BITS (8)
  ) u_march_map (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .busy      (map_busy),
    .done      (map_done),
    .bist_men  (map_men),
    .bist_wen  (map_wen),
    .bist_ren  (map_ren),
    .bist_addr (map_addr),
    .bist_din  (map_din),
    .check     (map_check),
    .expected  (map_expected)
  );

  // Keep every SRAM on its BIST port until both runs end
  assign busy = buffer_busy || map_busy;
  assign done = buffer_done && map_done;

  // Sticky fail bits
  logic [6:0] mismatch;

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      mismatch[index] = buffer_check && (buffer_rdata[index] != buffer_expected);
    end
    for (int index = 0; index < 4; index++) begin
      mismatch[3 + index] = map_check && (map_rdata[index] != map_expected);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (start) begin
      fail <= '0;
    end else begin
      fail <= fail | mismatch;
    end
  end

endmodule
