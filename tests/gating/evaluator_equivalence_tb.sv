// ============================================================================
// evaluator_equivalence_tb.sv : slot evaluator against release 1.1, random
// ============================================================================

module evaluator_equivalence_tb;
  import render_pkg::*;

  // ==========================================================================
  // Run length and seed
  // ==========================================================================

  localparam int          COMPARED_CYCLES = 200_000;
  localparam int          RESET_CYCLES    = 4;
  localparam int          FILL_CYCLES     = RESET_CYCLES + 8;
  localparam int          REPORTED        = 10;
  localparam logic [63:0] DEFAULT_SEED    = 64'h5eed_0012_e7a1_0001;

  logic [63:0] seed = DEFAULT_SEED;

  initial begin
    void'($value$plusargs("seed=%h", seed));
  end

  // ==========================================================================
  // Clock and cycle count
  // ==========================================================================

  logic pix_clk = 1'b0;
  int   cycle   = 0;

  always #1 pix_clk = !pix_clk;

  always_ff @(posedge pix_clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Random words
  // ==========================================================================

  // Counter-based, so that every simulator draws the same stimulus
  function automatic logic [63:0] mix(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9e37_79b9_7f4a_7c15;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [63:0] draw(input int at, input int stream);
    return mix(seed ^ {32'(at), 32'(stream)});
  endfunction

  // ==========================================================================
  // Raster: runs of equal y
  // ==========================================================================

  logic [X_BITS-1:0] base_x;
  logic [Y_BITS-1:0] base_y;
  logic [X_BITS-1:0] in_x;
  logic [Y_BITS-1:0] in_y;
  int                run_left;

  initial begin
    base_x   = '0;
    base_y   = '0;
    in_x     = '0;
    in_y     = '0;
    run_left = 0;
  end

  always_ff @(posedge pix_clk) begin
    logic [63:0] word;
    word = draw(cycle, 1);

    // Window that the objects are placed around
    if (word[9:0] == '0) begin
      base_x <= X_BITS'(draw(cycle, 2));
      base_y <= Y_BITS'(draw(cycle, 3));
    end

    // Next pixel of the line, or a jump
    if (word[14:10] == '0) begin
      in_x <= X_BITS'(draw(cycle, 4));
    end else if (word[15]) begin
      in_x <= base_x + X_BITS'(word[22:16]);
    end else begin
      in_x <= in_x + X_BITS'(4);
    end

    // A new y at the end of each run, which may repeat the old one
    if (run_left == 0) begin
      case (word[25:24])
        2'd0: in_y <= in_y + Y_BITS'(1);
        2'd1: in_y <= base_y + Y_BITS'(word[34:28]);
        2'd2: in_y <= word[35] ? Y_BITS'(draw(cycle, 5)) : in_y;
        2'd3: in_y <= base_y + Y_BITS'(word[31:28]);
      endcase
      case (word[37:36])
        2'd0: run_left <= int'(word[39:38]);
        2'd1: run_left <= int'(word[45:40]);
        2'd2: run_left <= int'(word[49:40]);
        2'd3: run_left <= int'(word[51:40]);
      endcase
    end else begin
      run_left <= run_left - 1;
    end
  end

  // ==========================================================================
  // Object fields
  // ==========================================================================

  function automatic logic [PARAM_BITS-1:0] near_position(
    input logic [X_BITS-1:0] base,
    input logic [63:0]       word
  );
    logic signed [POSITION_BITS-1:0] position;
    position = signed'(POSITION_BITS'({base, 4'b0})) + POSITION_BITS'(signed'(word[12:0])) - POSITION_BITS'(512);
    return {word[63:60], position};
  endfunction

  typedef struct packed {
    logic [3:0][PARAM_BITS-1:0] param;
    logic [SCALE_BITS-1:0]      scale;
  } object_fields_t;

  // A well-formed object of one kind near the window, or random bits
  function automatic object_fields_t object_fields(
    input logic [1:0]        shape,
    input logic [X_BITS-1:0] window_x,
    input logic [Y_BITS-1:0] window_y,
    input int                at
  );
    object_fields_t              fields;
    logic [63:0]                 word [6];
    logic [RADIUS_BITS-1:0]      radius;
    logic signed [NORMAL_BITS-1:0] normal_x;
    logic signed [NORMAL_BITS-1:0] normal_y;
    logic signed [63:0]          centre;
    logic signed [EDGE_BITS-1:0] edge_low;
    logic signed [EDGE_BITS-1:0] edge_high;

    for (int index = 0; index < 6; index++) begin
      word[index] = draw(at, 16 + index);
    end

    fields.param[0] = PARAM_BITS'(word[0]);
    fields.param[1] = PARAM_BITS'(word[1]);
    fields.param[2] = PARAM_BITS'(word[2]);
    fields.param[3] = PARAM_BITS'(word[3]);
    fields.scale    = SCALE_BITS'(word[4]);
    if (word[5][3:0] == '0) begin
      return fields;
    end

    case (shape)
      KIND_BOX: begin
        fields.param[0] = near_position(window_x, word[0]);
        fields.param[1] = near_position(window_y, word[1]);
        fields.param[2] = PARAM_BITS'(fields.param[0] + PARAM_BITS'(word[2][10:0]));
        fields.param[3] = PARAM_BITS'(fields.param[1] + PARAM_BITS'(word[3][10:0]));
      end
      KIND_CIRCLE: begin
        radius          = word[5][8] ? RADIUS_BITS'(word[2][9:0]) : RADIUS_BITS'(word[2]);
        fields.param[0] = near_position(window_x, word[0]);
        fields.param[1] = near_position(window_y, word[1]);
        fields.param[2] = PARAM_BITS'(radius);
        fields.param[3] = PARAM_BITS'(radius * radius);
        fields.scale    = radius == '0 ? '1 : SCALE_BITS'((64'd1 << 23) / 64'(radius));
      end
      KIND_SWEEP: begin
        normal_x        = NORMAL_BITS'(signed'(word[0][22:0]));
        normal_y        = NORMAL_BITS'(signed'(word[1][22:0]));
        centre          = (64'(normal_x) * 64'(window_x + 64) + 64'(normal_y) * 64'(window_y + 64)) >>> 14;
        edge_low        = EDGE_BITS'(centre - 64'(word[2][13:0]));
        edge_high       = EDGE_BITS'(centre + 64'(word[3][13:0]));
        fields.param[0] = normal_x;
        fields.param[1] = normal_y;
        fields.param[2] = edge_low;
        fields.param[3] = edge_high;
      end
      default: begin
      end
    endcase
    return fields;
  endfunction

  // ==========================================================================
  // Slot loads
  // ==========================================================================

  // Loads come in bursts as the loader writes a slot word by word. Each load
  // changes the kind, one field or the whole object.
  logic                         load;
  int                           burst_left;
  logic                         in_reset;
  logic                         slot_load;
  logic [1:0]                   kind;
  logic [3:0][PARAM_BITS-1:0]   param;
  logic [SCALE_BITS-1:0]        scale;
  logic [1:0]                   next_kind;
  object_fields_t               next_fields;
  logic [63:0]                  load_word;

  initial begin
    load       = 1'b0;
    burst_left = 0;
  end

  always_ff @(posedge pix_clk) begin
    logic [63:0] word;
    word = draw(cycle, 8);
    if (burst_left > 0) begin
      load       <= word[1:0] != '0;
      burst_left <= burst_left - 1;
    end else if (word[6:2] == '0) begin
      load       <= 1'b1;
      burst_left <= int'(word[9:7]);
    end else begin
      load <= 1'b0;
    end
  end

  assign in_reset  = cycle < RESET_CYCLES;
  assign slot_load = load | in_reset;
  assign load_word = draw(cycle, 9);

  always_comb begin
    next_kind   = load_word[2] ? load_word[1:0] : kind;
    next_fields = object_fields(next_kind, in_x, in_y, cycle);
  end

  always_ff @(posedge pix_clk) begin
    if (slot_load) begin
      kind <= next_kind;
      case (load_word[6:4])
        3'd0, 3'd1: begin
          param <= next_fields.param;
          scale <= next_fields.scale;
        end
        3'd2: param[0] <= next_fields.param[0];
        3'd3: param[1] <= next_fields.param[1];
        3'd4: param[2] <= next_fields.param[2];
        3'd5: param[3] <= next_fields.param[3];
        3'd6: scale    <= next_fields.scale;
        3'd7: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Input register, as in the tile
  // ==========================================================================

  logic [X_BITS-1:0] x_s01;
  logic [Y_BITS-1:0] y_s01;
  logic              y_moved_s01;

  always_ff @(posedge pix_clk) begin
    x_s01       <= in_x;
    y_s01       <= in_y;
    y_moved_s01 <= in_y != y_s01;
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
  // Comparison on every cycle after the fill
  // ==========================================================================

  int mismatches = 0;
  int compared   = 0;
  int partial    = 0;
  int held       = 0;

  always @(posedge pix_clk) begin
    if (cycle >= FILL_CYCLES) begin
      compared++;
      if (current_coverage != '0 && current_coverage != 9'd256) begin
        partial++;
      end
      if (!current.y_update_s02) begin
        held++;
      end
      assert (current_coverage == release_coverage) else begin
        mismatches++;
        $error("cycle %0d: kind %0d coverage %0d, release 1.1 %0d", cycle, kind, current_coverage, release_coverage);
      end
    end

    if (compared == COMPARED_CYCLES || mismatches == REPORTED) begin
      $display("evaluator_equivalence_tb: %0d cycles compared, %0d differ, %0d partial coverage, %0d with the y side held",
               compared, mismatches, partial, held);
      $display("%s evaluator_equivalence_tb", mismatches == 0 ? "PASS" : "FAIL");
      $finish;
    end
  end

endmodule
