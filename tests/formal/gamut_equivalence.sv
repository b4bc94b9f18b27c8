// ============================================================================
// gamut_equivalence.sv : gamut matrix against release 1.1
// ============================================================================

module gamut_equivalence
  import render_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic [PORTS-1:0]                      request,
  input  logic [PORTS-1:0][3*CHANNEL_BITS-1:0]  request_color,
  input  logic [PORTS-1:0][1:0]                 request_gamut
);

  logic                        current_valid;
  logic [1:0]                  current_port;
  logic [3*CHANNEL_BITS-1:0]   current_color;
  logic                        release_valid;
  logic [1:0]                  release_port;
  logic [3*CHANNEL_BITS-1:0]   release_color;

  top_gamut current (
    .clk           (clk),
    .rst           (rst),
    .request       (request),
    .request_color (request_color),
    .request_gamut (request_gamut),
    .result_valid  (current_valid),
    .result_port   (current_port),
    .result_color  (current_color)
  );

  top_gamut_release11 previous (
    .clk           (clk),
    .rst           (rst),
    .request       (request),
    .request_color (request_color),
    .request_gamut (request_gamut),
    .result_valid  (release_valid),
    .result_port   (release_port),
    .result_color  (release_color)
  );

  // ==========================================================================
  // Reset in the first cycle
  // ==========================================================================

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (rst);
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  always_comb begin
    if (!first) begin
      assert (current_valid == release_valid);
      if (current_valid) begin
        assert (current_port == release_port);
        assert (current_color == release_color);
      end
    end
  end

  // ==========================================================================
  // Stages, for the induction
  // ==========================================================================

  always_comb begin
    if (!first) begin
      assert (current.slot == previous.slot);
      assert (current.input_valid == previous.input_valid);
      assert (current.partial_valid == previous.partial_valid);
      assert (current.product_valid == previous.product_valid);
      if (current.input_valid) begin
        assert (current.input_port == previous.input_port);
        assert (current.input_gamut == previous.input_gamut);
        assert (current.input_channel == previous.input_channel);
      end
      if (current.partial_valid) begin
        assert (current.partial_port == previous.partial_port);
        assert (current.partial_low == previous.partial_low);
        assert (current.partial_top == previous.partial_top);
      end
      if (current.product_valid) begin
        assert (current.product_port == previous.product_port);
        assert (current.product_low == previous.product_low);
        assert (current.product_high == previous.product_high);
      end
    end
  end

endmodule
