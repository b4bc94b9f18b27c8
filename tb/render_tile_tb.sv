// ============================================================================
// render_tile_tb.sv : self-checking testbench of one pixel-lane tile
// ============================================================================

`timescale 1ns / 1ps

module render_tile_tb;

  import render_pkg::*;

  // ==========================================================================
  // Case files
  // ==========================================================================

  localparam int STIM_WORDS   = 16384;
  localparam int EXPECT_WORDS = 16384;
  localparam int HISTORY      = 64;
  localparam int MISMATCHES   = 10;

  // Operation in bits [47:44] of a stimulus word. Pixel words carry the
  // index in [35:32], x in [28:16] and y in [12:0], writes the address in
  // [39:32] and the data in [31:0], and the end word the pixel count.
  localparam logic [3:0] OP_IDLE        = 4'h0;
  localparam logic [3:0] OP_WRITE       = 4'h1;
  localparam logic [3:0] OP_PIXEL       = 4'h2;
  localparam logic [3:0] OP_PROBE       = 4'h3;
  localparam logic [3:0] OP_RESET       = 4'h4;
  localparam logic [3:0] OP_RESET_WRITE = 4'h5;
  localparam logic [3:0] OP_FILL        = 4'hE;
  localparam logic [3:0] OP_END         = 4'hF;

  logic [47:0]           stim         [STIM_WORDS];
  logic [PIXEL_BITS-1:0] expected     [EXPECT_WORDS];

  // ==========================================================================
  // Clock and design
  // ==========================================================================

  real period_ns = 0.941;

  logic                     pix_clk   = 1'b0;
  logic                     rst       = 1'b1;
  logic [X_BITS-1:0]        in_x      = '0;
  logic [Y_BITS-1:0]        in_y      = '0;
  logic [INDEX_BITS-1:0]    in_index  = '0;
  logic                     cfg_write = 1'b0;
  logic [CFG_ADDR_BITS-1:0] cfg_addr  = '0;
  logic [CFG_DATA_BITS-1:0] cfg_data  = '0;
  logic [PIXEL_BITS-1:0]    out_pixel;
  logic                     scan_en   = 1'b0;
  logic [TILE_SCAN_CHAINS-1:0] scan_in = '0;

  // Scan inputs toggle at random in every run with scan_en low, so that a
  // scan input reaching the function would show as a pixel mismatch
  always @(negedge pix_clk) begin
    scan_in <= TILE_SCAN_CHAINS'($urandom);
  end

  logic [TILE_SCAN_CHAINS-1:0] scan_out;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      pix_clk = ~pix_clk;
    end
  end

  render_tile dut (
    .pix_clk   (pix_clk),
    .rst       (rst),
    .in_x      (in_x),
    .in_y      (in_y),
    .in_index  (in_index),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_data  (cfg_data),
    .out_pixel (out_pixel),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Pixels in flight
  // ==========================================================================

  // Each entry holds the input driven at one falling edge. Its pixel is due
  // TILE_LATENCY falling edges later.
  logic                     judged       [HISTORY];
  logic [PIXEL_BITS-1:0]    due          [HISTORY];
  logic [X_BITS-1:0]        due_x        [HISTORY];
  logic [Y_BITS-1:0]        due_y        [HISTORY];
  logic [INDEX_BITS-1:0]    due_index    [HISTORY];
  int                       due_line     [HISTORY];

  int     errors      = 0;
  int     checked     = 0;
  int     pixels      = 0;
  int     latency     = 0;
  int     probes      = 0;
  logic   probing     = 1'b0;
  int     probe_cycle = 0;
  logic [PIXEL_BITS-1:0] probe_pixel = '0;

  function automatic string rgb(logic [PIXEL_BITS-1:0] pixel);
    return $sformatf("%03h_%03h_%03h", pixel[35:24], pixel[23:12],
                     pixel[11:0]);
  endfunction

  task automatic finish_fail(string reason);
    $display("render_tile_tb: %s", reason);
    $display("BENCH FAIL");
    $error("render_tile_tb: %s", reason);
    $finish;
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    real limit_ns;
    real watchdog_period_ns;
    watchdog_period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", watchdog_period_ns));
    limit_ns = watchdog_period_ns * (STIM_WORDS + 4 * HISTORY);
    #(limit_ns);
    finish_fail("watchdog: the run did not end");
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string test;
    int    cycle;
    int    line;
    int    slot;
    int    count;
    logic  reset_seen;
    logic  done;
    logic [47:0] word;

    if (!$value$plusargs("test=%s", test))
      test = "workload";

    // Load the case. A short or missing file leaves words at OP_FILL, which
    // fail the run.
    for (int i = 0; i < STIM_WORDS; i++)
      stim[i] = {OP_FILL, 44'd0};
    for (int i = 0; i < EXPECT_WORDS; i++)
      expected[i] = '0;
    for (int i = 0; i < HISTORY; i++)
      judged[i] = 1'b0;
    $readmemh($sformatf("tests/cases/tile_%s_stim.hex", test), stim);
    $readmemh($sformatf("tests/cases/tile_%s_expect.hex", test), expected);

    cycle      = 0;
    line       = 0;
    count      = 0;
    reset_seen = 1'b0;
    done       = 1'b0;

    while (!done || cycle < line + TILE_LATENCY + 1) begin
      @(negedge pix_clk);

      // pixel due now
      slot = (cycle - TILE_LATENCY) % HISTORY;
      if (cycle >= TILE_LATENCY && judged[slot]) begin
        checked++;
        if (out_pixel !== due[slot]) begin
          errors++;
          $display("render_tile_tb: mismatch at cycle %0d (word %0d): x %0d y %0d index %0d, expected %s, got %s",
                   cycle, due_line[slot], due_x[slot], due_y[slot],
                   due_index[slot], rgb(due[slot]), rgb(out_pixel));
          if (errors >= MISMATCHES)
            finish_fail($sformatf("test=%s: %0d mismatches", test, errors));
        end
      end

      // latency probe
      if (probing && out_pixel === probe_pixel) begin
        if (latency != 0 && latency != cycle - probe_cycle)
          finish_fail($sformatf("latency %0d differs from %0d",
                                cycle - probe_cycle, latency));
        latency = cycle - probe_cycle;
        probing = 1'b0;
      end
      if (probing && cycle - probe_cycle >= HISTORY)
        finish_fail("latency probe: the probe pixel never came out");

      // next stimulus word
      slot = cycle % HISTORY;
      judged[slot] = 1'b0;
      if (!done) begin
        word = stim[line];
        cfg_write = 1'b0;
        case (word[47:44])
          OP_IDLE, OP_PIXEL, OP_PROBE, OP_RESET: begin
            rst      = (word[47:44] == OP_RESET);
            in_index = word[35:32];
            in_x     = word[16 +: X_BITS];
            in_y     = word[0 +: Y_BITS];
          end
          OP_WRITE, OP_RESET_WRITE: begin
            rst       = (word[47:44] == OP_RESET_WRITE);
            cfg_write = 1'b1;
            cfg_addr  = word[32 +: CFG_ADDR_BITS];
            cfg_data  = word[31:0];
          end
          OP_END: begin
            rst  = 1'b0;
            done = 1'b1;
            if (word[31:0] != pixels)
              finish_fail($sformatf("case file holds %0d pixels, the end word says %0d",
                                    pixels, word[31:0]));
          end
          default:
            finish_fail($sformatf("word %0d of tests/cases/tile_%s_stim.hex is %h",
                                  line, test, word));
        endcase
        if (rst)
          reset_seen = 1'b1;
        if (word[47:44] == OP_PIXEL || word[47:44] == OP_PROBE) begin
          if (!reset_seen)
            finish_fail("pixel before the first reset");
          if (pixels >= EXPECT_WORDS)
            finish_fail("more pixels than expected values");
          judged[slot]    = 1'b1;
          due[slot]       = expected[pixels];
          due_x[slot]     = in_x;
          due_y[slot]     = in_y;
          due_index[slot] = in_index;
          due_line[slot]  = line;
          if (word[47:44] == OP_PROBE) begin
            probing     = 1'b1;
            probe_cycle = cycle;
            probe_pixel = expected[pixels];
            probes++;
          end
          pixels++;
        end
        if (!done)
          line++;
      end
      cycle++;
    end

    if (errors != 0)
      finish_fail($sformatf("test=%s: %0d mismatches", test, errors));
    if (probes == 0 || latency == 0)
      finish_fail("latency not measured");
    if (checked != pixels)
      finish_fail($sformatf("%0d of %0d pixels checked", checked, pixels));
    $display("render_tile_tb: test=%s, %0d pixels checked over %0d cycles",
             test, checked, cycle);
    $display("FIGURE tile_latency_cycles %0d", latency);
    $display("BENCH PASS");
    $finish;
  end

endmodule
