// ============================================================================
// top_table_loader.sv : per-frame table load of one port's tiles
// ============================================================================

module top_table_loader
  import render_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                                      clk,
  input  logic                                      rst,
  input  logic                                      start,
  output logic                                      busy,
  output logic                                      access_busy,
  output logic                                      commit_clear,

  // Register values
  input  logic                                      commit,
  input  logic                                      hold,
  input  logic [2:0]                                curve,
  input  logic [15:0][3*CHANNEL_BITS-1:0]           palette,
  input  logic [OBJECTS-1:0][1:0]                   object_kind,
  input  logic [OBJECTS-1:0][7:0]                   object_priority,
  input  logic [OBJECTS-1:0][3*CHANNEL_BITS-1:0]    object_color,
  input  logic [OBJECTS-1:0][3:0][PARAM_BITS-1:0]   object_param,
  input  logic [OBJECTS-1:0][31:0]                  object_velocity,

  // Gamut unit
  output logic                                      gamut_request,
  output logic [3*CHANNEL_BITS-1:0]                 gamut_color,
  input  logic                                      gamut_valid,
  input  logic [1:0]                                gamut_port,
  input  logic [3*CHANNEL_BITS-1:0]                 gamut_result,

  // Curve store
  output logic                                      curve_read,
  output logic [7:0]                                curve_address,
  input  logic [31:0]                               curve_data,

  // Tile table bus
  output logic                                      cfg_write,
  output logic [CFG_ADDR_BITS-1:0]                  cfg_addr,
  output logic [CFG_DATA_BITS-1:0]                  cfg_data
);

  // ==========================================================================
  // Schedule
  // ==========================================================================

  // The first word may reach the tiles only after the last pixel of a line
  // that ended as the frame strobe arrived has left them. Both drains and
  // lengths count from the cycle in which start is high.
  localparam int FULL_DRAIN    = TILE_LATENCY - 6;
  localparam int MOTION_DRAIN  = TILE_LATENCY - 2;

  // A full load runs in groups of four cycles, each starting in the port's
  // gamut slot: 16 palette groups, each with two curve words, then two
  // groups an object. A group's words go out during the following group.
  localparam int GROUPS        = CFG_WORDS_FULL / 4;
  localparam int FULL_CYCLES   = TILE_LATENCY + 6 + 4 * GROUPS;
  localparam int MOTION_WORDS  = 4 * OBJECTS;
  localparam int MOTION_CYCLES = TILE_LATENCY + 3 + MOTION_WORDS;

  logic                                 full;
  logic                                 held;
  logic                                 running;
  logic [7:0]                           counter;
  logic                                 last_cycle;
  logic [1:0]                           phase;
  logic [4:0]                           group;
  logic                                 fetch;
  logic                                 color_fetch;
  logic [4:0]                           fetch_group;
  logic [4:0]                           next_fetch_group;
  logic [1:0]                           next_fetch_slot;
  logic [1:0]                           fetch_object;
  logic [4:0]                           word_group;
  logic [4:0]                           next_word_group;
  logic [1:0]                           next_word_slot;
  logic [1:0]                           word_slot;
  logic [1:0]                           word_object;

  logic [OBJECTS-1:0][1:0]              sorted_object;
  logic [OBJECTS-1:0][1:0]              slot_object;
  logic [OBJECTS-1:0][1:0]              slot_kind;
  logic [OBJECTS-1:0][3:0][PARAM_BITS-1:0] working;
  logic [OBJECTS-1:0][SCALE_BITS-1:0]   slot_scale;

  logic                                 terms_next;
  logic                                 terms_start;
  logic [RADIUS_BITS-1:0]               terms_radius;
  logic [1:0]                           terms_slot;
  logic                                 terms_done;
  logic [RADIUS_SQ_BITS-1:0]            terms_square;
  logic [SCALE_BITS-1:0]                terms_scale;

  logic                                 motion_active;
  logic [3:0]                           motion_step;
  logic                                 motion_valid;
  logic [1:0]                           motion_slot;
  logic [1:0]                           motion_field;
  logic                                 motion_narrow;
  logic signed [PARAM_BITS-1:0]         motion_value;
  logic signed [PARAM_BITS-1:0]         motion_delta;
  logic [PARAM_BITS-1:0]                motion_sum;
  logic                                 moved_valid;
  logic [1:0]                           moved_slot;
  logic [1:0]                           moved_field;
  logic [PARAM_BITS-1:0]                moved_value;

  logic [3:0][1:0]                      slot_object_all;
  logic [3:0][1:0]                      slot_kind_all;
  logic [3:0][3:0][PARAM_BITS-1:0]      working_all;
  logic [3:0][SCALE_BITS-1:0]           scale_all;
  logic [3:0][1:0]                      kind_all;
  logic [3:0][3*CHANNEL_BITS-1:0]       color_all;
  logic [3:0][3:0][PARAM_BITS-1:0]      param_all;
  logic [3:0][31:0]                     velocity_all;

  logic                                 word_write;
  logic [1:0]                           bus_slot;
  logic [2:0]                           bus_field;
  logic                                 bus_hit;
  logic [CFG_ADDR_BITS-1:0]             word_addr;
  logic [CFG_DATA_BITS-1:0]             word_data;

  // Slot and object numbers are two bits wide, so every array read below
  // goes through a copy of four entries, the missing ones tied to zero.
  for (genvar index = 0; index < 4; index++) begin : g_entry
    if (index < OBJECTS) begin : g_present
      assign slot_object_all[index] = slot_object[index];
      assign slot_kind_all[index]   = slot_kind[index];
      assign working_all[index]     = working[index];
      assign scale_all[index]       = slot_scale[index];
      assign kind_all[index]        = object_kind[index];
      assign color_all[index]       = object_color[index];
      assign param_all[index]       = object_param[index];
      assign velocity_all[index]    = object_velocity[index];
    end
    else begin : g_absent
      assign slot_object_all[index] = '0;
      assign slot_kind_all[index]   = '0;
      assign working_all[index]     = '0;
      assign scale_all[index]       = '0;
      assign kind_all[index]        = '0;
      assign color_all[index]       = '0;
      assign param_all[index]       = '0;
      assign velocity_all[index]    = '0;
    end
  end

  // busy covers the L cycles of the load, from the cycle of start to the
  // last cycle. A register access performed in the last cycle takes effect
  // at the edge that ends the load, at which the load samples the old value,
  // so register accesses wait only until the last cycle.
  assign last_cycle   = full ? counter == 8'(FULL_CYCLES - 1) : counter == 8'(MOTION_CYCLES - 1);
  assign busy         = start || counter != '0;
  assign access_busy  = start || (counter != '0 && !last_cycle);
  assign commit_clear = start && commit;

  // The phase is the gamut unit's slot less the port number, kept here as
  // a counter of its own with the same reset, so that the slot register
  // does not fan out to every loader's word muxes.
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 2'(0 - PORT);
    end
    else begin
      phase <= phase + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      counter <= '0;
      full    <= 1'b0;
      held    <= 1'b0;
      running <= 1'b0;
      group   <= '0;
    end
    else begin
      if (start) begin
        counter <= 8'd1;
        full    <= commit;
        held    <= hold;
      end
      else if (counter != '0) begin
        if (last_cycle) begin
          counter <= '0;
        end
        else begin
          counter <= counter + 1'b1;
        end
      end

      if (start) begin
        group   <= '0;
      end
      else if (fetch && !running) begin
        running <= 1'b1;
        group   <= '0;
      end
      else if (running && phase == 2'd3) begin
        if (group == 5'(GROUPS)) begin
          running <= 1'b0;
        end
        group <= group + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Sort and circle terms
  // ==========================================================================

  top_priority_sort u_sort (
    .clk            (clk),
    .priority_value (object_priority),
    .slot_object    (sorted_object)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_object <= '0;
    end
    else if (full && counter == 8'd2) begin
      slot_object <= sorted_object;
    end
  end

  // The objects' circle terms are worked out one slot after another
  always_ff @(posedge clk) begin
    if (rst) begin
      terms_slot <= '0;
    end
    else if (full && counter == 8'd2) begin
      terms_slot <= '0;
    end
    else if (terms_done) begin
      slot_scale[terms_slot]  <= terms_scale;
      terms_slot              <= terms_slot + 1'b1;
    end
  end

  // Start and radius are registered, so that the slot's object lookup
  // does not reach the unit's loading muxes.
  assign terms_next = (full && counter == 8'd3) || (terms_done && terms_slot != 2'(OBJECTS - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      terms_start <= 1'b0;
    end
    else begin
      terms_start <= terms_next;
    end
    terms_radius <= param_all[slot_object_all[terms_done ? terms_slot + 1'b1 : terms_slot]][2][RADIUS_BITS-1:0];
  end

  top_circle_terms u_circle_terms (
    .clk           (clk),
    .rst           (rst),
    .start         (terms_start),
    .radius        (terms_radius),
    .done          (terms_done),
    .radius_square (terms_square),
    .scale         (terms_scale)
  );

  // ==========================================================================
  // Colour fetch for the gamut unit
  // ==========================================================================

  // The colour of group g is fetched two cycles before the port's slot,
  // because the gamut unit samples it one cycle ahead of the slot. The
  // conditions are those of the schedule's fetch one cycle later.
  assign fetch        = full && phase == 2'd3
                     && (running ? group < 5'(GROUPS - 1) : counter >= 8'(FULL_DRAIN) && group == '0);
  assign color_fetch  = full && phase == 2'd2
                     && (running ? group < 5'(GROUPS - 1) : counter >= 8'(FULL_DRAIN - 1) && group == '0);

  // The group to fetch, running ? group + 1 : 0, and its object follow the
  // group counter in registers of their own, like the word selects.
  assign next_fetch_group  = start ? (running ? 5'd1 : 5'd0)
                           : !running ? 5'd1
                           : (group == 5'(GROUPS)) ? 5'd0 : group + 5'd2;
  assign next_fetch_slot   = 2'((next_fetch_group - 5'd16) >> 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_group  <= '0;
      fetch_object <= '0;
    end
    else if (start || (fetch && !running) || (running && phase == 2'd3)) begin
      fetch_group  <= next_fetch_group;
      fetch_object <= slot_object_all[next_fetch_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gamut_request <= 1'b0;
    end
    else if (color_fetch) begin
      gamut_request <= fetch_group < 5'd16 || !fetch_group[0];
    end
    else if (phase == 2'd3) begin
      gamut_request <= 1'b0;
    end
  end

  // One register holds the colour for the gamut unit and then its result.
  // The unit samples the colour at the edge that brings the result, and
  // the words that send the result go out before the next colour is
  // fetched.
  always_ff @(posedge clk) begin
    if (color_fetch) begin
      if (fetch_group < 5'd16) begin
        gamut_color <= palette[fetch_group[3:0]];
      end
      else begin
        gamut_color <= color_all[fetch_object];
      end
    end
    else if (gamut_valid && gamut_port == 2'(PORT)) begin
      gamut_color <= gamut_result;
    end
  end

  // ==========================================================================
  // Curve store reads
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      curve_read <= 1'b0;
    end
    else begin
      curve_read <= running && group != '0 && group <= 5'd16 && (phase == 2'd0 || phase == 2'd1);
    end
    curve_address <= {curve, word_group[3:0], phase[0]};
  end

  // ==========================================================================
  // Full load words
  // ==========================================================================

  // The word selects follow the group one cycle ahead of their use, so
  // that the word muxes start from registers.
  assign next_word_group = (start || !running) ? 5'h1f : group;
  assign next_word_slot  = 2'((next_word_group - 5'd16) >> 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      word_group  <= 5'h1f;
      word_slot   <= '0;
      word_object <= '0;
    end
    else if (start || (fetch && !running) || (running && phase == 2'd3)) begin
      word_group  <= next_word_group;
      word_slot   <= next_word_slot;
      word_object <= slot_object_all[next_word_slot];
    end
  end

  always_comb begin
    word_write = running && group != '0;
    word_addr  = '0;
    word_data  = '0;
    if (word_group < 5'd16) begin
      unique case (phase)
        2'd0: begin
          word_addr = CFG_PALETTE_BASE + 8'({word_group[3:0], 1'b0});
          word_data = gamut_color[47:16];
        end
        2'd1: begin
          word_addr = CFG_PALETTE_BASE + 8'({word_group[3:0], 1'b1});
          word_data = {16'd0, gamut_color[15:0]};
        end
        default: begin
          word_addr = CFG_CURVE_BASE + 8'({word_group[3:0], phase[0]});
          word_data = curve_data;
        end
      endcase
    end
    else if (!word_group[0]) begin
      unique case (phase)
        2'd0: begin
          word_addr = CFG_OBJECT_BASE + 8'({word_slot, SLOT_COLOR_RG});
          word_data = gamut_color[47:16];
        end
        2'd1: begin
          word_addr = CFG_OBJECT_BASE + 8'({word_slot, SLOT_COLOR_B});
          word_data = {16'd0, gamut_color[15:0]};
        end
        2'd2: begin
          word_addr = CFG_OBJECT_BASE + 8'({word_slot, SLOT_KIND});
          word_data = 32'(kind_all[word_object]);
        end
        default: begin
          word_addr = CFG_OBJECT_BASE + 8'({word_slot, SLOT_P0});
          word_data = 32'(param_all[word_object][0]);
        end
      endcase
    end
    else begin
      unique case (phase)
        2'd0: begin
          word_addr = CFG_OBJECT_BASE + 8'({word_slot, SLOT_P1});
          word_data = 32'(param_all[word_object][1]);
        end
        2'd1: begin
          word_addr = CFG_OBJECT_BASE + 8'({word_slot, SLOT_P2});
          word_data = 32'(param_all[word_object][2]);
        end
        2'd2: begin
          word_addr = CFG_OBJECT_BASE + 8'({word_slot, SLOT_P3});
          word_data = (kind_all[word_object] == KIND_CIRCLE) ? 32'(working_all[word_slot][3])
                                                                : 32'(param_all[word_object][3]);
        end
        default: begin
          word_addr = CFG_OBJECT_BASE + 8'({word_slot, SLOT_SCALE});
          word_data = (kind_all[word_object] == KIND_CIRCLE) ? 32'(scale_all[word_slot]) : '0;
        end
      endcase
    end
  end

  // ==========================================================================
  // Motion
  // ==========================================================================

  // Boxes and circles move within S15.4 in bits [19:0], sweeps within
  // S15.8. Every other field is added to zero over the full width, which
  // leaves it as it is.
  assign motion_active = !full && counter >= 8'(MOTION_DRAIN) && counter < 8'(MOTION_DRAIN + MOTION_WORDS);
  assign motion_step   = 4'(counter - 8'(MOTION_DRAIN));

  always_ff @(posedge clk) begin
    logic [1:0]  step_slot;
    logic [1:0]  step_field;
    logic [1:0]  step_kind;
    logic [31:0] velocity;
    logic signed [PARAM_BITS-1:0] velocity_x;
    logic signed [PARAM_BITS-1:0] velocity_y;

    step_slot  = motion_step[3:2];
    step_field = motion_step[1:0];
    step_kind  = slot_kind_all[step_slot];
    velocity   = held ? '0 : velocity_all[slot_object_all[step_slot]];
    velocity_x = PARAM_BITS'(signed'(velocity[VELOCITY_BITS-1:0]));
    velocity_y = PARAM_BITS'(signed'(velocity[16 +: VELOCITY_BITS]));

    if (rst) begin
      motion_valid <= 1'b0;
    end
    else begin
      motion_valid <= motion_active;
    end
    motion_slot   <= step_slot;
    motion_field  <= step_field;
    motion_narrow <= step_kind == KIND_BOX || (step_kind == KIND_CIRCLE && !step_field[1]);
    motion_value  <= working_all[step_slot][step_field];
    motion_delta  <= '0;
    unique case (step_kind)
      KIND_BOX:    motion_delta <= step_field[0] ? velocity_y : velocity_x;
      KIND_CIRCLE: if (!step_field[1]) motion_delta <= step_field[0] ? velocity_y : velocity_x;
      KIND_SWEEP:  if (step_field[1]) motion_delta <= velocity_x <<< 4;
      default:     motion_delta <= '0;
    endcase
  end

  always_comb begin
    logic signed [POSITION_BITS:0] narrow;
    logic signed [PARAM_BITS:0]    wide;
    narrow = (POSITION_BITS+1)'(signed'(motion_value[POSITION_BITS-1:0]))
           + (POSITION_BITS+1)'(motion_delta);
    wide   = (PARAM_BITS+1)'(motion_value) + (PARAM_BITS+1)'(motion_delta);
    if (motion_narrow) begin
      if (narrow[POSITION_BITS] != narrow[POSITION_BITS-1]) begin
        motion_sum = PARAM_BITS'(signed'({narrow[POSITION_BITS], {(POSITION_BITS-1){!narrow[POSITION_BITS]}}}));
      end
      else begin
        motion_sum = PARAM_BITS'(signed'(narrow[POSITION_BITS-1:0]));
      end
    end
    else begin
      if (wide[PARAM_BITS] != wide[PARAM_BITS-1]) begin
        motion_sum = {wide[PARAM_BITS], {(PARAM_BITS-1){!wide[PARAM_BITS]}}};
      end
      else begin
        motion_sum = wide[PARAM_BITS-1:0];
      end
    end
  end

  // ==========================================================================
  // Working positions and slot kinds
  // ==========================================================================

  // Both kinds of load keep the words that they send, so the working copy
  // is written from the table bus register and not from the word muxes.
  // A circle's r * r enters P3 when it is worked out, ahead of the slot's
  // words, which then send it from here.
  assign bus_slot  = 2'(cfg_addr[4:3]);
  assign bus_field = cfg_addr[2:0];
  assign bus_hit   = cfg_write && cfg_addr[7:5] == CFG_OBJECT_BASE[7:5] && int'(bus_slot) < OBJECTS;

  always_ff @(posedge clk) begin
    if (rst) begin
      working   <= '0;
      slot_kind <= '0;
    end
    else begin
      if (terms_done) begin
        working[terms_slot][3] <= terms_square;
      end
      if (bus_hit && bus_field >= SLOT_P0 && bus_field <= SLOT_P3) begin
        working[bus_slot][bus_field - SLOT_P0] <= cfg_data[PARAM_BITS-1:0];
      end
      if (bus_hit && bus_field == SLOT_KIND) begin
        slot_kind[bus_slot] <= cfg_data[1:0];
      end
    end
  end

  // ==========================================================================
  // Table bus register
  // ==========================================================================

  // The moved value is registered before the table bus, because the
  // saturating add and the bus mux do not fit one cycle together.
  always_ff @(posedge clk) begin
    if (rst) begin
      moved_valid <= 1'b0;
    end
    else begin
      moved_valid <= motion_valid;
    end
    moved_slot  <= motion_slot;
    moved_field <= motion_field;
    moved_value <= motion_sum;
  end

  // A circle's radius word of a full load (P2: phase 1 of the slot's second
  // group, while no moved word is due) goes out with bit 3 set. The tile
  // clamps the edge distance to 16 times P2, which must reach 128 where the
  // scale saturates (radius 8 or less); for a larger radius the clamp lies
  // beyond the coverage's own limits, so a larger P2 changes nothing there.
  // A word of radius 0 is followed by a write of kind 0 (none) in place of
  // P3, whose data (r * r) is then zero. On the bus the radius word of 0 and
  // that of 8 are alike, so radius_sent keeps the radius's own bit 3, taken
  // from the object's register, as the word mux does. Between
  // loads the word selects rest on the absent slot 3, which reads object 0,
  // so radius_word also rises on words that are never written; a moved word
  // that follows one must keep its field, hence the moved_valid term. The
  // terms take their inputs where the metal-only change of release 1.4 can
  // reach them in time.
  logic [CFG_ADDR_BITS-1:0] bus_addr;
  logic [CFG_DATA_BITS-1:0] bus_data;
  logic                     radius_word;
  logic                     radius_sent;
  logic                     radius_zero;

  assign bus_addr    = moved_valid ? CFG_OBJECT_BASE + 8'({moved_slot, SLOT_P0}) + 8'(moved_field) : word_addr;
  assign bus_data    = moved_valid ? 32'(moved_value) : word_data;
  assign radius_word = !moved_valid && word_group[4] && word_group[0] && phase == 2'd1
                    && kind_all[word_object] == KIND_CIRCLE;
  assign radius_zero = radius_sent && !moved_valid && cfg_data[11:4] == '0 && cfg_data[2:0] == '0;

  always_ff @(posedge clk) begin
    radius_sent <= radius_word && !param_all[word_object][2][3];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_write <= 1'b0;
    end
    else begin
      cfg_write <= word_write || moved_valid;
    end
    cfg_addr <= {bus_addr[7:3], bus_addr[2] && !radius_zero, bus_addr[1] && !radius_zero, bus_addr[0]};
    cfg_data <= {bus_data[31:4], bus_data[3] || radius_word, bus_data[2:0]};
  end

endmodule
