// ============================================================================
// top_ring_access.sv : register access, pixel clock half
// ============================================================================

module top_ring_access
  import render_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    pixel_in_reset,

  // Request and response from and to the ring clock half
  input  logic                    request_toggle,
  input  logic [15:0]             request_address,
  input  logic [31:0]             request_data,
  input  logic                    request_write,
  output logic                    response_toggle,
  output logic [31:0]             response_data,
  output logic [7:0]              response_status,

  // Register files
  input  logic [PORTS-1:0]        load_busy,
  output logic [PORTS-1:0]        access,
  output logic                    access_write,
  output logic [7:0]              access_offset,
  output logic [31:0]             access_data,
  input  logic [PORTS-1:0][31:0]  register_data,
  input  logic [PORTS-1:0]        register_present
);

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    WAIT,
    RESPOND
  } state_t;

  state_t     state;
  logic       request_sync;
  logic       request_seen;
  logic [1:0] port;
  logic       address_valid;

  // ==========================================================================
  // Request synchronizer
  // ==========================================================================

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_sync)
  );

  // An access waits while its port's load runs, and the load's busy flag is
  // checked in the cycle of the access itself.
  for (genvar index = 0; index < PORTS; index++) begin : g_access
    assign access[index] = (state == WAIT) && !pixel_in_reset && address_valid
                        && !load_busy[index] && (port == 2'(index));
  end

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  // The ring clock half holds address, data and operation from before its
  // toggle until the response, so they are sampled here without
  // synchronizers.
  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= IDLE;
      request_seen    <= 1'b0;
      response_toggle <= 1'b0;
      response_data   <= '0;
      response_status <= RING_NOT_READY;
    end
    else begin
      unique case (state)
        IDLE: begin
          if (request_sync != request_seen) begin
            request_seen  <= request_sync;
            port          <= request_address[9:8];
            address_valid <= request_address[15:10] == '0;
            access_write  <= request_write;
            access_offset <= request_address[7:0];
            access_data   <= request_data;
            state         <= DECODE;
          end
        end

        // The register files decode the new offset into selects
        DECODE: begin
          state <= WAIT;
        end

        WAIT: begin
          if (pixel_in_reset) begin
            response_data   <= '0;
            response_status <= RING_NOT_READY;
            response_toggle <= !response_toggle;
            state           <= IDLE;
          end
          else if (!address_valid) begin
            response_data   <= '0;
            response_status <= RING_NO_REG;
            response_toggle <= !response_toggle;
            state           <= IDLE;
          end
          else if (!load_busy[port]) begin
            state <= RESPOND;
          end
        end

        RESPOND: begin
          response_data   <= register_data[port];
          response_status <= register_present[port] ? RING_OK : RING_NO_REG;
          response_toggle <= !response_toggle;
          state           <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
