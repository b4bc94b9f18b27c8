// ============================================================================
// synth.v : synthesized registers with gaps in stages and figures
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
 wire n6;
 wire n7;
 wire n8;
 wire n9;
 wire n10;
 wire n11;
 DFFHQNx1_ASAP7_75t_R \index_s01[0]$_DFF_P_  (.QN(n1), .CLK(clk), .D(a));
 DFFHQNx1_ASAP7_75t_R \index_s01[1]$_DFF_P_  (.QN(n2), .CLK(clk), .D(b));
 NAND2xp5_ASAP7_75t_R sum (.A(n1), .B(n2), .Y(n3));
 DFFHQNx1_ASAP7_75t_R \sum_s03[0]$_DFF_P_  (.QN(n4), .CLK(clk), .D(n3));
 NAND2xp5_ASAP7_75t_R load0 (.A(n4), .B(n1), .Y(y));
 NAND2xp5_ASAP7_75t_R load1 (.A(n4), .B(n2), .Y(n5));
 NAND2xp5_ASAP7_75t_R load2 (.A(n4), .B(n5), .Y(n6));
 NAND2xp5_ASAP7_75t_R load3 (.A(n4), .B(n6), .Y(n7));
 DFFHQNx1_ASAP7_75t_R \tables.palette[0]$_SDFFE_PP0P_  (.QN(n8), .CLK(clk), .D(a));
 DFFHQNx1_ASAP7_75t_R \tables.palette[1]$_SDFFE_PP0P_  (.QN(n9), .CLK(clk), .D(b));
 DFFHQNx1_ASAP7_75t_R \mode_s01$_DFF_P_  (.QN(n10), .CLK(clk), .D(a));
 INVx1_ASAP7_75t_R mode_inverter (.A(n10), .Y(n11));
 NAND2xp5_ASAP7_75t_R mode_load0 (.A(n11), .B(n8), .Y());
 NAND2xp5_ASAP7_75t_R mode_load1 (.A(n11), .B(n9), .Y());
 NAND2xp5_ASAP7_75t_R mode_load2 (.A(n11), .B(n1), .Y());
 NAND2xp5_ASAP7_75t_R mode_load3 (.A(n11), .B(n2), .Y());
 NAND2xp5_ASAP7_75t_R mode_load4 (.A(n11), .B(n3), .Y());
 NAND2xp5_ASAP7_75t_R mode_load5 (.A(n11), .B(n7), .Y());
 NAND2xp5_ASAP7_75t_R mode_load6 (.A(n11), .B(n5), .Y());
 NAND2xp5_ASAP7_75t_R mode_load7 (.A(n11), .B(n6), .Y());
 NAND2xp5_ASAP7_75t_R mode_load8 (.A(n11), .B(n7), .Y());
 NAND2xp5_ASAP7_75t_R mode_load9 (.A(n11), .B(n8), .Y());
 NAND2xp5_ASAP7_75t_R mode_load10 (.A(n11), .B(n9), .Y());
 NAND2xp5_ASAP7_75t_R mode_load11 (.A(n11), .B(n1), .Y());
 NAND2xp5_ASAP7_75t_R mode_load12 (.A(n11), .B(n2), .Y());
 NAND2xp5_ASAP7_75t_R mode_load13 (.A(n11), .B(n3), .Y());
 NAND2xp5_ASAP7_75t_R mode_load14 (.A(n11), .B(n7), .Y());
 NAND2xp5_ASAP7_75t_R mode_load15 (.A(n11), .B(n5), .Y());
endmodule
