// ============================================================================
// top_output_registers.sv : pixel port registers beside the pins
// ============================================================================

module top_output_registers
  import render_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic [PORTS-1:0][PORT_DATA_BITS-1:0] pixels,
  input  logic [PORTS-1:0][2:0]                marks,
  output logic [PORTS-1:0][PORT_DATA_BITS-1:0] out_data,
  output logic [PORTS-1:0]                     out_valid,
  output logic [PORTS-1:0]                     out_line,
  output logic [PORTS-1:0]                     out_frame
);

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    always_ff @(posedge clk) begin
      if (rst || !marks[port][0]) begin
        out_data[port] <= '0;
      end
      else begin
        out_data[port] <= pixels[port];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        out_valid[port] <= 1'b0;
        out_line[port]  <= 1'b0;
        out_frame[port] <= 1'b0;
      end
      else begin
        out_valid[port] <= marks[port][0];
        out_line[port]  <= marks[port][1];
        out_frame[port] <= marks[port][2];
      end
    end
  end

endmodule
