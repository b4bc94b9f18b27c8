// ============================================================================
// top_circle_terms.sv : sequential r * r and circle scale k
// ============================================================================

module top_circle_terms
  import render_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      start,
  input  logic [RADIUS_BITS-1:0]    radius,
  output logic                      done,
  output logic [RADIUS_SQ_BITS-1:0] radius_square,
  output logic [SCALE_BITS-1:0]     scale
);

  // k = floor((2^24 + r) / (2r)) fits 20 bits only for r of 9 or more, and
  // saturates below that. The division starts from the dividend's top five
  // bits, 10000, which are below 2r there.
  localparam int REMAINDER_BITS = RADIUS_BITS + 1;

  logic [RADIUS_BITS-1:0]    radius_value;
  logic [RADIUS_BITS-1:0]    multiplier;
  logic [RADIUS_SQ_BITS-1:0] addend;
  logic                      saturate;
  logic [4:0]                step;
  logic                      running;
  logic [REMAINDER_BITS-1:0] remainder;
  logic [SCALE_BITS-1:0]     dividend;
  logic [SCALE_BITS-1:0]     quotient;
  logic [REMAINDER_BITS:0]   shifted;
  logic [REMAINDER_BITS:0]   divisor;

  assign divisor = {1'b0, radius_value, 1'b0};
  assign shifted = {remainder, dividend[SCALE_BITS-1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      done    <= 1'b0;
    end
    else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
      end
      else if (running && step == 5'(SCALE_BITS - 1)) begin
        running <= 1'b0;
        done    <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      radius_value  <= radius;
      saturate      <= radius <= RADIUS_BITS'(8);
      step          <= '0;
      remainder     <= REMAINDER_BITS'(16);
      dividend      <= SCALE_BITS'(radius);
      quotient      <= '0;
      radius_square <= '0;
      multiplier    <= radius;
      addend        <= RADIUS_SQ_BITS'(radius);
    end
    else if (running) begin
      step     <= step + 1'b1;
      dividend <= dividend << 1;
      if (shifted >= divisor) begin
        remainder <= REMAINDER_BITS'(shifted - divisor);
        quotient  <= {quotient[SCALE_BITS-2:0], 1'b1};
      end
      else begin
        remainder <= REMAINDER_BITS'(shifted);
        quotient  <= {quotient[SCALE_BITS-2:0], 1'b0};
      end
      multiplier <= multiplier >> 1;
      addend     <= addend << 1;
      if (multiplier[0]) begin
        radius_square <= radius_square + addend;
      end
    end
  end

  assign scale = saturate ? '1 : quotient;

endmodule
