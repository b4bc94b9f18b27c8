// ============================================================================
// tile_equivalence_tb.sv : tile against release 1.1, random bus and raster
// ============================================================================

module tile_equivalence_tb;
  import render_pkg::*;

  // ==========================================================================
  // Run length and seed
  // ==========================================================================

  localparam int          COMPARED_CYCLES = 200_000;
  localparam int          RESET_CYCLES    = 4;
  localparam int          FILL_CYCLES     = RESET_CYCLES + TILE_LATENCY + 8;
  localparam int          REPORTED        = 10;
  localparam logic [63:0] DEFAULT_SEED    = 64'h5eed_0012_7ab1_0001;

  logic [63:0] seed = DEFAULT_SEED;

  initial begin
    void'($value$plusargs("seed=%h", seed));
  end

  // ==========================================================================
  // Clock and cycle count
  // ==========================================================================

  logic pix_clk = 1'b0;
  int   cycle   = 0;

  always #1 pix_clk = !pix_clk;

  always_ff @(posedge pix_clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Random words
  // ==========================================================================

  function automatic logic [63:0] mix(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9e37_79b9_7f4a_7c15;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [63:0] draw(input int at, input int stream);
    return mix(seed ^ {32'(at), 32'(stream)});
  endfunction

  // ==========================================================================
  // Reset, raster and table bus
  // ==========================================================================

  // Writes come in bursts. Between them the address and data change in
  // every cycle, which release 1.1 registers and release 1.2 does not.
  logic                     rst;
  logic [X_BITS-1:0]        in_x;
  logic [Y_BITS-1:0]        in_y;
  logic [INDEX_BITS-1:0]    in_index;
  logic                     cfg_write;
  logic [CFG_ADDR_BITS-1:0] cfg_addr;
  logic [CFG_DATA_BITS-1:0] cfg_data;
  int                       reset_left;
  int                       run_left;
  int                       burst_left;

  initial begin
    rst        = 1'b1;
    in_x       = '0;
    in_y       = '0;
    in_index   = '0;
    cfg_write  = 1'b0;
    cfg_addr   = '0;
    cfg_data   = '0;
    reset_left = RESET_CYCLES;
    run_left   = 0;
    burst_left = 0;
  end

  always_ff @(posedge pix_clk) begin
    logic [63:0] word;
    logic [63:0] bus;
    word = draw(cycle, 1);
    bus  = draw(cycle, 2);

    // Reset now and then, for three to ten cycles
    if (reset_left > 0) begin
      rst        <= 1'b1;
      reset_left <= reset_left - 1;
    end else if (word[11:0] == '0) begin
      rst        <= 1'b1;
      reset_left <= 2 + int'(word[14:12]);
    end else begin
      rst <= 1'b0;
    end

    // Raster with runs of equal y
    in_x     <= word[15] ? X_BITS'(bus[63:51]) : in_x + X_BITS'(4);
    in_index <= INDEX_BITS'(word[19:16]);
    if (run_left == 0) begin
      in_y     <= word[20] ? in_y + Y_BITS'(1) : Y_BITS'(word[33:21]);
      run_left <= word[34] ? int'(word[37:35]) : int'(word[45:35]);
    end else begin
      run_left <= run_left - 1;
    end

    // Write bursts; the address mostly falls on a table word
    if (burst_left > 0) begin
      burst_left <= burst_left - 1;
      cfg_write  <= word[46] | word[47];
    end else if (word[53:48] == '0) begin
      burst_left <= int'(word[59:54]);
      cfg_write  <= 1'b1;
    end else begin
      cfg_write <= 1'b0;
    end
    if (bus[1:0] == '0) begin
      cfg_addr <= CFG_ADDR_BITS'(bus[9:2]);
    end else begin
      cfg_addr <= CFG_ADDR_BITS'(bus[9:2] % 8'(CFG_WORDS_FULL));
    end
    cfg_data <= CFG_DATA_BITS'(bus[47:16]);
  end

  // ==========================================================================
  // Both tiles
  // ==========================================================================

  logic [PIXEL_BITS-1:0]       current_pixel;
  logic [PIXEL_BITS-1:0]       release_pixel;
  logic [TILE_SCAN_CHAINS-1:0] current_scan_out;
  logic [TILE_SCAN_CHAINS-1:0] release_scan_out;

  render_tile current (
    .pix_clk   (pix_clk),
    .rst       (rst),
    .in_x      (in_x),
    .in_y      (in_y),
    .in_index  (in_index),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_data  (cfg_data),
    .out_pixel (current_pixel),
    .scan_en   (1'b0),
    .scan_in   ('0),
    .scan_out  (current_scan_out)
  );

  render_tile_release11 previous (
    .pix_clk   (pix_clk),
    .rst       (rst),
    .in_x      (in_x),
    .in_y      (in_y),
    .in_index  (in_index),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_data  (cfg_data),
    .out_pixel (release_pixel),
    .scan_en   (1'b0),
    .scan_in   ('0),
    .scan_out  (release_scan_out)
  );

  // ==========================================================================
  // Comparison on every cycle after the fill
  // ==========================================================================

  logic tables_equal;
  int   mismatches = 0;
  int   compared   = 0;
  int   writes     = 0;
  int   resets     = 0;

  assign tables_equal = current.palette == previous.palette
                     && current.segment == previous.segment
                     && current.slot_kind == previous.slot_kind
                     && current.slot_color == previous.slot_color
                     && current.slot_param == previous.slot_param
                     && current.slot_scale == previous.slot_scale;

  always @(posedge pix_clk) begin
    if (cycle >= FILL_CYCLES) begin
      compared++;
      writes += int'(cfg_write);
      resets += int'(rst);
      assert (tables_equal && current_pixel == release_pixel) else begin
        mismatches++;
        $error("cycle %0d: tables %s, pixel %h, release 1.1 %h", cycle, tables_equal ? "equal" : "differ",
               current_pixel, release_pixel);
      end
    end

    if (compared == COMPARED_CYCLES || mismatches == REPORTED) begin
      $display("tile_equivalence_tb: %0d cycles compared, %0d differ, %0d with a write, %0d in reset",
               compared, mismatches, writes, resets);
      $display("%s tile_equivalence_tb", mismatches == 0 ? "PASS" : "FAIL");
      $finish;
    end
  end

endmodule
