// ============================================================================
// scan_shift_tb.sv : shifts random bits through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

`ifdef SCAN_TOP
  localparam int CHAINS = 72;
`else
  localparam int CHAINS = 8;
`endif

  // Shift cycles, at least the longest chain and a margin, and the log of
  // every cycle's scan_in and scan_out
  int    cycles = 2048;
  string log_name = "scan_shift.log";

  // ==========================================================================
  // Design
  // ==========================================================================

  logic              pix_clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  render_top dut (
    .pix_clk              (pix_clk),
    .pix_rst_n            (1'b1),
    .link0_frame_strobe   (1'b0),
    .link0_line_strobe    (1'b0),
    .link1_frame_strobe   (1'b0),
    .link1_line_strobe    (1'b0),
    .link2_frame_strobe   (1'b0),
    .link2_line_strobe    (1'b0),
    .link3_frame_strobe   (1'b0),
    .link3_line_strobe    (1'b0),
    .load_axis_tdata      (64'd0),
    .load_axis_tvalid     (1'b0),
    .load_axis_tlast      (1'b0),
    .load_axis_tdest      (3'd0),
    .load_axis_tready     (),
    .out0_data            (),
    .out0_valid           (),
    .out0_line            (),
    .out0_frame           (),
    .out1_data            (),
    .out1_valid           (),
    .out1_line            (),
    .out1_frame           (),
    .out2_data            (),
    .out2_valid           (),
    .out2_line            (),
    .out2_frame           (),
    .out3_data            (),
    .out3_valid           (),
    .out3_line            (),
    .out3_frame           (),
    .ring_clk             (ring_clk),
    .ring_rst_n           (1'b1),
    .ring_in_data         (8'd0),
    .ring_in_valid        (1'b0),
    .ring_out_data        (),
    .ring_out_valid       (),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );
`else
  render_tile dut (
    .pix_clk              (pix_clk),
    .rst                  (1'b0),
    .in_x                 (13'd0),
    .in_y                 (13'd0),
    .in_index             (4'd0),
    .cfg_write            (1'b0),
    .cfg_addr             (8'd0),
    .cfg_data             (32'd0),
    .out_pixel            (),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );
`endif

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Both clocks run in phase at the shift period of 10 ns. Inputs change and
  // outputs are logged at the falling edge, so a chain of n flops shows the
  // bit logged at cycle k on its output at cycle k + n.
  int log_file;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("log=%s", log_name));
    log_file = $fopen(log_name, "w");
    if (log_file == 0) begin
      $fatal(1, "scan_shift_tb: cannot write %s", log_name);
    end
    $fdisplay(log_file, "chains %0d cycles %0d", CHAINS, cycles);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = $urandom_range(1, 0);
      end
      #1;
      $fdisplay(log_file, "%0d %b %b", cycle, scan_in, scan_out);
      #4 pix_clk = 1'b1;
      ring_clk = 1'b1;
      #5 pix_clk = 1'b0;
      ring_clk = 1'b0;
    end

    $fdisplay(log_file, "done");
    $fclose(log_file);
    $display("scan_shift_tb: %0d cycles on %0d chains logged to %s", cycles, CHAINS, log_name);
    $finish;
  end

endmodule
