// Slice input gates: slice 0 right, slices 1 to 3 wrong

module mfe_slice (clk_pix, rst_n, px_data, scan_in, flg_valid);
 input clk_pix;
 input rst_n;
 input [1:0] px_data;
 input scan_in;
 output flg_valid;
endmodule

module mfe_top (clk_pix, rst_n, test_mode, pix_data, flag_valid);
 input clk_pix;
 input rst_n;
 input test_mode;
 input [3:0] pix_data;
 output [3:0] flag_valid;
 wire iso_q;
 wire clamp_q;
 wire iso_en;
 wire iso_en_n;
 wire clamp_en;
 wire plain_clk;
 wire px1_gated;
 wire [3:0] gclk;
 wire [3:0] rst_gated;
 wire [3:0] px0_gated;
 wire [3:0] px1_out;
 wire [3:0] scan_gated;

 sg13g2_dfrbpq_1 \u_power.iso_q$_DFF_PN0_  (.CLK(clk_pix), .D(pix_data[0]), .RESET_B(rst_n), .Q(iso_q));
 sg13g2_dfrbpq_1 \u_power.clamp_q$_DFF_PN0_  (.CLK(clk_pix), .D(pix_data[1]), .RESET_B(rst_n), .Q(clamp_q));
 sg13g2_or2_1 iso_or (.A(iso_q), .B(test_mode), .X(iso_en));
 sg13g2_inv_1 iso_inverter (.A(iso_en), .Y(iso_en_n));
 sg13g2_or2_1 clamp_or (.A(clamp_q), .B(test_mode), .X(clamp_en));
 sg13g2_buf_1 clk_buffer (.A(clk_pix), .X(plain_clk));
 sg13g2_slgcp_1 \u_slice_cg0.u_icg  (.CLK(clk_pix), .GATE(iso_q), .SCE(test_mode), .GCLK(gclk[0]));
 sg13g2_slgcp_1 \u_slice_cg1.u_icg  (.CLK(clk_pix), .GATE(iso_q), .SCE(test_mode), .GCLK(gclk[1]));
 sg13g2_slgcp_1 \u_slice_cg2.u_icg  (.CLK(clk_pix), .GATE(iso_q), .SCE(test_mode), .GCLK(gclk[2]));
 sg13g2_slgcp_1 \u_slice_cg3.u_icg  (.CLK(clk_pix), .GATE(iso_q), .SCE(test_mode), .GCLK(gclk[3]));

 sg13g2_and2_1 \u_iso_in0.g_bit[3].u_and  (.A(rst_n), .B(iso_en), .X(rst_gated[0]));
 sg13g2_and2_1 \u_iso_in0.g_bit[2].u_and  (.A(pix_data[0]), .B(iso_en), .X(px0_gated[0]));
 sg13g2_and2_1 \u_iso_in0.g_bit[1].u_and  (.A(pix_data[1]), .B(iso_en), .X(px1_out[0]));
 sg13g2_and2_1 \u_iso_in0.g_bit[0].u_and  (.A(pix_data[2]), .B(iso_en), .X(scan_gated[0]));
 mfe_slice u_slice0 (.clk_pix(gclk[0]), .rst_n(rst_gated[0]), .px_data({px1_out[0], px0_gated[0]}),
    .scan_in(scan_gated[0]), .flg_valid(flag_valid[0]));

 sg13g2_and2_1 \u_iso_in1.g_bit[3].u_and  (.A(rst_n), .B(iso_en), .X(rst_gated[1]));
 sg13g2_and2_1 \u_iso_in1.g_bit[2].u_and  (.A(pix_data[0]), .B(iso_en), .X(px0_gated[1]));
 sg13g2_and2_1 \u_iso_in1.g_bit[1].u_and  (.A(pix_data[1]), .B(iso_en), .X(px1_out[1]));
 sg13g2_and2_1 \u_iso_in1.g_bit[0].u_and  (.A(pix_data[2]), .B(iso_en), .X(scan_gated[1]));
 mfe_slice u_slice1 (.clk_pix(plain_clk), .rst_n(rst_gated[1]), .px_data({px1_out[1], px0_gated[1]}),
    .scan_in(scan_gated[1]), .flg_valid(flag_valid[1]));

 sg13g2_and2_1 \u_iso_in2.g_bit[3].u_and  (.A(rst_n), .B(iso_en), .X(rst_gated[2]));
 sg13g2_and2_1 \u_iso_in2.g_bit[2].u_and  (.A(pix_data[0]), .B(clamp_en), .X(px0_gated[2]));
 sg13g2_and2_1 \u_iso_in2.g_bit[1].u_and  (.A(pix_data[1]), .B(iso_en), .X(px1_gated));
 sg13g2_buf_1 px1_buffer (.A(px1_gated), .X(px1_out[2]));
 sg13g2_and2_1 \u_iso_in2.g_bit[0].u_and  (.A(pix_data[2]), .B(iso_en), .X(scan_gated[2]));
 mfe_slice u_slice2 (.clk_pix(gclk[2]), .rst_n(rst_gated[2]), .px_data({px1_out[2], px0_gated[2]}),
    .scan_in(scan_gated[2]), .flg_valid(flag_valid[2]));

 sg13g2_and2_1 \u_iso_in3.g_bit[3].u_and  (.A(rst_n), .B(iso_en_n), .X(rst_gated[3]));
 sg13g2_and2_1 \u_iso_in3.g_bit[2].u_and  (.A(pix_data[0]), .B(iso_en), .X(px0_gated[3]));
 sg13g2_and2_1 \u_iso_in3.g_bit[1].u_and  (.A(pix_data[1]), .B(iso_en), .X(px1_out[3]));
 sg13g2_and2_1 \u_iso_in3.g_bit[0].u_and  (.A(pix_data[2]), .B(iso_en), .X(scan_gated[3]));
 mfe_slice u_slice3 (.clk_pix(gclk[3]), .rst_n(rst_gated[3]), .px_data({px1_out[3], px0_gated[3]}),
    .scan_in(pix_data[3]), .flg_valid(flag_valid[3]));
endmodule
