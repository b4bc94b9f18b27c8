// ============================================================================
// top_tile_feed.sv : index select and transport to a port's tiles
// ============================================================================

module top_tile_feed
  import render_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic [GROUP_BITS-1:0]                 group,
  input  logic [Y_BITS-1:0]                     line,
  input  logic [63:0]                           memory_data,
  input  logic                                  cfg_write,
  input  logic [CFG_ADDR_BITS-1:0]              cfg_addr,
  input  logic [CFG_DATA_BITS-1:0]              cfg_data,
  output logic [LANES-1:0][X_BITS-1:0]          tile_x,
  output logic [LANES-1:0][Y_BITS-1:0]          tile_y,
  output logic [LANES-1:0][INDEX_BITS-1:0]      tile_index,
  output logic [LANES-1:0]                      tile_cfg_write,
  output logic [LANES-1:0][CFG_ADDR_BITS-1:0]   tile_cfg_addr,
  output logic [LANES-1:0][CFG_DATA_BITS-1:0]   tile_cfg_data
);

  logic [GROUP_BITS-1:0]         read_group;
  logic [Y_BITS-1:0]             read_line;
  logic [GROUP_BITS-1:0]         data_group;
  logic [Y_BITS-1:0]             data_line;
  logic [LANES*INDEX_BITS-1:0]   data_index;
  logic [GROUP_BITS-1:0]         port_group;
  logic [Y_BITS-1:0]             port_line;
  logic [LANES*INDEX_BITS-1:0]   port_index;
  logic [LANES-1:0][GROUP_BITS-1:0] tile_group;
  logic [LANES/2-1:0]                    near_cfg_write;
  logic [LANES/2-1:0][CFG_ADDR_BITS-1:0] near_cfg_addr;
  logic [LANES/2-1:0][CFG_DATA_BITS-1:0] near_cfg_data;

  // ==========================================================================
  // Read and data registers
  // ==========================================================================

  // The four indexes of a group are one quarter of the word, chosen by the
  // group's low bits, so only that quarter is registered.
  always_ff @(posedge clk) begin
    read_group <= group;
    read_line  <= line;
    data_group <= read_group;
    data_line  <= read_line;
    data_index <= memory_data[read_group[1:0]*16 +: 16];
  end

  // ==========================================================================
  // Transport to the tiles
  // ==========================================================================

  always_ff @(posedge clk) begin
    port_group <= data_group;
    port_line  <= data_line;
    port_index <= data_index;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign tile_x[lane] = {tile_group[lane], 2'(lane)};

    always_ff @(posedge clk) begin
      tile_group[lane] <= port_group;
      tile_y[lane]     <= port_line;
      tile_index[lane] <= port_index[lane*INDEX_BITS +: INDEX_BITS];
    end
  end

  // The table bus crosses to every quarter of the die. One register on the
  // way serves each pair of neighbouring tiles, and each tile has its own
  // register beside it. A tile reads address and data only with its write,
  // so they load only with a write.
  for (genvar pair = 0; pair < LANES / 2; pair++) begin : g_pair
    always_ff @(posedge clk) begin
      if (rst) begin
        near_cfg_write[pair] <= 1'b0;
      end
      else begin
        near_cfg_write[pair] <= cfg_write;
      end
      if (cfg_write) begin
        near_cfg_addr[pair] <= cfg_addr;
        near_cfg_data[pair] <= cfg_data;
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_tile_cfg
    always_ff @(posedge clk) begin
      if (rst) begin
        tile_cfg_write[lane] <= 1'b0;
      end
      else begin
        tile_cfg_write[lane] <= near_cfg_write[lane / 2];
      end
      if (near_cfg_write[lane / 2]) begin
        tile_cfg_addr[lane] <= near_cfg_addr[lane / 2];
        tile_cfg_data[lane] <= near_cfg_data[lane / 2];
      end
    end
  end

endmodule
