// Row edge counters

module slice_count
  import mfe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 flag_valid,
  input  logic                 flag_sol,
  input  logic [4*LANES-1:0]   flag_data,
  output logic                 count_valid,
  output logic [39:0]          count_data
);

  localparam int BEAT_BITS = $clog2(LANES + 1);

  // Flags of each orientation in the beat
  logic [3:0][BEAT_BITS-1:0] beat_count;
  logic [3:0][BEAT_BITS-1:0] beat_count_q;
  logic                      beat_valid;
  logic                      beat_sol;

  always_comb begin
    for (int o = 0; o < 4; o++) begin
      beat_count[o] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        beat_count[o] = beat_count[o] + BEAT_BITS'(flag_data[4*lane + o]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count_q <= '0;
      beat_valid <= 1'b0;
      beat_sol <= 1'b0;
    end else begin
      beat_count_q <= beat_count;
      beat_valid <= flag_valid;
      beat_sol <= flag_valid && flag_sol;
    end
  end

  // Row sums, restarted by the first beat
  logic [3:0][COUNT_BITS-1:0] row_count;
  logic                       row_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_count <= '0;
      row_open <= 1'b0;
    end else begin
      row_open <= beat_valid;
      if (beat_valid) begin
        for (int o = 0; o < 4; o++) begin
          if (beat_sol) begin
            row_count[o] <= COUNT_BITS'(beat_count_q[o]);
          end else begin
            row_count[o] <= row_count[o] + COUNT_BITS'(beat_count_q[o]);
          end
        end
      end
    end
  end

  // Send the sums once the row has ended
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
      count_data <= '0;
    end else begin
      count_valid <= row_open && !beat_valid;
      if (row_open && !beat_valid) begin
        count_data <= row_count;
      end
    end
  end

endmodule
