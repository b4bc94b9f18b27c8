// ============================================================================
// top_ring_node.sv : register ring node, ring clock half
// ============================================================================

module top_ring_node
  import render_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Ring
  input  logic [7:0]  in_data,
  input  logic        in_valid,
  output logic [7:0]  out_data,
  output logic        out_valid,

  // Register access, held while a request is open
  output logic        request_toggle,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  output logic        request_write,
  input  logic        response_toggle,
  input  logic [31:0] response_data,
  input  logic [7:0]  response_status
);

  typedef enum logic [1:0] {
    IDLE,
    RECEIVE,
    REQUEST,
    SEND
  } state_t;

  state_t                      state;
  logic [RING_PACKET-1:0][7:0] packet;
  logic [3:0]                  count;
  logic                        in_valid_previous;
  logic                        response_sync;
  logic                        response_seen;

  logic                        packet_start;
  logic                        packet_for_node;

  // ==========================================================================
  // Response synchronizer
  // ==========================================================================

  sync_2ff u_response_sync (
    .clk (clk),
    .d   (response_toggle),
    .q   (response_sync)
  );

  // ==========================================================================
  // Packet handling
  // ==========================================================================

  // The previous valid resets high, so after a reset the node takes no
  // packet until it has seen a gap.
  assign packet_start    = in_valid && !in_valid_previous;
  assign packet_for_node = (packet[0][5:0] == RING_NODE_ID)
                        && ((packet[0][7:6] == RING_WRITE) || (packet[0][7:6] == RING_READ));

  always_ff @(posedge clk) begin
    if (rst) begin
      state             <= IDLE;
      count             <= '0;
      in_valid_previous <= 1'b1;
      request_toggle    <= 1'b0;
      response_seen     <= 1'b0;
      out_valid         <= 1'b0;
      out_data          <= '0;
    end
    else begin
      in_valid_previous <= in_valid;
      out_valid         <= 1'b0;

      unique case (state)
        IDLE: begin
          count <= 4'd1;
          if (packet_start) begin
            state <= RECEIVE;
          end
        end

        RECEIVE: begin
          if (in_valid) begin
            if (count <= 4'(RING_PACKET)) begin
              count <= count + 1'b1;
            end
          end
          else if (count != 4'(RING_PACKET)) begin
            state <= IDLE;
          end
          else if (packet_for_node) begin
            request_toggle <= !request_toggle;
            state          <= REQUEST;
          end
          else begin
            count <= '0;
            state <= SEND;
          end
        end

        // The response's first byte leaves with the edge that sees the
        // response toggle, to keep within the response time.
        REQUEST: begin
          count <= 4'd1;
          if (response_sync != response_seen) begin
            response_seen <= response_sync;
            out_valid     <= 1'b1;
            out_data      <= {RING_RESPONSE, RING_NODE_ID};
            state         <= SEND;
          end
        end

        SEND: begin
          out_valid <= 1'b1;
          out_data  <= packet[count[2:0]];
          count     <= count + 1'b1;
          if (count == 4'(RING_PACKET - 1)) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Packet buffer
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (state == IDLE && packet_start) begin
      packet[0] <= in_data;
    end
    else if (state == RECEIVE && in_valid && count < 4'(RING_PACKET)) begin
      packet[count[2:0]] <= in_data;
    end
    else if (state == REQUEST && response_sync != response_seen) begin
      packet[0] <= {RING_RESPONSE, RING_NODE_ID};
      packet[7] <= response_status;

      // A write's response echoes the data received, whatever its status,
      // so the pixel half's data matters only for reads. This keeps the
      // echo right for a response sent while only the pixel half is reset.
      if (!request_write) begin
        packet[3] <= response_data[31:24];
        packet[4] <= response_data[23:16];
        packet[5] <= response_data[15:8];
        packet[6] <= response_data[7:0];
      end
    end
  end

  assign request_address = {packet[1], packet[2]};
  assign request_data    = {packet[3], packet[4], packet[5], packet[6]};
  assign request_write   = packet[0][7:6] == RING_WRITE;

endmodule
