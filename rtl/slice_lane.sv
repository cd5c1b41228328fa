// Edge filter lane

module slice_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reverse,
  input  logic [71:0] window,
  input  logic        keep,
  input  logic [31:0] threshold,
  output logic [3:0]  flags
);

  // Window pixel (row, column), rows from the earliest, columns in arrival order
  logic [7:0] pixel [3][3];

  always_comb begin
    for (int row = 0; row < 3; row++) begin
      for (int column = 0; column < 3; column++) begin
        pixel[row][column] = window[24*row + 8*column +: 8];
      end
    end
  end

  // Kernel halves, each at most 1020
  logic [9:0] rise_0;
  logic [9:0] fall_0;
  logic [9:0] rise_45;
  logic [9:0] fall_45;
  logic [9:0] rise_90;
  logic [9:0] fall_90;
  logic [9:0] rise_135;
  logic [9:0] fall_135;
  logic [11:0] sum;

  always_comb begin
    rise_0 = 10'(pixel[2][0]) + {1'b0, pixel[2][1], 1'b0} + 10'(pixel[2][2]);
    fall_0 = 10'(pixel[0][0]) + {1'b0, pixel[0][1], 1'b0} + 10'(pixel[0][2]);
    rise_45 = 10'(pixel[1][2]) + 10'(pixel[2][1]) + {1'b0, pixel[2][2], 1'b0};
    fall_45 = {1'b0, pixel[0][0], 1'b0} + 10'(pixel[0][1]) + 10'(pixel[1][0]);
    rise_90 = 10'(pixel[0][2]) + {1'b0, pixel[1][2], 1'b0} + 10'(pixel[2][2]);
    fall_90 = 10'(pixel[0][0]) + {1'b0, pixel[1][0], 1'b0} + 10'(pixel[2][0]);
    rise_135 = 10'(pixel[1][0]) + {1'b0, pixel[2][0], 1'b0} + 10'(pixel[2][1]);
    fall_135 = 10'(pixel[0][1]) + {1'b0, pixel[0][2], 1'b0} + 10'(pixel[1][2]);
    sum = '0;
    for (int row = 0; row < 3; row++) begin
      for (int column = 0; column < 3; column++) begin
        sum = sum + 12'(pixel[row][column]);
      end
    end
  end

  // Kernel responses and 3x3 sum
  logic signed [10:0] response_k [4];
  logic [11:0]        sum_k;
  logic               keep_k;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int o = 0; o < 4; o++) begin
        response_k[o] <= '0;
      end
      sum_k <= '0;
      keep_k <= 1'b0;
    end else begin
      response_k[0] <= $signed({1'b0, rise_0}) - $signed({1'b0, fall_0});
      response_k[2] <= $signed({1'b0, rise_90}) - $signed({1'b0, fall_90});
      // A reversed slice sees the image mirrored, so its diagonals trade places
      if (reverse) begin
        response_k[1] <= $signed({1'b0, rise_135}) - $signed({1'b0, fall_135});
        response_k[3] <= $signed({1'b0, rise_45}) - $signed({1'b0, fall_45});
      end else begin
        response_k[1] <= $signed({1'b0, rise_45}) - $signed({1'b0, fall_45});
        response_k[3] <= $signed({1'b0, rise_135}) - $signed({1'b0, fall_135});
      end
      sum_k <= sum;
      keep_k <= keep;
    end
  end

  // Absolute values and partial threshold products
  logic [9:0]  magnitude_a [4];
  logic [15:0] product_low_a [4];
  logic [15:0] product_high_a [4];
  logic        keep_a;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int o = 0; o < 4; o++) begin
        magnitude_a[o] <= '0;
        product_low_a[o] <= '0;
        product_high_a[o] <= '0;
      end
      keep_a <= 1'b0;
    end else begin
      for (int o = 0; o < 4; o++) begin
        magnitude_a[o] <= response_k[o][10] ? 10'(-response_k[o]) : response_k[o][9:0];
        product_low_a[o] <= 16'(sum_k) * 16'(threshold[8*o +: 4]);
        product_high_a[o] <= 16'(sum_k) * 16'(threshold[8*o+4 +: 4]);
      end
      keep_a <= keep_k;
    end
  end

  // Compare 144 |G| with S T
  logic [20:0] scaled [4];
  logic [20:0] product [4];
  logic [3:0]  above;
  logic [3:0]  above_b;
  logic        keep_b;

  always_comb begin
    for (int o = 0; o < 4; o++) begin
      scaled[o] = {4'b0, magnitude_a[o], 7'b0} + {7'b0, magnitude_a[o], 4'b0};
      product[o] = {5'b0, product_low_a[o]} + {1'b0, product_high_a[o], 4'b0};
      above[o] = scaled[o] > product[o];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above_b <= '0;
      keep_b <= 1'b0;
    end else begin
      above_b <= above;
      keep_b <= keep_a;
    end
  end

  // Register the flags, cleared where the window is not valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= '0;
    end else begin
      flags <= above_b & {4{keep_b}};
    end
  end

endmodule
