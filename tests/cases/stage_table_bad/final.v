// ============================================================================
// final.v : routed registers with one clone
// ============================================================================

module stage_case (clk, a, b, y);
 input clk;
 input a;
 input b;
 output y;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 SDFHx1_ASAP7_75t_R \index_s01[0]$_DFF_P_  (.QN(n1), .CLK(clk), .D(a), .SE(1'b0), .SI(1'b0));
 SDFHx1_ASAP7_75t_R \index_s01[1]$_DFF_P_  (.QN(n2), .CLK(clk), .D(b), .SE(1'b0), .SI(n1));
 NAND2xp5_ASAP7_75t_R sum (.A(n1), .B(n2), .Y(n3));
 SDFHx1_ASAP7_75t_R \sum_s03[0]$_DFF_P_  (.QN(n4), .CLK(clk), .D(n3), .SE(1'b0), .SI(n2));
 SDFHx1_ASAP7_75t_R \sum_s03[0]$_DFF_P__clone  (.QN(n5), .CLK(clk), .D(n3), .SE(1'b0), .SI(n4));
 INVx1_ASAP7_75t_R load0 (.A(n4), .Y(y));
 INVx1_ASAP7_75t_R load1 (.A(n4), .Y());
 INVx1_ASAP7_75t_R load2 (.A(n5), .Y());
 INVx1_ASAP7_75t_R load3 (.A(n5), .Y());
endmodule
