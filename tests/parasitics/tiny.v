// Two-cell netlist for the self-test of flow/parasitics.tcl.
module tiny (input a, input b, output y);
    wire n;
    sg13g2_nand2_1 u1 (.A(a), .B(b), .Y(n));
    sg13g2_inv_1 u2 (.A(n), .Y(y));
    sg13g2_inv_1 u3 (.A(n), .Y());
endmodule
