// ============================================================================
// reset_sim_tb.sv : four-state reset of the renderer top
// ============================================================================

`timescale 1ns/1ps

module reset_sim_tb;

  import render_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  // Edge counts follow the interface specification, section 9: edge 1 is the
  // first rising edge that samples the reset low, and the logic is in reset
  // after edge 3.
  int  pix_reset_edges  = 8;
  int  ring_reset_edges = 4;
  int  check_from_edge  = 3;
  int  run_ring_edges   = 40;
  real pix_period       = 0.941;
  real ring_period      = 10.0;
  real ring_phase       = 3.3;

  int  errors     = 0;
  int  max_errors = 20;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic                        pix_clk = 1'b0;
  logic                        pix_rst_n = 1'b0;
  logic [PORT_DATA_BITS-1:0]   out0_data;
  logic                        out0_valid;
  logic                        out0_line;
  logic                        out0_frame;
  logic [PORT_DATA_BITS-1:0]   out1_data;
  logic                        out1_valid;
  logic                        out1_line;
  logic                        out1_frame;
  logic [PORT_DATA_BITS-1:0]   out2_data;
  logic                        out2_valid;
  logic                        out2_line;
  logic                        out2_frame;
  logic [PORT_DATA_BITS-1:0]   out3_data;
  logic                        out3_valid;
  logic                        out3_line;
  logic                        out3_frame;
  logic [PORTS-1:0]            frame_strobe = '0;
  logic [PORTS-1:0]            line_strobe = '0;
  logic [63:0]                 load_axis_tdata = '0;
  logic                        load_axis_tvalid = 1'b0;
  logic                        load_axis_tlast = 1'b0;
  logic [2:0]                  load_axis_tdest = '0;
  logic                        load_axis_tready;
  logic                        ring_clk = 1'b0;
  logic                        ring_rst_n = 1'b0;
  logic [7:0]                  ring_in_data = '0;
  logic                        ring_in_valid = 1'b0;
  logic [7:0]                  ring_out_data;
  logic                        ring_out_valid;
  logic                        scan_en = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0]  scan_in = '0;
  logic [TOP_SCAN_CHAINS-1:0]  scan_out;

  render_top dut (
    .pix_clk            (pix_clk),
    .pix_rst_n          (pix_rst_n),
    .out0_data          (out0_data),
    .out0_valid         (out0_valid),
    .out0_line          (out0_line),
    .out0_frame         (out0_frame),
    .out1_data          (out1_data),
    .out1_valid         (out1_valid),
    .out1_line          (out1_line),
    .out1_frame         (out1_frame),
    .out2_data          (out2_data),
    .out2_valid         (out2_valid),
    .out2_line          (out2_line),
    .out2_frame         (out2_frame),
    .out3_data          (out3_data),
    .out3_valid         (out3_valid),
    .out3_line          (out3_line),
    .out3_frame         (out3_frame),
    .link0_frame_strobe (frame_strobe[0]),
    .link0_line_strobe  (line_strobe[0]),
    .link1_frame_strobe (frame_strobe[1]),
    .link1_line_strobe  (line_strobe[1]),
    .link2_frame_strobe (frame_strobe[2]),
    .link2_line_strobe  (line_strobe[2]),
    .link3_frame_strobe (frame_strobe[3]),
    .link3_line_strobe  (line_strobe[3]),
    .load_axis_tdata    (load_axis_tdata),
    .load_axis_tvalid   (load_axis_tvalid),
    .load_axis_tlast    (load_axis_tlast),
    .load_axis_tdest    (load_axis_tdest),
    .load_axis_tready   (load_axis_tready),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_in_data       (ring_in_data),
    .ring_in_valid      (ring_in_valid),
    .ring_out_data      (ring_out_data),
    .ring_out_valid     (ring_out_valid),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  int pix_edges  = 0;
  int ring_edges = 0;

  initial begin
    void'($value$plusargs("pix_reset_edges=%d", pix_reset_edges));
    void'($value$plusargs("ring_reset_edges=%d", ring_reset_edges));
    void'($value$plusargs("check_from_edge=%d", check_from_edge));
    void'($value$plusargs("ring_phase_ns=%f", ring_phase));
  end

  always #(pix_period / 2.0) pix_clk = ~pix_clk;

  initial begin
    #(ring_phase);
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  // Both resets are low from time zero and rise half a cycle after the last
  // edge that must sample them low.
  always @(posedge pix_clk) begin
    pix_edges <= pix_edges + 1;
    if (pix_edges + 1 == pix_reset_edges)
      pix_rst_n <= #(pix_period / 2.0) 1'b1;
  end

  always @(posedge ring_clk) begin
    ring_edges <= ring_edges + 1;
    if (ring_edges + 1 == ring_reset_edges)
      ring_rst_n <= #(ring_period / 2.0) 1'b1;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Outputs are read at the falling edge, so each reading is the value that
  // the next rising edge samples.
  task automatic report(string name, string domain, int edge_count);
    errors++;
    if (errors <= max_errors)
      $display("reset_sim_tb: %s unknown before %s edge %0d (%0.3f ns)", name, domain, edge_count + 1, $realtime);
  endtask

  always @(negedge pix_clk) begin
    if (pix_edges >= check_from_edge) begin
      if ($isunknown(out0_valid) || $isunknown(out0_line) || $isunknown(out0_frame))
        report("out0 marks", "pix_clk", pix_edges);
      if ($isunknown(out1_valid) || $isunknown(out1_line) || $isunknown(out1_frame))
        report("out1 marks", "pix_clk", pix_edges);
      if ($isunknown(out2_valid) || $isunknown(out2_line) || $isunknown(out2_frame))
        report("out2 marks", "pix_clk", pix_edges);
      if ($isunknown(out3_valid) || $isunknown(out3_line) || $isunknown(out3_frame))
        report("out3 marks", "pix_clk", pix_edges);
      if ($isunknown(out0_data))
        report("out0_data", "pix_clk", pix_edges);
      if ($isunknown(out1_data))
        report("out1_data", "pix_clk", pix_edges);
      if ($isunknown(out2_data))
        report("out2_data", "pix_clk", pix_edges);
      if ($isunknown(out3_data))
        report("out3_data", "pix_clk", pix_edges);
      if ($isunknown(load_axis_tready))
        report("load_axis_tready", "pix_clk", pix_edges);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= check_from_edge) begin
      if ($isunknown(ring_out_valid))
        report("ring_out_valid", "ring_clk", ring_edges);
      if ($isunknown(ring_out_data))
        report("ring_out_data", "ring_clk", ring_edges);
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  initial begin
    wait (ring_edges == run_ring_edges);
    @(negedge ring_clk);
    $display("reset_sim_tb: %0d pix_clk and %0d ring_clk edges, resets %0d and %0d edges, checked from edge %0d",
             pix_edges, ring_edges, pix_reset_edges, ring_reset_edges, check_from_edge + 1);
    if (errors > 0) begin
      $error("reset_sim_tb: %0d unknown control outputs after reset", errors);
      $display("RESET SIM FAIL");
    end else begin
      $display("RESET SIM PASS");
    end
    $finish;
  end

endmodule
