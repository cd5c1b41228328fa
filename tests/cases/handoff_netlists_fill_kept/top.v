module top (a,
    y);
 input a;
 output y;

 sg13g2_inv_1 u_inv (.A(a),
    .Y(y));
 sg13g2_fill_1 FILLER_0_0 ();
endmodule
