// ============================================================================
// top_strip_registers.sv : tile output registers in the strip
// ============================================================================

module top_strip_registers
  import render_pkg::*;
(
  input  logic                            clk,
  input  logic [TILES-1:0][PIXEL_BITS-1:0] tile_pixel,
  output logic [TILES-1:0][PIXEL_BITS-1:0] strip_pixel
);

  always_ff @(posedge clk) begin
    strip_pixel <= tile_pixel;
  end

endmodule
