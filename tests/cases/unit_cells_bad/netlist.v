// ============================================================================
// netlist.v : a register of no unit, a loop and a doubly driven net
// ============================================================================

module render_top(pix_clk, link0_frame_strobe, out0_valid);
  input pix_clk;
  input link0_frame_strobe;
  output out0_valid;
  wire _1_;
  wire _2_;
  wire _3_;
  wire _4_;
  wire _5_;
  FLOP \g_port[0].u_raster.frame_sample$_DFF_P_  (
    .CLK(pix_clk),
    .D(link0_frame_strobe),
    .QN(_1_)
  );
  FLOP \u_spare.flag$_DFF_P_  (
    .CLK(pix_clk),
    .D(_1_),
    .QN(_2_)
  );
  FLOP \u_output_registers.out_valid[0]$_DFF_P_  (
    .CLK(pix_clk),
    .D(_5_),
    .QN(out0_valid)
  );
  AND2 _6_ (
    .A(_2_),
    .B(_4_),
    .Y(_3_)
  );
  INV _7_ (
    .A(_3_),
    .Y(_4_)
  );
  INV _8_ (
    .A(_1_),
    .Y(_5_)
  );
  INV _9_ (
    .A(_2_),
    .Y(_5_)
  );
endmodule
