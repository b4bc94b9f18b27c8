// ============================================================================
// top_stream_loader.sv : pattern load stream buffer and memory writes
// ============================================================================

module top_stream_loader
  import render_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  // Stream
  input  logic [63:0]             tdata,
  input  logic                    tvalid,
  input  logic                    tlast,
  input  logic [2:0]              tdest,
  output logic                    tready,

  // Memory state
  input  logic [PORTS-1:0]        pattern_busy,
  input  logic [PORTS-1:0]        curve_busy,

  // Memory writes
  output logic [PORTS-1:0]        pattern_write,
  output logic [7:0]              pattern_address,
  output logic [63:0]             pattern_data,
  output logic [PORTS-1:0]        curve_write,
  output logic [7:0]              curve_address,
  output logic [31:0]             curve_data
);

  // Beat numbers saturate at 256, past the end of either memory
  localparam int BEAT_BITS = 9;

  logic [1:0][63:0]          entry_data;
  logic [1:0][2:0]           entry_dest;
  logic [1:0][BEAT_BITS-1:0] entry_beat;
  logic [1:0]                entry_valid;
  logic                      head;
  logic                      tail;
  logic                      high_half;
  logic [BEAT_BITS-1:0]      beat;
  logic                      discard;

  logic                      accept;
  logic                      push;
  logic                      pop;
  logic                      head_curve;
  logic                      head_pattern;
  logic [1:0]                head_port;
  logic                      head_free;
  logic                      head_in_range;
  logic                      head_writes;
  logic                      full_next;

  // ==========================================================================
  // Stream input
  // ==========================================================================

  assign accept = tvalid && tready;
  assign push   = accept && !discard;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat    <= '0;
      discard <= 1'b1;
    end
    else if (accept) begin
      if (tlast) begin
        beat    <= '0;
        discard <= 1'b0;
      end
      else if (!beat[BEAT_BITS-1]) begin
        beat    <= beat + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Two-entry buffer
  // ==========================================================================

  assign head_curve    = entry_dest[head][2] == DEST_CURVE;
  assign head_pattern  = entry_dest[head][2] == DEST_PATTERN;
  assign head_port     = entry_dest[head][1:0];
  assign head_free     = head_curve ? !curve_busy[head_port] : !pattern_busy[head_port];
  assign head_in_range = head_curve ? !entry_beat[head][BEAT_BITS-1] && !entry_beat[head][BEAT_BITS-2]
                                    : !entry_beat[head][BEAT_BITS-1];
  assign head_writes   = entry_valid[head] && head_free;

  // A curve beat holds two words and leaves the buffer after its second
  // write. A beat past the end of its memory leaves without a write.
  assign pop = entry_valid[head] && (!head_in_range || (head_free && (!head_curve || high_half)));

  // A push only comes with a free entry, so the buffer is full next cycle
  // when it holds two beats and none leaves, or one and another arrives.
  assign full_next = (entry_valid[0] && entry_valid[1] && !pop)
                  || ((entry_valid[0] ^ entry_valid[1]) && push && !pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      head        <= 1'b0;
      tail        <= 1'b0;
      high_half   <= 1'b0;
      tready      <= 1'b0;
    end
    else begin
      if (push) begin
        entry_valid[tail] <= 1'b1;
        tail              <= !tail;
      end
      if (pop) begin
        entry_valid[head] <= 1'b0;
        head              <= !head;
        high_half         <= 1'b0;
      end
      else if (head_writes && head_in_range && head_curve) begin
        high_half         <= 1'b1;
      end
      tready <= !full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_data[tail] <= tdata;
      entry_dest[tail] <= tdest;
      entry_beat[tail] <= beat;
    end
  end

  // ==========================================================================
  // Memory writes
  // ==========================================================================

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    assign pattern_write[port] = head_writes && head_in_range && head_pattern && (head_port == 2'(port));
    assign curve_write[port]   = head_writes && head_in_range && head_curve && (head_port == 2'(port));
  end

  assign pattern_address = entry_beat[head][7:0];
  assign pattern_data    = entry_data[head];
  assign curve_address   = {entry_beat[head][6:0], high_half};
  assign curve_data      = high_half ? entry_data[head][63:32] : entry_data[head][31:0];

endmodule
