// ============================================================================
// table_bus_independence.sv : tables ignore the bus without a write
// ============================================================================

module table_bus_independence
  import render_pkg::*;
(
  (* gclk *)
  input  logic                                  formal_clk,
  input  logic                                  rst_next,
  input  logic                                  scan_en_next,
  input  logic                                  write_next,
  input  logic [CFG_ADDR_BITS-1:0]              addr_next,
  input  logic [CFG_DATA_BITS-1:0]              data_next
);

  // ==========================================================================
  // Pixel clock and the registered table bus
  // ==========================================================================

  // The gates latch their enable while pix_clk is low, so the clock is a
  // register of the solver's own step and the bus changes only after a
  // rising edge, as it does behind the tile's bus register.
  logic pix_clk = 1'b0;

  always_ff @(posedge formal_clk) begin
    pix_clk <= !pix_clk;
  end

  logic                         rst;
  logic                         scan_en;
  logic                         cfg_write;
  logic [CFG_ADDR_BITS-1:0]     cfg_addr;
  logic [CFG_DATA_BITS-1:0]     cfg_data;

  always_ff @(posedge pix_clk) begin
    rst       <= rst_next;
    scan_en   <= scan_en_next;
    cfg_write <= write_next;
    cfg_addr  <= addr_next;
    cfg_data  <= data_next;
  end

  // ==========================================================================
  // Tables
  // ==========================================================================

  logic [15:0][3*CHANNEL_BITS-1:0]          palette;
  logic [SEGMENTS-1:0][CFG_DATA_BITS-1:0]   segment;
  logic [OBJECTS-1:0][1:0]                  slot_kind;
  logic [OBJECTS-1:0][3*CHANNEL_BITS-1:0]   slot_color;
  logic [OBJECTS-1:0][3:0][PARAM_BITS-1:0]  slot_param;
  logic [OBJECTS-1:0][SCALE_BITS-1:0]       slot_scale;
  logic [OBJECTS-1:0]                       slot_load;

  tile_tables tables (
    .pix_clk    (pix_clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .palette    (palette),
    .segment    (segment),
    .slot_kind  (slot_kind),
    .slot_color (slot_color),
    .slot_param (slot_param),
    .slot_scale (slot_scale),
    .slot_load  (slot_load)
  );

  // ==========================================================================
  // Tables of the last cycle
  // ==========================================================================

  // Address and data are free in every cycle, so a table that holds while
  // neither write nor reset is asserted can't depend on them. Reset clears
  // every table whatever the bus holds.
  logic [15:0][3*CHANNEL_BITS-1:0]          held_palette;
  logic [SEGMENTS-1:0][CFG_DATA_BITS-1:0]   held_segment;
  logic [OBJECTS-1:0][1:0]                  held_kind;
  logic [OBJECTS-1:0][3*CHANNEL_BITS-1:0]   held_color;
  logic [OBJECTS-1:0][3:0][PARAM_BITS-1:0]  held_param;
  logic [OBJECTS-1:0][SCALE_BITS-1:0]       held_scale;
  logic                                     quiet;
  logic                                     cleared;
  logic                                     started = 1'b0;

  always_ff @(posedge pix_clk) begin
    held_palette <= palette;
    held_segment <= segment;
    held_kind    <= slot_kind;
    held_color   <= slot_color;
    held_param   <= slot_param;
    held_scale   <= slot_scale;
    quiet        <= !rst && !cfg_write;
    cleared      <= rst;
    started      <= 1'b1;
  end

  // ==========================================================================
  // Properties
  // ==========================================================================

  always_comb begin
    if (!rst && !cfg_write) begin
      assert (slot_load == '0);
    end
    if (started && quiet) begin
      assert (palette == held_palette);
      assert (segment == held_segment);
      assert (slot_kind == held_kind);
      assert (slot_color == held_color);
      assert (slot_param == held_param);
      assert (slot_scale == held_scale);
    end
    if (started && cleared) begin
      assert (palette == '0);
      assert (segment == '0);
      assert (slot_kind == {OBJECTS{KIND_NONE}});
      assert (slot_color == '0);
      assert (slot_param == '0);
      assert (slot_scale == '0);
    end
  end

endmodule
