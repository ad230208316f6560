module \$_DFF_PN0_ (input D, input C, input R, output Q);
  sg13g2_sdfrbpq_1 _TECHMAP_REPLACE_ (.CLK(C), .D(D), .RESET_B(R), .Q(Q));
endmodule

module \$_DFF_PN1_ (input D, input C, input R, output Q);
  sg13g2_sdfbbp_1 _TECHMAP_REPLACE_ (.CLK(C), .D(D), .SET_B(R), .RESET_B(1'b1), .Q(Q));
endmodule
