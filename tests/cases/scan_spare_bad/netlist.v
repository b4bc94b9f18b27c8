// ============================================================================
// netlist.v : a spare flop put into chain 1 after stitching
// ============================================================================

module render_tile (pix_clk,
    scan_en,
    in_index,
    scan_in,
    scan_out);
 input pix_clk;
 input scan_en;
 input [1:0] in_index;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire _01_;
 wire _02_;
 wire _03_;
 wire _04_;
 wire _05_;
 wire _06_;
 wire _07_;
 wire _08_;
 wire _09_;
 wire spare_i00_lo;

 SDFHx1_ASAP7_75t_R \tables.palette[0]$_SDFFE_PP0P_  (.CLK(pix_clk),
    .D(in_index[0]),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(_01_));
 SDFHx1_ASAP7_75t_R \tables.palette[1]$_SDFFE_PP0P_  (.CLK(pix_clk),
    .D(_01_),
    .SE(scan_en),
    .SI(_01_),
    .QN(_02_));
 SDFHx1_ASAP7_75t_R \compositor.base_s09[0]$_DFF_P_  (.CLK(pix_clk),
    .D(_02_),
    .SE(scan_en),
    .SI(_02_),
    .QN(_03_));
 BUFx2_ASAP7_75t_R output1 (.A(_03_),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \tables.palette[2]$_SDFFE_PP0P_  (.CLK(pix_clk),
    .D(in_index[1]),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(_04_));
 SDFHx1_ASAP7_75t_R \tables.palette[3]$_SDFFE_PP0P_  (.CLK(pix_clk),
    .D(_04_),
    .SE(scan_en),
    .SI(_04_),
    .QN(_05_));
 NAND2x1_ASAP7_75t_R _10_ (.A(_05_),
    .B(_03_),
    .Y(_06_));
 SDFHx1_ASAP7_75t_R \compositor.base_s09[1]$_DFF_P_  (.CLK(pix_clk),
    .D(_06_),
    .SE(scan_en),
    .SI(_08_),
    .QN(_07_));
 BUFx2_ASAP7_75t_R output2 (.A(_07_),
    .Y(scan_out[1]));

 TIELOx1_ASAP7_75t_R spare_i00_tielo (.L(spare_i00_lo));
 TIEHIx1_ASAP7_75t_R spare_i00_tiehi ();
 INVx2_ASAP7_75t_R spare_i00_inv_0 (.A(spare_i00_lo));
 SDFHx1_ASAP7_75t_R spare_i00_flop_0 (.CLK(pix_clk),
    .D(spare_i00_lo),
    .SE(spare_i00_lo),
    .SI(spare_i00_lo));
 SDFHx1_ASAP7_75t_R spare_i00_flop_1 (.CLK(pix_clk),
    .D(spare_i00_lo),
    .SE(spare_i00_lo),
    .SI(_05_),
    .QN(_09_));
 INVx1_ASAP7_75t_R hold1 (.A(_09_),
    .Y(_08_));
endmodule
