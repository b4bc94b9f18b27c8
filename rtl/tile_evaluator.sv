// ============================================================================
// tile_evaluator.sv : coverage of one object slot
// ============================================================================

module tile_evaluator
  import render_pkg::*;
(
  input  logic                             pix_clk,

  input  logic [X_BITS-1:0]                x_s01,
  input  logic [Y_BITS-1:0]                y_s01,
  input  logic                             y_moved_s01,

  input  logic [1:0]                       kind,
  input  logic [3:0][PARAM_BITS-1:0]       param,
  input  logic [SCALE_BITS-1:0]            scale,
  input  logic                             slot_load,

  output logic [COVERAGE_BITS-1:0]         coverage_s08
);

  // ==========================================================================
  // Widths
  // ==========================================================================

  localparam int SPAN_BITS         = 21;   // 16x + 16 and S15.4, signed
  localparam int MULTIPLICAND_BITS = 24;
  localparam int MULTIPLIER_BITS   = 14;
  localparam int SLICE_BITS        = 5;
  localparam int PARTIAL_BITS      = 30;
  localparam int SUM_BITS          = 39;
  localparam int ERROR_BITS        = 17;   // e within 16r, signed
  localparam int LIMIT_BITS        = 18;
  localparam int EDGE_BITS_WIDE    = 25;
  localparam int SCALE_HALF_BITS   = 10;   // k split over two partials
  localparam int TERM_BITS         = 28;
  localparam int TOTAL_BITS        = 38;

  localparam logic [COVERAGE_BITS-1:0] FULL = 9'd256;

  // ==========================================================================
  // Parameter fields
  // ==========================================================================

  logic signed [SPAN_BITS-1:0]       first_x;
  logic signed [SPAN_BITS-1:0]       first_y;
  logic signed [SPAN_BITS-1:0]       second_x;
  logic signed [SPAN_BITS-1:0]       second_y;
  logic        [RADIUS_BITS-1:0]     radius;
  logic        [RADIUS_SQ_BITS-1:0]  radius_sq;
  logic signed [NORMAL_BITS-1:0]     normal_x;
  logic signed [NORMAL_BITS-1:0]     normal_y;
  logic signed [EDGE_BITS-1:0]       edge_low;
  logic signed [EDGE_BITS-1:0]       edge_high;

  assign first_x   = SPAN_BITS'(signed'(param[0][POSITION_BITS-1:0]));
  assign first_y   = SPAN_BITS'(signed'(param[1][POSITION_BITS-1:0]));
  assign second_x  = SPAN_BITS'(signed'(param[2][POSITION_BITS-1:0]));
  assign second_y  = SPAN_BITS'(signed'(param[3][POSITION_BITS-1:0]));
  assign radius    = param[2][RADIUS_BITS-1:0];
  assign radius_sq = param[3][RADIUS_SQ_BITS-1:0];
  assign normal_x  = signed'(param[0][NORMAL_BITS-1:0]);
  assign normal_y  = signed'(param[1][NORMAL_BITS-1:0]);
  assign edge_low  = signed'(param[2][EDGE_BITS-1:0]);
  assign edge_high = signed'(param[3][EDGE_BITS-1:0]);

  // ==========================================================================
  // Enables of the y side
  // ==========================================================================

  // A y-side stage loads only when its inputs changed at the last edge:
  // the stage before it, or the slot's registers. Every other stage and the
  // x side load on every clock.
  logic slot_changed;
  logic y_update_s02;
  logic y_update_s03;
  logic y_loaded_s02;
  logic y_loaded_s03;

  always_ff @(posedge pix_clk) begin
    slot_changed <= slot_load;
    y_loaded_s02 <= y_update_s02;
    y_loaded_s03 <= y_update_s03;
  end

  assign y_update_s02 = y_moved_s01 | slot_changed;
  assign y_update_s03 = y_loaded_s02 | slot_changed;

  // ==========================================================================
  // Stage 2: pixel against the object's edges
  // ==========================================================================

  // Box: upper and lower end of the overlap. Circle: centre offset and its
  // negation, so that stage 3 needs no negation. Sweep: 2x + 1.
  function automatic logic signed [SPAN_BITS-1:0] span_upper(
    input logic [1:0]                  shape,
    input logic [X_BITS-1:0]           coordinate,
    input logic signed [SPAN_BITS-1:0] first,
    input logic signed [SPAN_BITS-1:0] second
  );
    logic signed [SPAN_BITS-1:0] pixel_low;
    logic signed [SPAN_BITS-1:0] pixel_high;
    logic signed [SPAN_BITS-1:0] pixel_centre;

    pixel_low    = signed'({4'b0, coordinate, 4'b0});
    pixel_high   = pixel_low + SPAN_BITS'(16);
    pixel_centre = pixel_low + SPAN_BITS'(8);

    case (shape)
      KIND_BOX:    return second < pixel_high ? second : pixel_high;
      KIND_CIRCLE: return pixel_centre - first;
      KIND_SWEEP:  return SPAN_BITS'({coordinate, 1'b1});
      default:     return '0;
    endcase
  endfunction

  function automatic logic signed [SPAN_BITS-1:0] span_lower(
    input logic [1:0]                  shape,
    input logic [X_BITS-1:0]           coordinate,
    input logic signed [SPAN_BITS-1:0] first
  );
    logic signed [SPAN_BITS-1:0] pixel_low;
    logic signed [SPAN_BITS-1:0] pixel_centre;

    pixel_low    = signed'({4'b0, coordinate, 4'b0});
    pixel_centre = pixel_low + SPAN_BITS'(8);

    case (shape)
      KIND_BOX:    return first > pixel_low ? first : pixel_low;
      KIND_CIRCLE: return first - pixel_centre;
      default:     return '0;
    endcase
  endfunction

  logic signed [SPAN_BITS-1:0] upper_x_s02;
  logic signed [SPAN_BITS-1:0] upper_y_s02;
  logic signed [SPAN_BITS-1:0] lower_x_s02;
  logic signed [SPAN_BITS-1:0] lower_y_s02;

  always_ff @(posedge pix_clk) begin
    upper_x_s02 <= span_upper(kind, x_s01, first_x, second_x);
    lower_x_s02 <= span_lower(kind, x_s01, first_x);
  end

  always_ff @(posedge pix_clk) begin
    if (y_update_s02) begin
      upper_y_s02 <= span_upper(kind, y_s01, first_y, second_y);
      lower_y_s02 <= span_lower(kind, y_s01, first_y);
    end
  end

  // ==========================================================================
  // Stage 3: multiplier operands
  // ==========================================================================

  function automatic logic [4:0] overlap(
    input logic signed [SPAN_BITS-1:0] upper,
    input logic signed [SPAN_BITS-1:0] lower
  );
    logic signed [SPAN_BITS:0] difference;

    difference = (SPAN_BITS+1)'(upper) - (SPAN_BITS+1)'(lower);
    if (difference < 0) begin
      return 5'd0;
    end
    if (difference > 16) begin
      return 5'd16;
    end
    return difference[4:0];
  endfunction

  function automatic logic [12:0] distance(
    input logic signed [SPAN_BITS-1:0] upper,
    input logic signed [SPAN_BITS-1:0] lower
  );
    logic signed [SPAN_BITS-1:0] magnitude;

    magnitude = upper < 0 ? lower : upper;
    return |magnitude[SPAN_BITS-1:13] ? 13'h1fff : magnitude[12:0];
  endfunction

  logic [4:0]  overlap_x;
  logic [4:0]  overlap_y;
  logic [12:0] distance_x;
  logic [12:0] distance_y;

  assign overlap_x  = overlap(upper_x_s02, lower_x_s02);
  assign overlap_y  = overlap(upper_y_s02, lower_y_s02);
  assign distance_x = distance(upper_x_s02, lower_x_s02);
  assign distance_y = distance(upper_y_s02, lower_y_s02);

  // The box's product ox * oy goes through the x multiplier alone. A circle
  // multiplies -d by d, so that stage 5 adds r^2 to both squares.
  logic signed [MULTIPLICAND_BITS-1:0] multiplicand_x_s03;
  logic signed [MULTIPLICAND_BITS-1:0] multiplicand_y_s03;
  logic        [MULTIPLIER_BITS-1:0]   multiplier_x_s03;
  logic        [MULTIPLIER_BITS-1:0]   multiplier_y_s03;

  always_ff @(posedge pix_clk) begin
    case (kind)
      KIND_BOX: begin
        multiplicand_x_s03 <= MULTIPLICAND_BITS'(overlap_x);
        multiplier_x_s03   <= MULTIPLIER_BITS'(overlap_y);
      end
      KIND_CIRCLE: begin
        multiplicand_x_s03 <= -MULTIPLICAND_BITS'(distance_x);
        multiplier_x_s03   <= MULTIPLIER_BITS'(distance_x);
      end
      KIND_SWEEP: begin
        multiplicand_x_s03 <= normal_x;
        multiplier_x_s03   <= upper_x_s02[MULTIPLIER_BITS-1:0];
      end
      default: begin
        multiplicand_x_s03 <= '0;
        multiplier_x_s03   <= '0;
      end
    endcase
  end

  always_ff @(posedge pix_clk) begin
    if (y_update_s03) begin
      case (kind)
        KIND_CIRCLE: begin
          multiplicand_y_s03 <= -MULTIPLICAND_BITS'(distance_y);
          multiplier_y_s03   <= MULTIPLIER_BITS'(distance_y);
        end
        KIND_SWEEP: begin
          multiplicand_y_s03 <= normal_y;
          multiplier_y_s03   <= upper_y_s02[MULTIPLIER_BITS-1:0];
        end
        default: begin
          multiplicand_y_s03 <= '0;
          multiplier_y_s03   <= '0;
        end
      endcase
    end
  end

  // ==========================================================================
  // Stage 4: partial products
  // ==========================================================================

  // Three slices of the multiplier keep each partial to five rows
  function automatic logic signed [PARTIAL_BITS-1:0] partial(
    input logic signed [MULTIPLICAND_BITS-1:0] multiplicand,
    input logic        [SLICE_BITS-1:0]        multiplier
  );
    return PARTIAL_BITS'(multiplicand) * signed'(PARTIAL_BITS'(multiplier));
  endfunction

  logic signed [PARTIAL_BITS-1:0] partial_x_low_s04;
  logic signed [PARTIAL_BITS-1:0] partial_x_middle_s04;
  logic signed [PARTIAL_BITS-1:0] partial_x_high_s04;
  logic signed [PARTIAL_BITS-1:0] partial_y_low_s04;
  logic signed [PARTIAL_BITS-1:0] partial_y_middle_s04;
  logic signed [PARTIAL_BITS-1:0] partial_y_high_s04;

  always_ff @(posedge pix_clk) begin
    partial_x_low_s04    <= partial(multiplicand_x_s03, multiplier_x_s03[SLICE_BITS-1:0]);
    partial_x_middle_s04 <= partial(multiplicand_x_s03, multiplier_x_s03[2*SLICE_BITS-1:SLICE_BITS]);
    partial_x_high_s04   <= partial(multiplicand_x_s03, SLICE_BITS'(multiplier_x_s03[MULTIPLIER_BITS-1:2*SLICE_BITS]));
  end

  always_ff @(posedge pix_clk) begin
    if (y_loaded_s03) begin
      partial_y_low_s04    <= partial(multiplicand_y_s03, multiplier_y_s03[SLICE_BITS-1:0]);
      partial_y_middle_s04 <= partial(multiplicand_y_s03, multiplier_y_s03[2*SLICE_BITS-1:SLICE_BITS]);
      partial_y_high_s04   <= partial(multiplicand_y_s03, SLICE_BITS'(multiplier_y_s03[MULTIPLIER_BITS-1:2*SLICE_BITS]));
    end
  end

  // ==========================================================================
  // Stage 5: sum of products
  // ==========================================================================

  // Circle: e = r^2 - dx^2 - dy^2. Sweep: the rounding half of s.
  logic signed [SUM_BITS-1:0] addend;

  always_comb begin
    case (kind)
      KIND_CIRCLE: addend = signed'(SUM_BITS'(radius_sq));
      KIND_SWEEP:  addend = SUM_BITS'(1) <<< 14;
      default:     addend = '0;
    endcase
  end

  logic signed [SUM_BITS-1:0] sum_s05;

  always_ff @(posedge pix_clk) begin
    sum_s05 <= addend
             + SUM_BITS'(partial_x_low_s04)
             + (SUM_BITS'(partial_x_middle_s04) <<< SLICE_BITS)
             + (SUM_BITS'(partial_x_high_s04) <<< 2 * SLICE_BITS)
             + SUM_BITS'(partial_y_low_s04)
             + (SUM_BITS'(partial_y_middle_s04) <<< SLICE_BITS)
             + (SUM_BITS'(partial_y_high_s04) <<< 2 * SLICE_BITS);
  end

  // ==========================================================================
  // Stage 6: error clamp and band ends
  // ==========================================================================

  logic signed [LIMIT_BITS-1:0]     limit;
  logic signed [ERROR_BITS-1:0]     error;
  logic signed [NORMAL_BITS-1:0]    position;
  logic signed [EDGE_BITS_WIDE-1:0] band_low;
  logic signed [EDGE_BITS_WIDE-1:0] band_high;

  assign limit = signed'({2'b0, radius, 4'b0});

  always_comb begin
    if (sum_s05 > SUM_BITS'(limit)) begin
      error = ERROR_BITS'(limit);
    end else if (sum_s05 < -SUM_BITS'(limit)) begin
      error = -ERROR_BITS'(limit);
    end else begin
      error = sum_s05[ERROR_BITS-1:0];
    end
  end

  assign position  = sum_s05[SUM_BITS-1:15];
  assign band_low  = EDGE_BITS_WIDE'(position) - EDGE_BITS_WIDE'(128);
  assign band_high = EDGE_BITS_WIDE'(position) + EDGE_BITS_WIDE'(128);

  // Circle and box results travel in value_s06. A sweep carries both ends of
  // its band.
  logic signed [EDGE_BITS_WIDE-1:0] value_s06;
  logic signed [EDGE_BITS_WIDE-1:0] edge_low_s06;

  always_ff @(posedge pix_clk) begin
    case (kind)
      KIND_BOX:    value_s06 <= EDGE_BITS_WIDE'(sum_s05[COVERAGE_BITS-1:0]);
      KIND_CIRCLE: value_s06 <= EDGE_BITS_WIDE'(error);
      KIND_SWEEP:  value_s06 <= band_high < EDGE_BITS_WIDE'(edge_high) ? band_high : EDGE_BITS_WIDE'(edge_high);
      default:     value_s06 <= '0;
    endcase
  end

  // Only a sweep reads the band's low end in stage 7. The kind of the next
  // clock is this one's unless the slot loads now, and then the register
  // takes what the present kind gives, as an ungated one would.
  always_ff @(posedge pix_clk) begin
    if (kind == KIND_SWEEP || slot_load) begin
      if (kind == KIND_SWEEP) begin
        edge_low_s06 <= band_low > EDGE_BITS_WIDE'(edge_low) ? band_low : EDGE_BITS_WIDE'(edge_low);
      end else begin
        edge_low_s06 <= '0;
      end
    end
  end

  // ==========================================================================
  // Stage 7: scale product and band width
  // ==========================================================================

  // The scale product is formed for every kind and used only by a circle,
  // which keeps the kind select out of the multiplier's path.
  function automatic logic signed [TERM_BITS-1:0] scaled(
    input logic signed [ERROR_BITS-1:0]      value,
    input logic        [SCALE_HALF_BITS-1:0] factor
  );
    return TERM_BITS'(value) * signed'(TERM_BITS'(factor));
  endfunction

  logic signed [TERM_BITS-1:0]      term_low_s07;
  logic signed [TERM_BITS-1:0]      term_high_s07;
  logic signed [EDGE_BITS_WIDE:0]   band_s07;

  always_ff @(posedge pix_clk) begin
    if (kind == KIND_CIRCLE || slot_load) begin
      term_low_s07  <= scaled(value_s06[ERROR_BITS-1:0], scale[SCALE_HALF_BITS-1:0]);
      term_high_s07 <= scaled(value_s06[ERROR_BITS-1:0], scale[SCALE_BITS-1:SCALE_HALF_BITS]);
    end
  end

  always_ff @(posedge pix_clk) begin
    if (kind == KIND_SWEEP) begin
      band_s07 <= (EDGE_BITS_WIDE+1)'(value_s06) - (EDGE_BITS_WIDE+1)'(edge_low_s06);
    end else begin
      band_s07 <= (EDGE_BITS_WIDE+1)'(value_s06);
    end
  end

  // ==========================================================================
  // Stage 8: coverage
  // ==========================================================================

  // 2^27 centres the edge on half coverage, 2^19 rounds
  localparam logic signed [TOTAL_BITS-1:0] CIRCLE_OFFSET = (TOTAL_BITS'(1) <<< 27) + (TOTAL_BITS'(1) <<< 19);

  function automatic logic [COVERAGE_BITS-1:0] saturate(
    input logic signed [TOTAL_BITS-1:0] value
  );
    if (value < 0) begin
      return '0;
    end
    if (value > signed'(TOTAL_BITS'(FULL))) begin
      return FULL;
    end
    return value[COVERAGE_BITS-1:0];
  endfunction

  logic signed [TOTAL_BITS-1:0] circle_total;

  assign circle_total = TOTAL_BITS'(term_low_s07) + (TOTAL_BITS'(term_high_s07) <<< SCALE_HALF_BITS) + CIRCLE_OFFSET;

  always_ff @(posedge pix_clk) begin
    case (kind)
      KIND_BOX:    coverage_s08 <= band_s07[COVERAGE_BITS-1:0];
      KIND_CIRCLE: coverage_s08 <= saturate(circle_total >>> 20);
      KIND_SWEEP:  coverage_s08 <= saturate(TOTAL_BITS'(band_s07));
      default:     coverage_s08 <= '0;
    endcase
  end

endmodule
