// Power domain clamp

module mfe_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             en,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  // Gate each bit with a library AND
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    sg13g2_and2_1 u_and (
      .A(in[bit_index]),
      .B(en),
      .X(out[bit_index])
    );
  end

endmodule
