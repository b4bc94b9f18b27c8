// ============================================================================
// synth.v : synthesized registers, one stage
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
 DFFHQNx1_ASAP7_75t_R \index_s01[0]$_DFF_P_  (.QN(n1), .CLK(clk), .D(a));
 DFFHQNx1_ASAP7_75t_R \index_s01[1]$_DFF_P_  (.QN(n2), .CLK(clk), .D(b));
 NAND2xp5_ASAP7_75t_R sum (.A(n1), .B(n2), .Y(n3));
 DFFHQNx1_ASAP7_75t_R \sum_s03[0]$_DFF_P_  (.QN(n4), .CLK(clk), .D(n3));
 INVx1_ASAP7_75t_R load0 (.A(n4), .Y(y));
 INVx1_ASAP7_75t_R load1 (.A(n4), .Y());
 INVx1_ASAP7_75t_R load2 (.A(n4), .Y());
 INVx1_ASAP7_75t_R load3 (.A(n4), .Y());
endmodule
