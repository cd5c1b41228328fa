// Pixel distributor to the slices

module mfe_distributor (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [255:0] in_data,
  input  logic         in_valid,
  input  logic         in_sof,
  input  logic         in_sol,

  output logic [255:0] px_data,
  output logic [31:0]  px_halo_n,
  output logic [31:0]  px_halo_s,
  output logic [3:0]   px_valid,
  output logic [3:0]   px_sof,
  output logic [3:0]   px_sol
);

  // Lane of quarter q
  function automatic logic [7:0] lane(input logic [255:0] data, input int quarter, input int index);
    return data[64 * quarter + 8 * index +: 8];
  endfunction

  // One stage beside each slice
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        px_data[64 * slice +: 64] <= '0;
        px_valid[slice]           <= 1'b0;
        px_sof[slice]             <= 1'b0;
        px_sol[slice]             <= 1'b0;
      end else begin
        px_data[64 * slice +: 64] <= in_data[64 * slice +: 64];
        px_valid[slice]           <= in_valid;
        px_sof[slice]             <= in_sof;
        px_sol[slice]             <= in_sol;
      end
    end
  end

  // Halo lanes
  // Quarters 1 and 3 run in reverse, so each border pair sits in lane 7 of
  // both quarters (beat 63) or in lane 0 of both (beat 0).
  logic [7:0] halo_s0;
  logic [7:0] halo_n1;
  logic [7:0] halo_s1;
  logic [7:0] halo_n2;
  logic [7:0] halo_s2;
  logic [7:0] halo_n3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      halo_s0 <= '0;
      halo_n1 <= '0;
      halo_s1 <= '0;
      halo_n2 <= '0;
      halo_s2 <= '0;
      halo_n3 <= '0;
    end else begin
      halo_s0 <= lane(in_data, 1, 7);
      halo_n1 <= lane(in_data, 0, 7);
      halo_s1 <= lane(in_data, 2, 0);
      halo_n2 <= lane(in_data, 1, 0);
      halo_s2 <= lane(in_data, 3, 7);
      halo_n3 <= lane(in_data, 2, 7);
    end
  end

  assign px_halo_n = {halo_n3, halo_n2, halo_n1, 8'd0};
  assign px_halo_s = {8'd0, halo_s2, halo_s1, halo_s0};

endmodule
