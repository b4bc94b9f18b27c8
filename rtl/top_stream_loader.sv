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

  // Buffer entry: data, beat number and the memory it writes, one-hot
  typedef struct packed {
    logic [63:0]          data;
    logic [7:0]           beat;
    logic [PORTS-1:0]     pattern;
    logic [PORTS-1:0]     curve;
  } entry_t;

  entry_t               incoming;
  entry_t               second;
  logic [1:0]           entry_valid;
  logic [PORTS-1:0]     head_pattern;
  logic [PORTS-1:0]     head_curve;
  logic                 high_half;
  logic [BEAT_BITS-1:0] beat;
  logic                 discard;

  logic                 accept;
  logic                 push;
  logic                 pop;
  logic                 head_is_curve;
  logic                 head_writes;
  logic                 head_to_first;
  logic                 head_load;
  logic                 head_empty;
  logic                 second_load;
  logic [1:0]           count_next;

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

  // A beat past the end of its memory enters the buffer with no memory
  // selected and leaves it without a write.
  always_comb begin
    incoming.data    = tdata;
    incoming.beat    = beat[7:0];
    incoming.pattern = '0;
    incoming.curve   = '0;
    for (int port = 0; port < PORTS; port++) begin
      if (tdest[1:0] == 2'(port)) begin
        incoming.pattern[port] = tdest[2] == DEST_PATTERN && !beat[BEAT_BITS-1];
        incoming.curve[port]   = tdest[2] == DEST_CURVE && !beat[BEAT_BITS-1] && !beat[BEAT_BITS-2];
      end
    end
  end

  // ==========================================================================
  // Two-entry buffer
  // ==========================================================================

  // The oldest beat is always in the head registers, which drive the memory
  // write ports directly. A curve beat leaves after its second word.
  assign head_is_curve = head_curve != '0;
  assign head_writes   = ((head_pattern & ~pattern_busy) != '0) || ((head_curve & ~curve_busy) != '0);
  assign pop           = entry_valid[0] && (head_is_curve ? head_writes && high_half
                                                          : head_writes || head_pattern == '0);
  assign head_to_first = head_writes && head_is_curve && !high_half;

  // A push only comes with a free entry, because tready is registered.
  // tvalid arrives late in the cycle, so the data registers load the
  // incoming beat whenever their entry is free next, valid or not, and only
  // the flags below see tvalid. The second entry loads whenever it is
  // empty: while it is full, tready is low and no beat can arrive, so its
  // enable need not wait for the memory's busy flag.
  assign count_next  = 2'(entry_valid[0]) + 2'(entry_valid[1]) - 2'(pop) + 2'(push);
  assign head_load   = pop && entry_valid[1];
  assign head_empty  = !entry_valid[0] || (pop && !entry_valid[1]);
  assign second_load = !entry_valid[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid  <= '0;
      head_pattern <= '0;
      head_curve   <= '0;
      high_half    <= 1'b0;
      tready       <= 1'b0;
    end
    else begin
      entry_valid <= {count_next == 2'd2, count_next != 2'd0};
      tready      <= count_next != 2'd2;

      if (head_load) begin
        head_pattern <= second.pattern;
        head_curve   <= second.curve;
      end
      else if (head_empty) begin
        head_pattern <= incoming.pattern & {PORTS{push}};
        head_curve   <= incoming.curve & {PORTS{push}};
      end

      if (pop) begin
        high_half <= 1'b0;
      end
      else if (head_to_first) begin
        high_half <= 1'b1;
      end
    end
  end

  // The curve word is the head's low half until the first write, and then
  // its high half, so that no mux sits before the curve stores.
  always_ff @(posedge clk) begin
    if (head_load) begin
      pattern_data    <= second.data;
      pattern_address <= second.beat;
      curve_data      <= second.data[31:0];
      curve_address   <= {second.beat[6:0], 1'b0};
    end
    else if (head_empty) begin
      pattern_data    <= incoming.data;
      pattern_address <= incoming.beat;
      curve_data      <= incoming.data[31:0];
      curve_address   <= {incoming.beat[6:0], 1'b0};
    end
    else if (head_to_first) begin
      curve_data      <= pattern_data[63:32];
      curve_address   <= {pattern_address[6:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (second_load) begin
      second <= incoming;
    end
  end

  // ==========================================================================
  // Memory writes
  // ==========================================================================

  assign pattern_write = head_pattern & ~pattern_busy;
  assign curve_write   = head_curve & ~curve_busy;

endmodule
