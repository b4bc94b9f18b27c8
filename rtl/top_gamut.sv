// ============================================================================
// top_gamut.sv : shared 3 x 3 gamut matrix in port time slots
// ============================================================================

module top_gamut
  import render_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  output logic [1:0]                            slot,
  input  logic [PORTS-1:0]                      request,
  input  logic [PORTS-1:0][3*CHANNEL_BITS-1:0]  request_color,
  input  logic [PORTS-1:0][1:0]                 request_gamut,
  output logic                                  result_valid,
  output logic [1:0]                            result_port,
  output logic [3*CHANNEL_BITS-1:0]             result_color
);

  localparam int PRODUCT_BITS = CHANNEL_BITS + 17;
  localparam int PARTIAL_BITS = CHANNEL_BITS + 9;
  localparam int SUM_BITS     = PRODUCT_BITS + 2;

  typedef logic signed [15:0] coefficient_t;

  logic                                   input_valid;
  logic [1:0]                             input_port;
  logic [2:0][2:0][15:0]                  input_coefficient;
  logic [2:0][CHANNEL_BITS-1:0]           input_channel;
  logic                                   product_valid;
  logic [1:0]                             product_port;
  logic [2:0][2:0][PARTIAL_BITS-1:0]      product_low;
  logic [2:0][2:0][PARTIAL_BITS-1:0]      product_high;

  // ==========================================================================
  // Matrices, Q14, rows give R, G and B out
  // ==========================================================================

  function automatic coefficient_t matrix(input logic [1:0] gamut, input int row, input int column);
    coefficient_t bt709 [3][3];
    coefficient_t p3 [3][3];
    bt709 = '{'{16'sd27205, -16'sd9628, -16'sd1194},
              '{-16'sd2041, 16'sd18561, -16'sd137},
              '{-16'sd297, -16'sd1648, 16'sd18329}};
    p3    = '{'{16'sd22013, -16'sd4623, -16'sd1006},
              '{-16'sd1070, 16'sd17626, -16'sd172},
              '{16'sd46, -16'sd321, 16'sd16659}};
    unique case (gamut)
      2'd0:    return bt709[row][column];
      2'd1:    return p3[row][column];
      default: return (row == column) ? 16'sd16384 : 16'sd0;
    endcase
  endfunction

  // ==========================================================================
  // Slot counter
  // ==========================================================================

  // Port p owns the unit in every cycle in which the slot equals p, so no
  // port's load waits for another's.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= '0;
    end
    else begin
      slot <= slot + 1'b1;
    end
  end

  // ==========================================================================
  // Input register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end
    else begin
      input_valid <= request[slot];
    end
    input_port       <= slot;
    for (int row = 0; row < 3; row++) begin
      for (int column = 0; column < 3; column++) begin
        input_coefficient[row][column] <= matrix(request_gamut[slot], row, column);
      end
    end
    input_channel[0] <= request_color[slot][47:32];
    input_channel[1] <= request_color[slot][31:16];
    input_channel[2] <= request_color[slot][15:0];
  end

  // ==========================================================================
  // Products
  // ==========================================================================

  // Each product is split at the coefficient's low byte into two 16 x 8
  // products, which fit the cycle where one 16 x 16 product does not.
  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end
    else begin
      product_valid <= input_valid;
    end
    product_port <= input_port;
    for (int row = 0; row < 3; row++) begin
      for (int column = 0; column < 3; column++) begin
        product_low[row][column]  <= PARTIAL_BITS'(input_channel[column] * input_coefficient[row][column][7:0]);
        product_high[row][column] <= PARTIAL_BITS'(signed'({1'b0, input_channel[column]}))
                                   * PARTIAL_BITS'(signed'(input_coefficient[row][column][15:8]));
      end
    end
  end

  // ==========================================================================
  // Sum, round and clamp
  // ==========================================================================

  always_ff @(posedge clk) begin
    logic signed [SUM_BITS-1:0] sum;
    if (rst) begin
      result_valid <= 1'b0;
    end
    else begin
      result_valid <= product_valid;
    end
    result_port <= product_port;
    for (int row = 0; row < 3; row++) begin
      sum = SUM_BITS'(1 << 13);
      for (int column = 0; column < 3; column++) begin
        sum = sum + SUM_BITS'(product_low[row][column])
            + (SUM_BITS'(signed'(product_high[row][column])) <<< 8);
      end
      if (sum[SUM_BITS-1]) begin
        result_color[(2-row)*CHANNEL_BITS +: CHANNEL_BITS] <= '0;
      end
      else if (sum[SUM_BITS-2:14+CHANNEL_BITS] != '0) begin
        result_color[(2-row)*CHANNEL_BITS +: CHANNEL_BITS] <= '1;
      end
      else begin
        result_color[(2-row)*CHANNEL_BITS +: CHANNEL_BITS] <= sum[14 +: CHANNEL_BITS];
      end
    end
  end

endmodule
