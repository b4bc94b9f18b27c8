// ============================================================================
// render_tile.sv : one pixel lane of the renderer
// ============================================================================

module render_tile
  import render_pkg::*;
(
  input  logic                          pix_clk,
  input  logic                          rst,

  input  logic [X_BITS-1:0]             in_x,
  input  logic [Y_BITS-1:0]             in_y,
  input  logic [INDEX_BITS-1:0]         in_index,

  input  logic                          cfg_write,
  input  logic [CFG_ADDR_BITS-1:0]      cfg_addr,
  input  logic [CFG_DATA_BITS-1:0]      cfg_data,

  output logic [PIXEL_BITS-1:0]         out_pixel,

  input  logic                          scan_en,
  // The chains are stitched into the netlist after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILE_SCAN_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_SCAN_CHAINS-1:0]   scan_out
);

  assign scan_out = '0;

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic [X_BITS-1:0]     x_s01;
  logic [Y_BITS-1:0]     y_s01;
  logic [INDEX_BITS-1:0] index_s01;
  logic                  y_moved_s01;

  // The evaluators' y side holds its stages while y_s01 and the slot keep
  // their values, which is most of a line.
  always_ff @(posedge pix_clk) begin
    x_s01       <= in_x;
    y_s01       <= in_y;
    index_s01   <= in_index;
    y_moved_s01 <= in_y != y_s01;
  end

  // ==========================================================================
  // Table bus register
  // ==========================================================================

  // The table bus and reset are registered at the pins, because their decode
  // and fanout to every table word would not fit behind the input budget
  logic                     table_rst;
  logic                     table_write;
  logic [CFG_ADDR_BITS-1:0] table_addr;
  logic [CFG_DATA_BITS-1:0] table_data;

  // Address and data are read only with table_write, so they load only with
  // a write.
  always_ff @(posedge pix_clk) begin
    table_rst <= rst;
    if (cfg_write) begin
      table_addr <= cfg_addr;
      table_data <= cfg_data;
    end
  end

  always_ff @(posedge pix_clk) begin
    if (rst) begin
      table_write <= 1'b0;
    end else begin
      table_write <= cfg_write;
    end
  end

  // ==========================================================================
  // Tables
  // ==========================================================================

  logic [15:0][3*CHANNEL_BITS-1:0]            palette;
  logic [SEGMENTS-1:0][CFG_DATA_BITS-1:0]     segment;
  logic [OBJECTS-1:0][1:0]                    slot_kind;
  logic [OBJECTS-1:0][3*CHANNEL_BITS-1:0]     slot_color;
  logic [OBJECTS-1:0][3:0][PARAM_BITS-1:0]    slot_param;
  logic [OBJECTS-1:0][SCALE_BITS-1:0]         slot_scale;
  logic [OBJECTS-1:0]                         slot_load;

  tile_tables tables (
    .pix_clk    (pix_clk),
    .rst        (table_rst),
    .scan_en    (scan_en),
    .cfg_write  (table_write),
    .cfg_addr   (table_addr),
    .cfg_data   (table_data),
    .palette    (palette),
    .segment    (segment),
    .slot_kind  (slot_kind),
    .slot_color (slot_color),
    .slot_param (slot_param),
    .slot_scale (slot_scale),
    .slot_load  (slot_load)
  );

  // ==========================================================================
  // Coverage, stages 2 to 8
  // ==========================================================================

  logic [OBJECTS-1:0][COVERAGE_BITS-1:0] coverage_s08;

  for (genvar slot = 0; slot < OBJECTS; slot++) begin : evaluator
    tile_evaluator slot_evaluator (
      .pix_clk      (pix_clk),
      .x_s01        (x_s01),
      .y_s01        (y_s01),
      .y_moved_s01  (y_moved_s01),
      .kind         (slot_kind[slot]),
      .param        (slot_param[slot]),
      .scale        (slot_scale[slot]),
      .slot_load    (slot_load[slot]),
      .coverage_s08 (coverage_s08[slot])
    );
  end

  // ==========================================================================
  // Compositor
  // ==========================================================================

  logic [3*CHANNEL_BITS-1:0] blend_color;

  tile_compositor compositor (
    .pix_clk      (pix_clk),
    .index_s01    (index_s01),
    .coverage_s08 (coverage_s08),
    .palette      (palette),
    .slot_color   (slot_color),
    .blend_color  (blend_color)
  );

  // ==========================================================================
  // Curve and output register
  // ==========================================================================

  logic [2:0][CODE_BITS-1:0] code_s19;

  for (genvar channel = 0; channel < 3; channel++) begin : curve
    tile_curve channel_curve (
      .pix_clk  (pix_clk),
      .channel  (blend_color[CHANNEL_BITS*channel +: CHANNEL_BITS]),
      .segment  (segment),
      .code_s19 (code_s19[channel])
    );
  end

  assign out_pixel = code_s19;

endmodule
