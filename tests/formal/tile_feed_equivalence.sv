// ============================================================================
// tile_feed_equivalence.sv : tile feed against release 1.1
// ============================================================================

module tile_feed_equivalence
  import render_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic [GROUP_BITS-1:0]      group,
  input  logic [Y_BITS-1:0]          line,
  input  logic [63:0]                memory_data,
  input  logic                       cfg_write,
  input  logic [CFG_ADDR_BITS-1:0]   cfg_addr,
  input  logic [CFG_DATA_BITS-1:0]   cfg_data
);

  logic [LANES-1:0][X_BITS-1:0]          current_x;
  logic [LANES-1:0][Y_BITS-1:0]          current_y;
  logic [LANES-1:0][INDEX_BITS-1:0]      current_index;
  logic [LANES-1:0]                      current_write;
  logic [LANES-1:0][CFG_ADDR_BITS-1:0]   current_addr;
  logic [LANES-1:0][CFG_DATA_BITS-1:0]   current_data;
  logic [LANES-1:0][X_BITS-1:0]          release_x;
  logic [LANES-1:0][Y_BITS-1:0]          release_y;
  logic [LANES-1:0][INDEX_BITS-1:0]      release_index;
  logic [LANES-1:0]                      release_write;
  logic [LANES-1:0][CFG_ADDR_BITS-1:0]   release_addr;
  logic [LANES-1:0][CFG_DATA_BITS-1:0]   release_data;

  top_tile_feed current (
    .clk            (clk),
    .rst            (rst),
    .group          (group),
    .line           (line),
    .memory_data    (memory_data),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .tile_x         (current_x),
    .tile_y         (current_y),
    .tile_index     (current_index),
    .tile_cfg_write (current_write),
    .tile_cfg_addr  (current_addr),
    .tile_cfg_data  (current_data)
  );

  top_tile_feed_release11 previous (
    .clk            (clk),
    .rst            (rst),
    .group          (group),
    .line           (line),
    .memory_data    (memory_data),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .tile_x         (release_x),
    .tile_y         (release_y),
    .tile_index     (release_index),
    .tile_cfg_write (release_write),
    .tile_cfg_addr  (release_addr),
    .tile_cfg_data  (release_data)
  );

  // ==========================================================================
  // Reset in the first cycle, then four cycles to fill the transport
  // ==========================================================================

  logic [2:0] cycle = '0;
  logic       filled;

  assign filled = cycle == 3'd4;

  always_ff @(posedge clk) begin
    if (!filled) begin
      cycle <= cycle + 3'd1;
    end
  end

  always_comb begin
    if (cycle == '0) begin
      assume (rst);
    end
  end

  // ==========================================================================
  // Tile pins
  // ==========================================================================

  always_comb begin
    if (filled) begin
      assert (current_x == release_x);
      assert (current_y == release_y);
      assert (current_index == release_index);
      assert (current_write == release_write);
      for (int lane = 0; lane < LANES; lane++) begin
        if (current_write[lane]) begin
          assert (current_addr[lane] == release_addr[lane]);
          assert (current_data[lane] == release_data[lane]);
        end
      end
    end
  end

  // ==========================================================================
  // Pair registers, for the induction
  // ==========================================================================

  always_comb begin
    if (filled) begin
      assert (current.near_cfg_write == previous.near_cfg_write);
      for (int pair = 0; pair < LANES / 2; pair++) begin
        if (current.near_cfg_write[pair]) begin
          assert (current.near_cfg_addr[pair] == previous.near_cfg_addr[pair]);
          assert (current.near_cfg_data[pair] == previous.near_cfg_data[pair]);
        end
      end
    end
  end

endmodule
