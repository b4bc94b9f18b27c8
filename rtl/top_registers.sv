// ============================================================================
// top_registers.sv : one port's software registers
// ============================================================================

module top_registers
  import render_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst,
  input  logic                                      scan_en,

  // Ring access
  input  logic                                      access,
  input  logic                                      access_write,
  input  logic [7:0]                                access_offset,
  input  logic [31:0]                               access_data,
  output logic [31:0]                               read_data,
  output logic                                      present,

  // Hardware events
  input  logic                                      commit_clear,
  input  logic                                      load_late_set,
  input  logic                                      strobe_error_set,

  // Register values
  output logic                                      commit,
  output logic                                      hold,
  output logic [GROUP_BITS-1:0]                     h_active,
  output logic [Y_BITS-1:0]                         v_active,
  output logic [1:0]                                gamut,
  output logic [$clog2(CURVES)-1:0]                 curve,
  output logic [15:0][3*CHANNEL_BITS-1:0]           palette,
  output logic [OBJECTS-1:0][1:0]                   object_kind,
  output logic [OBJECTS-1:0][7:0]                   object_priority,
  output logic [OBJECTS-1:0][3*CHANNEL_BITS-1:0]    object_color,
  output logic [OBJECTS-1:0][3:0][PARAM_BITS-1:0]   object_param,
  output logic [OBJECTS-1:0][31:0]                  object_velocity
);

  localparam logic [7:0] OFFSET_CONTROL  = 8'h00;
  localparam logic [7:0] OFFSET_STATUS   = 8'h01;
  localparam logic [7:0] OFFSET_H_ACTIVE = 8'h02;
  localparam logic [7:0] OFFSET_V_ACTIVE = 8'h03;
  localparam logic [7:0] OFFSET_GAMUT    = 8'h04;
  localparam logic [7:0] OFFSET_CURVE    = 8'h05;
  localparam logic [7:0] OFFSET_PALETTE  = 8'h10;
  localparam logic [7:0] OFFSET_OBJECT   = 8'h40;

  logic [1:0]  status;
  logic        write;
  logic [31:0] write_value;
  logic [3:0]  gated_clk;
  logic [31:0] read_value;
  logic        read_present;

  logic               setting_select;
  logic [15:0]        palette_rg_select;
  logic [15:0]        palette_b_select;
  logic [OBJECTS-1:0] object_select;
  logic [7:0]         field_select;
  logic               known;

  // ==========================================================================
  // Word selects
  // ==========================================================================

  // The offset is decoded into registered one-hot selects, which both the
  // write enables and the read mux use. The ring access holds the offset
  // for a cycle before the access, so the selects are settled by then.
  always_ff @(posedge clk) begin
    setting_select <= access_offset[7:3] == '0;
    for (int entry = 0; entry < 16; entry++) begin
      palette_rg_select[entry] <= access_offset == OFFSET_PALETTE + 8'(2 * entry);
      palette_b_select[entry]  <= access_offset == OFFSET_PALETTE + 8'(2 * entry + 1);
    end
    for (int object = 0; object < OBJECTS; object++) begin
      object_select[object] <= access_offset[7:3] == OFFSET_OBJECT[7:3] + 5'(2 * object);
    end
    for (int field = 0; field < 8; field++) begin
      field_select[field] <= access_offset[2:0] == 3'(field);
    end
    known <= read_present;
  end

  // ==========================================================================
  // Write data
  // ==========================================================================

  // Every software register below sits behind a clock gate that opens on a
  // write hit or on reset, and takes this shared value. Reset therefore
  // costs one gate per data bit for the whole file, not one per flop.
  assign write       = access && access_write;
  assign write_value = rst ? '0 : access_data;

  // ==========================================================================
  // Control and status
  // ==========================================================================

  // Software sets COMMIT and the load clears it; a set in the same cycle as
  // the clear is kept, so that the request is not lost. STATUS bits set by
  // hardware in the cycle of a software clear also stay set.
  always_ff @(posedge clk) begin
    if (rst) begin
      commit <= 1'b0;
      hold   <= 1'b0;
      status <= '0;
    end
    else begin
      if (write && setting_select && field_select[OFFSET_CONTROL[2:0]]) begin
        hold <= access_data[1];
      end

      if (write && setting_select && field_select[OFFSET_CONTROL[2:0]] && access_data[0]) begin
        commit <= 1'b1;
      end
      else if (commit_clear) begin
        commit <= 1'b0;
      end

      for (int bit_index = 0; bit_index < 2; bit_index++) begin
        if ((bit_index == 0 && load_late_set) || (bit_index == 1 && strobe_error_set)) begin
          status[bit_index] <= 1'b1;
        end
        else if (write && setting_select && field_select[OFFSET_STATUS[2:0]] && access_data[bit_index]) begin
          status[bit_index] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Timing, gamut and curve
  // ==========================================================================

  for (genvar word = 0; word < 4; word++) begin : g_setting
    clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || (write && setting_select && field_select[OFFSET_H_ACTIVE[2:0] + 3'(word)])),
      .test_enable (scan_en),
      .gated_clk   (gated_clk[word])
    );
  end

  always_ff @(posedge gated_clk[0]) begin
    h_active <= write_value[GROUP_BITS-1:0];
  end

  always_ff @(posedge gated_clk[1]) begin
    v_active <= write_value[Y_BITS-1:0];
  end

  always_ff @(posedge gated_clk[2]) begin
    gamut <= write_value[1:0];
  end

  always_ff @(posedge gated_clk[3]) begin
    curve <= write_value[$clog2(CURVES)-1:0];
  end

  // ==========================================================================
  // Palette
  // ==========================================================================

  for (genvar entry = 0; entry < 16; entry++) begin : g_palette
    logic        rg_clk;
    logic        b_clk;
    logic [31:0] red_green;
    logic [15:0] blue;

    clock_gate u_rg_gate (
      .clk         (clk),
      .enable      (rst || (write && palette_rg_select[entry])),
      .test_enable (scan_en),
      .gated_clk   (rg_clk)
    );

    clock_gate u_b_gate (
      .clk         (clk),
      .enable      (rst || (write && palette_b_select[entry])),
      .test_enable (scan_en),
      .gated_clk   (b_clk)
    );

    always_ff @(posedge rg_clk) begin
      red_green <= write_value;
    end

    always_ff @(posedge b_clk) begin
      blue <= write_value[15:0];
    end

    assign palette[entry] = {red_green, blue};
  end

  // ==========================================================================
  // Objects
  // ==========================================================================

  for (genvar object = 0; object < OBJECTS; object++) begin : g_object
    logic [7:0]                  word_clk;
    logic [1:0]                  kind;
    logic [7:0]                  rank;
    logic [31:0]                 red_green;
    logic [15:0]                 blue;
    logic [3:0][PARAM_BITS-1:0]  param;
    logic [31:0]                 velocity;

    for (genvar field = 0; field < 8; field++) begin : g_field
      clock_gate u_gate (
        .clk         (clk),
        .enable      (rst || (write && object_select[object] && field_select[field])),
        .test_enable (scan_en),
        .gated_clk   (word_clk[field])
      );
    end

    always_ff @(posedge word_clk[0]) begin
      kind <= write_value[1:0];
      rank <= write_value[15:8];
    end

    always_ff @(posedge word_clk[1]) begin
      red_green <= write_value;
    end

    always_ff @(posedge word_clk[2]) begin
      blue <= write_value[15:0];
    end

    for (genvar field = 0; field < 4; field++) begin : g_param
      logic [PARAM_BITS-1:0] value;

      always_ff @(posedge word_clk[3 + field]) begin
        value <= write_value[PARAM_BITS-1:0];
      end

      assign param[field] = value;
    end

    always_ff @(posedge word_clk[7]) begin
      velocity <= write_value;
    end

    assign object_kind[object]     = kind;
    assign object_priority[object] = rank;
    assign object_color[object]    = {red_green, blue};
    assign object_param[object]    = param;
    assign object_velocity[object] = velocity;
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  // The presence decode reads the offset, and the data mux only the
  // registered selects.
  always_comb begin
    read_present = 1'b0;
    if (access_offset[7:3] == '0 && access_offset[2:0] <= OFFSET_CURVE[2:0]) begin
      read_present = 1'b1;
    end
    if ((access_offset[7:5] == 3'b000 && access_offset[4])
        || (access_offset[7:5] == 3'b001 && !access_offset[4])) begin
      read_present = 1'b1;
    end
    for (int object = 0; object < OBJECTS; object++) begin
      if (access_offset[7:4] == 4'(4 + object) && !access_offset[3]) begin
        read_present = 1'b1;
      end
    end
  end

  always_comb begin
    read_value = '0;
    if (setting_select) begin
      read_value = read_value
                 | ({32{field_select[OFFSET_CONTROL[2:0]]}}  & 32'({hold, commit}))
                 | ({32{field_select[OFFSET_STATUS[2:0]]}}   & 32'(status))
                 | ({32{field_select[OFFSET_H_ACTIVE[2:0]]}} & 32'(h_active))
                 | ({32{field_select[OFFSET_V_ACTIVE[2:0]]}} & 32'(v_active))
                 | ({32{field_select[OFFSET_GAMUT[2:0]]}}    & 32'(gamut))
                 | ({32{field_select[OFFSET_CURVE[2:0]]}}    & 32'(curve));
    end

    for (int entry = 0; entry < 16; entry++) begin
      read_value = read_value
                 | ({32{palette_rg_select[entry]}} & palette[entry][47:16])
                 | ({32{palette_b_select[entry]}}  & {16'd0, palette[entry][15:0]});
    end

    for (int object = 0; object < OBJECTS; object++) begin
      if (object_select[object]) begin
        read_value = read_value
                   | ({32{field_select[0]}} & {16'd0, object_priority[object], 6'd0, object_kind[object]})
                   | ({32{field_select[1]}} & object_color[object][47:16])
                   | ({32{field_select[2]}} & {16'd0, object_color[object][15:0]})
                   | ({32{field_select[3]}} & 32'(object_param[object][0]))
                   | ({32{field_select[4]}} & 32'(object_param[object][1]))
                   | ({32{field_select[5]}} & 32'(object_param[object][2]))
                   | ({32{field_select[6]}} & 32'(object_param[object][3]))
                   | ({32{field_select[7]}} & object_velocity[object]);
      end
    end
  end

  always_ff @(posedge clk) begin
    read_data <= read_value;
    present   <= known;
  end

endmodule
