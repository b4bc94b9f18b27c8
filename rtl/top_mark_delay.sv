// ============================================================================
// top_mark_delay.sv : valid, line and frame mark delay line
// ============================================================================

module top_mark_delay
  import render_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic [2:0] marks_in,
  output logic [2:0] marks_out
);

  // A line mark comes only with a valid group, and a frame mark only with a
  // line mark, so the three marks travel as a two-bit count: 0 none, 1
  // valid, 2 line and 3 frame.
  logic [1:0]                     code;
  logic [RENDER_LATENCY-1:0][1:0] stage;

  assign code = marks_in[2] ? 2'd3 : marks_in[1] ? 2'd2 : marks_in[0] ? 2'd1 : 2'd0;

  // One register for each edge from the pattern read to the edge before the
  // output port register, which is the last of the latency.
  always_ff @(posedge clk) begin
    if (rst) begin
      stage <= '0;
    end
    else begin
      stage <= {stage[RENDER_LATENCY-2:0], code};
    end
  end

  assign marks_out[0] = stage[RENDER_LATENCY-1] != 2'd0;
  assign marks_out[1] = stage[RENDER_LATENCY-1][1];
  assign marks_out[2] = stage[RENDER_LATENCY-1] == 2'd3;

endmodule
