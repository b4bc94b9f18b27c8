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

  // One register for each edge from the pattern read to the edge before the
  // output port register, which is the last of the latency.
  logic [RENDER_LATENCY-1:0][2:0] stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage <= '0;
    end
    else begin
      stage <= {stage[RENDER_LATENCY-2:0], marks_in};
    end
  end

  assign marks_out = stage[RENDER_LATENCY-1];

endmodule
