// ============================================================================
// tile_compositor.sv : background lookup and blend in slot order
// ============================================================================

module tile_compositor
  import render_pkg::*;
(
  input  logic                                        pix_clk,

  input  logic [INDEX_BITS-1:0]                       index_s01,
  input  logic [OBJECTS-1:0][COVERAGE_BITS-1:0]       coverage_s08,

  input  logic [15:0][3*CHANNEL_BITS-1:0]             palette,
  input  logic [OBJECTS-1:0][3*CHANNEL_BITS-1:0]      slot_color,

  output logic [3*CHANNEL_BITS-1:0]                   blend_color
);

  localparam int DIFFERENCE_BITS = CHANNEL_BITS + 1;
  localparam int PRODUCT_BITS    = DIFFERENCE_BITS + COVERAGE_BITS;
  localparam int SUM_BITS        = CHANNEL_BITS + 3;

  typedef logic [2:0][DIFFERENCE_BITS-1:0] difference_t;
  typedef logic [2:0][PRODUCT_BITS-1:0]    product_t;
  typedef logic [3*CHANNEL_BITS-1:0]       color_t;

  // ==========================================================================
  // Blend arithmetic
  // ==========================================================================

  function automatic difference_t difference(
    input color_t object,
    input color_t color
  );
    difference_t result;

    for (int channel = 0; channel < 3; channel++) begin
      result[channel] = DIFFERENCE_BITS'(object[CHANNEL_BITS*channel +: CHANNEL_BITS])
                      - DIFFERENCE_BITS'(color[CHANNEL_BITS*channel +: CHANNEL_BITS]);
    end
    return result;
  endfunction

  function automatic product_t product(
    input difference_t              delta,
    input logic [COVERAGE_BITS-1:0] coverage
  );
    product_t result;

    for (int channel = 0; channel < 3; channel++) begin
      result[channel] = PRODUCT_BITS'(signed'(delta[channel])) * signed'(PRODUCT_BITS'(coverage));
    end
    return result;
  endfunction

  function automatic color_t blend(
    input color_t   color,
    input product_t scaled
  );
    color_t                     result;
    logic signed [SUM_BITS-1:0] sum;

    for (int channel = 0; channel < 3; channel++) begin
      sum = signed'(SUM_BITS'(color[CHANNEL_BITS*channel +: CHANNEL_BITS]))
          + SUM_BITS'((signed'(scaled[channel]) + PRODUCT_BITS'(128)) >>> 8);
      if (sum < 0) begin
        result[CHANNEL_BITS*channel +: CHANNEL_BITS] = '0;
      end else if (sum[SUM_BITS-2:CHANNEL_BITS] != '0) begin
        result[CHANNEL_BITS*channel +: CHANNEL_BITS] = '1;
      end else begin
        result[CHANNEL_BITS*channel +: CHANNEL_BITS] = sum[CHANNEL_BITS-1:0];
      end
    end
    return result;
  endfunction

  // ==========================================================================
  // Background, stages 2 to 8
  // ==========================================================================

  // The index travels instead of the colour, and the palette is read in the
  // last evaluator stage to save about 400 flops.
  logic [INDEX_BITS-1:0] index_s02;
  logic [INDEX_BITS-1:0] index_s03;
  logic [INDEX_BITS-1:0] index_s04;
  logic [INDEX_BITS-1:0] index_s05;
  logic [INDEX_BITS-1:0] index_s06;
  logic [INDEX_BITS-1:0] index_s07;

  always_ff @(posedge pix_clk) begin
    index_s02 <= index_s01;
    index_s03 <= index_s02;
    index_s04 <= index_s03;
    index_s05 <= index_s04;
    index_s06 <= index_s05;
    index_s07 <= index_s06;
  end

  color_t      color_s08;
  difference_t difference_s08;

  always_ff @(posedge pix_clk) begin
    color_s08      <= palette[index_s07];
    difference_s08 <= difference(slot_color[0], palette[index_s07]);
  end

  // ==========================================================================
  // Slot 0, stages 9 and 10
  // ==========================================================================

  product_t    product_s09;
  color_t      base_s09;
  color_t      color_s10;

  always_ff @(posedge pix_clk) begin
    product_s09 <= product(difference_s08, coverage_s08[0]);
    base_s09    <= color_s08;
    color_s10   <= blend(base_s09, product_s09);
  end

  // ==========================================================================
  // Slot 1, stages 11 and 12
  // ==========================================================================

  if (OBJECTS > 1) begin : slot1
    logic [COVERAGE_BITS-1:0] coverage_s09;
    logic [COVERAGE_BITS-1:0] coverage_s10;
    difference_t              difference_s10;
    product_t                 product_s11;
    color_t                   base_s11;
    color_t                   color_s12;

    always_ff @(posedge pix_clk) begin
      coverage_s09   <= coverage_s08[1];
      coverage_s10   <= coverage_s09;
      difference_s10 <= difference(slot_color[1], blend(base_s09, product_s09));
      product_s11    <= product(difference_s10, coverage_s10);
      base_s11       <= color_s10;
      color_s12      <= blend(base_s11, product_s11);
    end
  end

  // ==========================================================================
  // Slot 2, stages 13 and 14
  // ==========================================================================

  if (OBJECTS > 2) begin : slot2
    logic [COVERAGE_BITS-1:0] coverage_s09;
    logic [COVERAGE_BITS-1:0] coverage_s10;
    logic [COVERAGE_BITS-1:0] coverage_s11;
    logic [COVERAGE_BITS-1:0] coverage_s12;
    difference_t              difference_s12;
    product_t                 product_s13;
    color_t                   base_s13;
    color_t                   color_s14;

    always_ff @(posedge pix_clk) begin
      coverage_s09   <= coverage_s08[2];
      coverage_s10   <= coverage_s09;
      coverage_s11   <= coverage_s10;
      coverage_s12   <= coverage_s11;
      difference_s12 <= difference(slot_color[2], blend(slot1.base_s11, slot1.product_s11));
      product_s13    <= product(difference_s12, coverage_s12);
      base_s13       <= slot1.color_s12;
      color_s14      <= blend(base_s13, product_s13);
    end
  end

  // ==========================================================================
  // Slot 3, stages 15 and 16
  // ==========================================================================

  if (OBJECTS > 3) begin : slot3
    logic [COVERAGE_BITS-1:0] coverage_s09;
    logic [COVERAGE_BITS-1:0] coverage_s10;
    logic [COVERAGE_BITS-1:0] coverage_s11;
    logic [COVERAGE_BITS-1:0] coverage_s12;
    logic [COVERAGE_BITS-1:0] coverage_s13;
    logic [COVERAGE_BITS-1:0] coverage_s14;
    difference_t              difference_s14;
    product_t                 product_s15;
    color_t                   base_s15;
    color_t                   color_s16;

    always_ff @(posedge pix_clk) begin
      coverage_s09   <= coverage_s08[3];
      coverage_s10   <= coverage_s09;
      coverage_s11   <= coverage_s10;
      coverage_s12   <= coverage_s11;
      coverage_s13   <= coverage_s12;
      coverage_s14   <= coverage_s13;
      difference_s14 <= difference(slot_color[3], blend(slot2.base_s13, slot2.product_s13));
      product_s15    <= product(difference_s14, coverage_s14);
      base_s15       <= slot2.color_s14;
      color_s16      <= blend(base_s15, product_s15);
    end
  end

  // ==========================================================================
  // Result of the last slot
  // ==========================================================================

  if (OBJECTS == 1) begin : result1
    assign blend_color = color_s10;
  end else if (OBJECTS == 2) begin : result2
    assign blend_color = slot1.color_s12;
  end else if (OBJECTS == 3) begin : result3
    assign blend_color = slot2.color_s14;
  end else begin : result4
    assign blend_color = slot3.color_s16;
  end

endmodule
