module top (VDD,
    VSS,
    a,
    y);
 inout VDD;
 inout VSS;
 input a;
 output y;

 sg13g2_inv_1 u_inv (.VDD(VDD),
    .VSS(VSS),
    .A(a),
    .Y(y));
 sg13g2_fill_1 FILLER_0_0 (.VDD(VDD),
    .VSS(VSS));
endmodule
