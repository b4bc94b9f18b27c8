// ============================================================================
// evaluator_equivalence.sv : slot evaluator against release 1.1
// ============================================================================

module evaluator_equivalence
  import render_pkg::*;
(
  input  logic                         pix_clk,
  input  logic [X_BITS-1:0]            in_x,
  input  logic [Y_BITS-1:0]            in_y,
  input  logic                         load,
  input  logic [1:0]                   load_kind,
  input  logic [3:0][PARAM_BITS-1:0]   load_param,
  input  logic [SCALE_BITS-1:0]        load_scale
);

  // ==========================================================================
  // Reset and fill
  // ==========================================================================

  // The slot gate is open through reset, which lasts RESET_CYCLES here. The
  // coverage is compared from the cycle in which both pipelines hold only
  // what entered after the reset.
  localparam int RESET_CYCLES = 4;
  localparam int FILL_CYCLES  = RESET_CYCLES + 8;

  logic [3:0] cycle = '0;
  logic       in_reset;
  logic       filled;

  assign in_reset = cycle < 4'(RESET_CYCLES);
  assign filled   = cycle == 4'(FILL_CYCLES);

  always_ff @(posedge pix_clk) begin
    if (!filled) begin
      cycle <= cycle + 4'd1;
    end
  end

  // ==========================================================================
  // Input register and slot registers, as in the tile
  // ==========================================================================

  logic [X_BITS-1:0]            x_s01;
  logic [Y_BITS-1:0]            y_s01;
  logic                         y_moved_s01;
  logic                         slot_load;
  logic [1:0]                   kind;
  logic [3:0][PARAM_BITS-1:0]   param;
  logic [SCALE_BITS-1:0]        scale;

  always_ff @(posedge pix_clk) begin
    x_s01       <= in_x;
    y_s01       <= in_y;
    y_moved_s01 <= in_y != y_s01;
  end

  assign slot_load = load | in_reset;

  always_ff @(posedge pix_clk) begin
    if (slot_load) begin
      kind  <= load_kind;
      param <= load_param;
      scale <= load_scale;
    end
  end

  // ==========================================================================
  // Both evaluators
  // ==========================================================================

  logic [COVERAGE_BITS-1:0] current_coverage;
  logic [COVERAGE_BITS-1:0] release_coverage;

  tile_evaluator current (
    .pix_clk      (pix_clk),
    .x_s01        (x_s01),
    .y_s01        (y_s01),
    .y_moved_s01  (y_moved_s01),
    .kind         (kind),
    .param        (param),
    .scale        (scale),
    .slot_load    (slot_load),
    .coverage_s08 (current_coverage)
  );

  tile_evaluator_release11 previous (
    .pix_clk      (pix_clk),
    .x_s01        (x_s01),
    .y_s01        (y_s01),
    .kind         (kind),
    .param        (param),
    .scale        (scale),
    .coverage_s08 (release_coverage)
  );

  // ==========================================================================
  // Coverage
  // ==========================================================================

  // Every pixel after the fill is compared, those that straddle a slot load
  // included
  logic load_changed;

  always_ff @(posedge pix_clk) begin
    load_changed <= slot_load;
  end

  always_comb begin
    if (filled) begin
      assert (current_coverage == release_coverage);
    end
  end

  // ==========================================================================
  // Stages, for the induction
  // ==========================================================================

  // The y side of release 1.2 holds its stages, so its registers must equal
  // those of release 1.1 in every cycle after the fill. Stages 6 and 7 hold
  // only while their kind does not read them.
  always_comb begin
    if (filled) begin
      assert (current.slot_changed == load_changed);
      assert (current.upper_x_s02 == previous.upper_x_s02);
      assert (current.lower_x_s02 == previous.lower_x_s02);
      assert (current.upper_y_s02 == previous.upper_y_s02);
      assert (current.lower_y_s02 == previous.lower_y_s02);
      assert (current.multiplicand_x_s03 == previous.multiplicand_x_s03);
      assert (current.multiplier_x_s03 == previous.multiplier_x_s03);
      assert (current.multiplicand_y_s03 == previous.multiplicand_y_s03);
      assert (current.multiplier_y_s03 == previous.multiplier_y_s03);
      assert (current.partial_x_low_s04 == previous.partial_x_low_s04);
      assert (current.partial_x_middle_s04 == previous.partial_x_middle_s04);
      assert (current.partial_x_high_s04 == previous.partial_x_high_s04);
      assert (current.partial_y_low_s04 == previous.partial_y_low_s04);
      assert (current.partial_y_middle_s04 == previous.partial_y_middle_s04);
      assert (current.partial_y_high_s04 == previous.partial_y_high_s04);
      assert (current.sum_s05 == previous.sum_s05);
      assert (current.value_s06 == previous.value_s06);
      if (kind == KIND_SWEEP) begin
        assert (current.edge_low_s06 == previous.edge_low_s06);
      end
      if (kind == KIND_CIRCLE) begin
        assert (current.term_low_s07 == previous.term_low_s07);
        assert (current.term_high_s07 == previous.term_high_s07);
      end
      assert (current.band_s07 == previous.band_s07);
    end
  end

endmodule
