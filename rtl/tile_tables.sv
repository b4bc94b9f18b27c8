// ============================================================================
// tile_tables.sv : palette, curve and object slot registers
// ============================================================================

module tile_tables
  import render_pkg::*;
(
  input  logic                                           pix_clk,
  input  logic                                           rst,
  input  logic                                           scan_en,

  input  logic                                           cfg_write,
  input  logic [CFG_ADDR_BITS-1:0]                       cfg_addr,
  input  logic [CFG_DATA_BITS-1:0]                       cfg_data,

  output logic [15:0][3*CHANNEL_BITS-1:0]                palette,
  output logic [SEGMENTS-1:0][CFG_DATA_BITS-1:0]         segment,
  output logic [OBJECTS-1:0][1:0]                        slot_kind,
  output logic [OBJECTS-1:0][3*CHANNEL_BITS-1:0]         slot_color,
  output logic [OBJECTS-1:0][3:0][PARAM_BITS-1:0]        slot_param,
  output logic [OBJECTS-1:0][SCALE_BITS-1:0]             slot_scale,
  output logic [OBJECTS-1:0]                             slot_load
);

  // ==========================================================================
  // Bank decode
  // ==========================================================================

  logic palette_hit;
  logic curve_hit;
  logic palette_clk;
  logic curve_clk;

  assign palette_hit = cfg_addr[7:5] == CFG_PALETTE_BASE[7:5];
  assign curve_hit   = cfg_addr[7:5] == CFG_CURVE_BASE[7:5];

  // Reset opens every gate, because the table flops have no reset pin and
  // clear only on a clock edge
  clock_gate palette_gate (
    .clk         (pix_clk),
    .enable      ((cfg_write & palette_hit) | rst),
    .test_enable (scan_en),
    .gated_clk   (palette_clk)
  );

  clock_gate curve_gate (
    .clk         (pix_clk),
    .enable      ((cfg_write & curve_hit) | rst),
    .test_enable (scan_en),
    .gated_clk   (curve_clk)
  );

  // ==========================================================================
  // Palette
  // ==========================================================================

  for (genvar entry = 0; entry < 16; entry++) begin : palette_entry
    logic write_rg;
    logic write_b;

    assign write_rg = cfg_write && cfg_addr == CFG_PALETTE_BASE + 8'(2 * entry);
    assign write_b  = cfg_write && cfg_addr == CFG_PALETTE_BASE + 8'(2 * entry + 1);

    always_ff @(posedge palette_clk) begin
      if (rst) begin
        palette[entry] <= '0;
      end else begin
        if (write_rg) begin
          palette[entry][47:16] <= cfg_data;
        end
        if (write_b) begin
          palette[entry][15:0] <= cfg_data[15:0];
        end
      end
    end
  end

  // ==========================================================================
  // Curve segments
  // ==========================================================================

  for (genvar index = 0; index < SEGMENTS; index++) begin : curve_segment
    logic write_word;

    assign write_word = cfg_write && cfg_addr == CFG_CURVE_BASE + 8'(index);

    always_ff @(posedge curve_clk) begin
      if (rst) begin
        segment[index] <= '0;
      end else if (write_word) begin
        segment[index] <= cfg_data;
      end
    end
  end

  // ==========================================================================
  // Object slots
  // ==========================================================================

  for (genvar slot = 0; slot < OBJECTS; slot++) begin : object_slot
    logic                            slot_hit;
    logic                            slot_clk;
    logic [7:0]                      word;
    logic [1:0]                      kind;
    logic [3*CHANNEL_BITS-1:0]       color;
    logic [3:0][PARAM_BITS-1:0]      param;
    logic [SCALE_BITS-1:0]           scale;

    assign slot_hit = cfg_addr[7:3] == CFG_OBJECT_BASE[7:3] + 5'(slot);
    assign word     = cfg_write && slot_hit ? 8'b1 << cfg_addr[2:0] : 8'b0;

    assign slot_load[slot] = (cfg_write & slot_hit) | rst;

    clock_gate slot_gate (
      .clk         (pix_clk),
      .enable      (slot_load[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (rst) begin
        kind  <= KIND_NONE;
        color <= '0;
        param <= '0;
        scale <= '0;
      end else begin
        if (word[SLOT_KIND]) begin
          kind <= cfg_data[1:0];
        end
        if (word[SLOT_COLOR_RG]) begin
          color[47:16] <= cfg_data;
        end
        if (word[SLOT_COLOR_B]) begin
          color[15:0] <= cfg_data[15:0];
        end
        if (word[SLOT_P0]) begin
          param[0] <= cfg_data[PARAM_BITS-1:0];
        end
        if (word[SLOT_P1]) begin
          param[1] <= cfg_data[PARAM_BITS-1:0];
        end
        if (word[SLOT_P2]) begin
          param[2] <= cfg_data[PARAM_BITS-1:0];
        end
        if (word[SLOT_P3]) begin
          param[3] <= cfg_data[PARAM_BITS-1:0];
        end
        if (word[SLOT_SCALE]) begin
          scale <= cfg_data[SCALE_BITS-1:0];
        end
      end
    end

    assign slot_kind[slot]  = kind;
    assign slot_color[slot] = color;
    assign slot_param[slot] = param;
    assign slot_scale[slot] = scale;
  end

endmodule
