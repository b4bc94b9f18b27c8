// ============================================================================
// top_registers.sv : one port's software registers
// ============================================================================

module top_registers
  import render_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst,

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

  logic [1:0]  status;
  logic        write;
  logic        palette_hit;
  logic [3:0]  palette_entry;
  logic        object_hit;
  logic [1:0]  object_number;
  logic [2:0]  object_field;
  logic [31:0] read_value;
  logic        read_present;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  // Palette words are at 0x10 to 0x2F, two words an entry. Objects are at
  // 0x40 plus 0x10 an object, with eight words each.
  assign write         = access && access_write;
  assign palette_hit   = (access_offset[7:5] == 3'b000 && access_offset[4])
                      || (access_offset[7:5] == 3'b001 && !access_offset[4]);
  assign palette_entry = access_offset[4:1] ^ 4'b1000;
  assign object_number = access_offset[5:4];
  assign object_field  = access_offset[2:0];
  assign object_hit    = access_offset[7:6] == 2'b01 && !access_offset[3]
                      && (32'(object_number) < OBJECTS);

  // ==========================================================================
  // Control and timing registers
  // ==========================================================================

  // Software sets COMMIT and the load clears it; a set in the same cycle as
  // the clear is kept, so that the request is not lost. STATUS bits set by
  // hardware in the cycle of a software clear also stay set.
  always_ff @(posedge clk) begin
    if (rst) begin
      commit   <= 1'b0;
      status   <= '0;
      h_active <= '0;
      v_active <= '0;
      gamut    <= '0;
      curve    <= '0;
    end
    else begin
      if (write && access_offset == OFFSET_CONTROL && access_data[0]) begin
        commit <= 1'b1;
      end
      else if (commit_clear) begin
        commit <= 1'b0;
      end

      for (int bit_index = 0; bit_index < 2; bit_index++) begin
        if ((bit_index == 0 && load_late_set) || (bit_index == 1 && strobe_error_set)) begin
          status[bit_index] <= 1'b1;
        end
        else if (write && access_offset == OFFSET_STATUS && access_data[bit_index]) begin
          status[bit_index] <= 1'b0;
        end
      end

      if (write && access_offset == OFFSET_H_ACTIVE) begin
        h_active <= access_data[GROUP_BITS-1:0];
      end
      if (write && access_offset == OFFSET_V_ACTIVE) begin
        v_active <= access_data[Y_BITS-1:0];
      end
      if (write && access_offset == OFFSET_GAMUT) begin
        gamut <= access_data[1:0];
      end
      if (write && access_offset == OFFSET_CURVE) begin
        curve <= access_data[$clog2(CURVES)-1:0];
      end
    end
  end

  // ==========================================================================
  // Palette
  // ==========================================================================

  for (genvar entry = 0; entry < 16; entry++) begin : g_palette
    always_ff @(posedge clk) begin
      if (rst) begin
        palette[entry] <= '0;
      end
      else if (write && palette_hit && palette_entry == 4'(entry)) begin
        if (!access_offset[0]) begin
          palette[entry][47:16] <= access_data;
        end
        else begin
          palette[entry][15:0]  <= access_data[15:0];
        end
      end
    end
  end

  // ==========================================================================
  // Objects
  // ==========================================================================

  for (genvar object = 0; object < OBJECTS; object++) begin : g_object
    logic object_write;

    assign object_write = write && object_hit && object_number == 2'(object);

    always_ff @(posedge clk) begin
      if (rst) begin
        object_kind[object]     <= '0;
        object_priority[object] <= '0;
        object_color[object]    <= '0;
        object_param[object]    <= '0;
        object_velocity[object] <= '0;
      end
      else if (object_write) begin
        unique case (object_field)
          3'd0: begin
            object_kind[object]     <= access_data[1:0];
            object_priority[object] <= access_data[15:8];
          end
          3'd1: object_color[object][47:16]   <= access_data;
          3'd2: object_color[object][15:0]    <= access_data[15:0];
          3'd3: object_param[object][0]       <= access_data[PARAM_BITS-1:0];
          3'd4: object_param[object][1]       <= access_data[PARAM_BITS-1:0];
          3'd5: object_param[object][2]       <= access_data[PARAM_BITS-1:0];
          3'd6: object_param[object][3]       <= access_data[PARAM_BITS-1:0];
          default: object_velocity[object]    <= access_data;
        endcase
      end
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    read_value   = '0;
    read_present = 1'b1;
    if (palette_hit) begin
      read_value = access_offset[0] ? {16'd0, palette[palette_entry][15:0]}
                                    : palette[palette_entry][47:16];
    end
    else if (object_hit) begin
      unique case (object_field)
        3'd0:    read_value = {16'd0, object_priority[object_number], 6'd0, object_kind[object_number]};
        3'd1:    read_value = object_color[object_number][47:16];
        3'd2:    read_value = {16'd0, object_color[object_number][15:0]};
        3'd3:    read_value = 32'(object_param[object_number][0]);
        3'd4:    read_value = 32'(object_param[object_number][1]);
        3'd5:    read_value = 32'(object_param[object_number][2]);
        3'd6:    read_value = 32'(object_param[object_number][3]);
        default: read_value = object_velocity[object_number];
      endcase
    end
    else begin
      unique case (access_offset)
        OFFSET_CONTROL:  read_value = 32'(commit);
        OFFSET_STATUS:   read_value = 32'(status);
        OFFSET_H_ACTIVE: read_value = 32'(h_active);
        OFFSET_V_ACTIVE: read_value = 32'(v_active);
        OFFSET_GAMUT:    read_value = 32'(gamut);
        OFFSET_CURVE:    read_value = 32'(curve);
        default:         read_present = 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    read_data <= read_value;
    present   <= read_present;
  end

endmodule
