// ============================================================================
// top_reset.sv : reset synchronizers and tile reset pipeline
// ============================================================================

module top_reset
  import render_pkg::*;
(
  input  logic             pix_clk,
  input  logic             ring_clk,
  input  logic             pix_rst_n,
  input  logic             ring_rst_n,
  output logic             pix_rst,
  output logic             ring_rst,
  output logic             ring_rst_pix,
  output logic [TILES-1:0] tile_rst
);

  logic pix_rst_n_sync;
  logic ring_rst_n_sync;
  logic ring_rst_n_pix_sync;
  logic [TILES-1:0] tile_rst_first;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  sync_2ff u_pix_sync (
    .clk (pix_clk),
    .d   (pix_rst_n),
    .q   (pix_rst_n_sync)
  );

  sync_2ff u_ring_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_n_sync)
  );

  sync_2ff u_ring_pix_sync (
    .clk (pix_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_n_pix_sync)
  );

  assign pix_rst      = !pix_rst_n_sync;
  assign ring_rst     = !ring_rst_n_sync;
  assign ring_rst_pix = !ring_rst_n_pix_sync;

  // ==========================================================================
  // Tile reset pipeline
  // ==========================================================================

  // Both stages have one copy per tile, because the sixteen tiles spread
  // over the whole width of the die.
  always_ff @(posedge pix_clk) begin
    tile_rst_first <= {TILES{pix_rst}};
    tile_rst       <= tile_rst_first;
  end

endmodule
