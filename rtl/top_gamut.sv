// ============================================================================
// top_gamut.sv : shared 3 x 3 gamut matrix in port time slots
// ============================================================================

module top_gamut
  import render_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic [PORTS-1:0]                      request,
  input  logic [PORTS-1:0][3*CHANNEL_BITS-1:0]  request_color,
  input  logic [PORTS-1:0][1:0]                 request_gamut,
  output logic                                  result_valid,
  output logic [1:0]                            result_port,
  output logic [3*CHANNEL_BITS-1:0]             result_color
);

  localparam int NIBBLES      = 4;
  localparam int NIBBLE_BITS  = CHANNEL_BITS + 4;
  localparam int TOP_BITS     = CHANNEL_BITS + 5;
  localparam int LOW_BITS     = CHANNEL_BITS + 8;
  localparam int HIGH_BITS    = CHANNEL_BITS + 9;
  localparam int SUM_BITS     = CHANNEL_BITS + 19;

  typedef logic signed [15:0] coefficient_t;

  logic [1:0]                                     slot;
  logic [1:0]                                     select;
  logic                                           input_valid;
  logic [1:0]                                     input_port;
  logic [2:0][2:0][1:0]                           input_gamut;
  logic [2:0][2:0][CHANNEL_BITS-1:0]              input_channel;
  logic                                           partial_valid;
  logic [1:0]                                     partial_port;
  logic [2:0][2:0][NIBBLES-2:0][NIBBLE_BITS-1:0]  partial_low;
  logic [2:0][2:0][TOP_BITS-1:0]                  partial_top;
  logic                                           product_valid;
  logic [1:0]                                     product_port;
  logic [2:0][2:0][LOW_BITS-1:0]                  product_low;
  logic [2:0][2:0][HIGH_BITS-1:0]                 product_high;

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

  // The input register takes the port whose slot starts at this edge, so
  // a loader presents its colour in the cycle before that, two cycles before
  // its own slot. This leaves room for the products' second stage without
  // moving the result.
  assign select = slot + 1'b1;

  // Each stage's data loads only with a valid entry. The loaders read the
  // result only with result_valid, so the data of an idle stage goes unread.
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end
    else begin
      input_valid <= request[select];
    end
    if (request[select]) begin
      input_port  <= select;
      input_gamut <= {9{request_gamut[select]}};
      for (int row = 0; row < 3; row++) begin
        input_channel[row][0] <= request_color[select][47:32];
        input_channel[row][1] <= request_color[select][31:16];
        input_channel[row][2] <= request_color[select][15:0];
      end
    end
  end

  // ==========================================================================
  // Partial products
  // ==========================================================================

  // Each product is split at the coefficient's nibbles into four 16 x 4
  // products. The top nibble carries the sign. The next stage joins them
  // into the low and high byte's products, and the sum adds those. Each
  // row has its own copy of the channels, and each product its own copy of
  // the gamut select, to keep the fan-out of the input register low.
  //
  // The coefficient is held as plain bits, because one SystemVerilog reader
  // sign-extends a part-select of a signed typedef variable, against the
  // standard, and so turned the low nibbles negative.
  always_ff @(posedge clk) begin
    logic [15:0] coefficient;
    if (rst) begin
      partial_valid <= 1'b0;
    end
    else begin
      partial_valid <= input_valid;
    end
    if (input_valid) begin
      partial_port <= input_port;
      for (int row = 0; row < 3; row++) begin
        for (int column = 0; column < 3; column++) begin
          coefficient = matrix(input_gamut[row][column], row, column);
          for (int nibble = 0; nibble < NIBBLES - 1; nibble++) begin
            partial_low[row][column][nibble] <= NIBBLE_BITS'(input_channel[row][column])
                                              * NIBBLE_BITS'(coefficient[4*nibble +: 4]);
          end
          partial_top[row][column] <= signed'(TOP_BITS'(input_channel[row][column]))
                                    * TOP_BITS'(signed'(coefficient[15:12]));
        end
      end
    end
  end

  // ==========================================================================
  // Products
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end
    else begin
      product_valid <= partial_valid;
    end
    if (partial_valid) begin
      product_port <= partial_port;
      for (int row = 0; row < 3; row++) begin
        for (int column = 0; column < 3; column++) begin
          product_low[row][column]  <= LOW_BITS'(partial_low[row][column][0])
                                     + (LOW_BITS'(partial_low[row][column][1]) << 4);
          product_high[row][column] <= HIGH_BITS'(partial_low[row][column][2])
                                     + (HIGH_BITS'(signed'(partial_top[row][column])) << 4);
        end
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
    if (product_valid) begin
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
  end

endmodule
