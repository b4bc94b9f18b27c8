// ============================================================================
// netlist.v : three cells, two of them SLVT
// ============================================================================

module threshold_case (a, b, y);
 input a;
 input b;
 output y;
 wire n1;
 wire n2;
 NAND2xp5_ASAP7_75t_SL first (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_SL second (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_R third (.A(n2), .Y(y));
 FILLER_ASAP7_75t_R FILLER_0_1 ();
endmodule
