// ============================================================================
// tile_curve.sv : segmented output curve of one channel
// ============================================================================

module tile_curve
  import render_pkg::*;
(
  input  logic                                    pix_clk,
  input  logic [CHANNEL_BITS-1:0]                 channel,
  input  logic [SEGMENTS-1:0][CFG_DATA_BITS-1:0]  segment,
  output logic [CODE_BITS-1:0]                    code_s19
);

  localparam int INDEX_WIDTH   = 5;
  localparam int OFFSET_BITS   = CHANNEL_BITS - 2;
  localparam int ROUNDING_BITS = 15;
  localparam int HALF_BITS     = SLOPE_BITS / 2;
  localparam int PARTIAL_BITS  = OFFSET_BITS + HALF_BITS;
  localparam int TOTAL_BITS    = OFFSET_BITS + SLOPE_BITS + 1;

  // ==========================================================================
  // Stage 15: segment, offset and segment word
  // ==========================================================================

  logic [INDEX_WIDTH-1:0] index;
  logic [OFFSET_BITS-1:0] offset;
  logic                   higher;

  // Index 2p + v[p-1] for a leading one at p, else v itself. The offset keeps
  // the bits below p - 1, which is every bit with a one at least two places
  // above it.
  always_comb begin
    index = {4'b0, channel[0]};
    for (int position = 1; position < CHANNEL_BITS; position++) begin
      if (channel[position]) begin
        index = {4'(position), channel[position-1]};
      end
    end

    higher = 1'b0;
    for (int position = CHANNEL_BITS - 1; position >= 2; position--) begin
      higher             = higher | channel[position];
      offset[position-2] = channel[position-2] & higher;
    end
  end

  logic [CFG_DATA_BITS-1:0] word;

  assign word = segment[index];

  logic [OFFSET_BITS-1:0] offset_s15;
  logic [CODE_BITS-1:0]   base_s15;
  logic [SLOPE_BITS-1:0]  slope_s15;
  logic [SHIFT_BITS-1:0]  shift_s15;

  always_ff @(posedge pix_clk) begin
    offset_s15 <= offset;
    base_s15   <= word[CODE_BITS-1:0];
    slope_s15  <= word[27:12];
    shift_s15  <= word[31:28];
  end

  // ==========================================================================
  // Stage 16: partial products
  // ==========================================================================

  logic [PARTIAL_BITS-1:0]  partial_low_s16;
  logic [PARTIAL_BITS-1:0]  partial_high_s16;
  logic [ROUNDING_BITS-1:0] rounding_s16;
  logic [CODE_BITS-1:0]     base_s16;
  logic [SHIFT_BITS-1:0]    shift_s16;

  always_ff @(posedge pix_clk) begin
    partial_low_s16  <= PARTIAL_BITS'(offset_s15) * PARTIAL_BITS'(slope_s15[HALF_BITS-1:0]);
    partial_high_s16 <= PARTIAL_BITS'(offset_s15) * PARTIAL_BITS'(slope_s15[SLOPE_BITS-1:HALF_BITS]);
    rounding_s16     <= shift_s15 == '0 ? '0 : ROUNDING_BITS'(1) << (shift_s15 - 1'b1);
    base_s16         <= base_s15;
    shift_s16        <= shift_s15;
  end

  // ==========================================================================
  // Stage 17: product and rounding
  // ==========================================================================

  logic [TOTAL_BITS-1:0] rounded_s17;
  logic [CODE_BITS-1:0]  base_s17;
  logic [SHIFT_BITS-1:0] shift_s17;

  always_ff @(posedge pix_clk) begin
    rounded_s17 <= TOTAL_BITS'(partial_low_s16)
                 + (TOTAL_BITS'(partial_high_s16) << HALF_BITS)
                 + TOTAL_BITS'(rounding_s16);
    base_s17    <= base_s16;
    shift_s17   <= shift_s16;
  end

  // ==========================================================================
  // Stage 18: shift
  // ==========================================================================

  logic [TOTAL_BITS-1:0] shifted;

  assign shifted = rounded_s17 >> shift_s17;

  logic [CODE_BITS-1:0] step_s18;
  logic                 overflow_s18;
  logic [CODE_BITS-1:0] base_s18;

  always_ff @(posedge pix_clk) begin
    step_s18     <= shifted[CODE_BITS-1:0];
    overflow_s18 <= |shifted[TOTAL_BITS-1:CODE_BITS];
    base_s18     <= base_s17;
  end

  // ==========================================================================
  // Stage 19: offset and saturate
  // ==========================================================================

  // The output register takes the last add, which leaves stage 18 with the
  // shifter alone.
  logic [CODE_BITS:0] code;

  assign code = (CODE_BITS+1)'(base_s18) + (CODE_BITS+1)'(step_s18);

  always_ff @(posedge pix_clk) begin
    code_s19 <= overflow_s18 || code[CODE_BITS] ? '1 : code[CODE_BITS-1:0];
  end

endmodule
