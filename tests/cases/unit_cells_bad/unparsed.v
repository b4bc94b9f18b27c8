// ============================================================================
// unparsed.v : a continuous assignment, which the counter does not read
// ============================================================================

module render_top(pix_clk, link0_frame_strobe, out0_valid);
  input pix_clk;
  input link0_frame_strobe;
  output out0_valid;
  wire _1_;
  FLOP \g_port[0].u_raster.frame_sample$_DFF_P_  (
    .CLK(pix_clk),
    .D(link0_frame_strobe),
    .QN(_1_)
  );
  assign out0_valid = _1_;
endmodule
