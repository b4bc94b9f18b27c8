// ============================================================================
// render_top_tb.sv : self-checking testbench of the renderer top
// ============================================================================

`timescale 1ns/1ps

module render_top_tb;

  import render_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int MAX_ERRORS    = 40;
  localparam int RING_QUIET    = 40;     // ring cycles that must pass without a packet
  localparam int DRAIN_CYCLES  = 2200;   // pixel cycles after the last command

  string test_list;
  string test_names [$];
  string test_name;
  string cmd_path;
  string exp_path;
  int    cmd_file;
  int    errors = 0;
  int    cycle_limit;
  int    case_start;
  real   pix_period;
  real   ring_period;
  real   ring_phase;
  bit    phase_known = 1'b0;
  bit    ring_running = 1'b0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic pix_clk;
  logic ring_clk;
  int   pcyc;
  int   rcyc;

  initial begin
    pix_clk = 1'b0;
    pcyc = 0;
    pix_period = 0.941;
    void'($value$plusargs("period_ns=%f", pix_period));
    forever begin
      #(pix_period / 2.0);
      pix_clk = ~pix_clk;
      if (pix_clk)
        pcyc = pcyc + 1;
    end
  end

  // The ring clock is started after the case has given its phase, so that
  // runs see different alignments of the two clocks. Between the cases of
  // one run it stops low and starts again with the next case's phase.
  initial begin
    ring_clk = 1'b0;
    rcyc = 0;
    ring_period = 10.0;
    void'($value$plusargs("ring_period_ns=%f", ring_period));
    forever begin
      wait (phase_known);
      #(ring_phase);
      ring_running = 1'b1;
      while (phase_known) begin
        #(ring_period / 2.0);
        ring_clk = 1'b1;
        rcyc = rcyc + 1;
        #(ring_period / 2.0);
        ring_clk = 1'b0;
      end
      ring_running = 1'b0;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                 pix_rst_n;
  logic                 ring_rst_n;
  logic [3:0]           frame_strobe;
  logic [3:0]           line_strobe;
  logic [63:0]          axis_tdata;
  logic                 axis_tvalid;
  logic                 axis_tlast;
  logic [2:0]           axis_tdest;
  logic                 axis_tready;
  logic [7:0]           ring_in_data;
  logic                 ring_in_valid;
  logic [7:0]           ring_out_data;
  logic                 ring_out_valid;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  // Scan inputs toggle at random in every run with scan_en low, so that a
  // scan input reaching the function would show as a pixel or port mismatch
  always @(negedge pix_clk) begin
    scan_in <= TOP_SCAN_CHAINS'({$urandom, $urandom, $urandom});
  end

  logic [PORT_DATA_BITS-1:0] out_data  [PORTS];
  logic [PORTS-1:0]          out_valid;
  logic [PORTS-1:0]          out_line;
  logic [PORTS-1:0]          out_frame;

  render_top dut (
    .pix_clk              (pix_clk),
    .pix_rst_n            (pix_rst_n),
    .out0_data            (out_data[0]),
    .out0_valid           (out_valid[0]),
    .out0_line            (out_line[0]),
    .out0_frame           (out_frame[0]),
    .out1_data            (out_data[1]),
    .out1_valid           (out_valid[1]),
    .out1_line            (out_line[1]),
    .out1_frame           (out_frame[1]),
    .out2_data            (out_data[2]),
    .out2_valid           (out_valid[2]),
    .out2_line            (out_line[2]),
    .out2_frame           (out_frame[2]),
    .out3_data            (out_data[3]),
    .out3_valid           (out_valid[3]),
    .out3_line            (out_line[3]),
    .out3_frame           (out_frame[3]),
    .link0_frame_strobe   (frame_strobe[0]),
    .link0_line_strobe    (line_strobe[0]),
    .link1_frame_strobe   (frame_strobe[1]),
    .link1_line_strobe    (line_strobe[1]),
    .link2_frame_strobe   (frame_strobe[2]),
    .link2_line_strobe    (line_strobe[2]),
    .link3_frame_strobe   (frame_strobe[3]),
    .link3_line_strobe    (line_strobe[3]),
    .load_axis_tdata      (axis_tdata),
    .load_axis_tvalid     (axis_tvalid),
    .load_axis_tlast      (axis_tlast),
    .load_axis_tdest      (axis_tdest),
    .load_axis_tready     (axis_tready),
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_rst_n),
    .ring_in_data         (ring_in_data),
    .ring_in_valid        (ring_in_valid),
    .ring_out_data        (ring_out_data),
    .ring_out_valid       (ring_out_valid),
    .scan_en              (1'b0),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= MAX_ERRORS)
      $display("ERROR pix cycle %0d ring cycle %0d: %s", pcyc, rcyc, text);
    if (errors == MAX_ERRORS)
      finish_run();
  endtask

  task automatic finish_run();
    $display("ring: %0d responses, the slowest %0d ring cycles after its request",
             ring_responses, ring_slowest);
    if (hits_not_ready + hits_performed > 0)
      $display("ring: accesses met by a pixel reset: %0d not ready, %0d performed",
               hits_not_ready, hits_performed);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("render_top_tb: %0d errors", errors);
    end
    $finish;
  endtask

  // ==========================================================================
  // Reset windows
  // ==========================================================================

  // Edge numbers follow the specification's count: edge 1 is the first edge
  // that samples the reset low, the logic is in reset after edge 3, and the
  // third edge that samples it high is the first normal edge.
  int  pix_assert_edge;
  int  pix_release_edge;
  bit  pix_reset_seen = 1'b0;
  int  ring_assert_edge;
  int  ring_release_edge;
  bit  ring_reset_seen = 1'b0;

  function automatic bit pix_in_reset(input int edge_number);
    return pix_reset_seen && edge_number >= pix_assert_edge + 2 &&
           (pix_release_edge < pix_assert_edge || edge_number <= pix_release_edge + 1);
  endfunction

  function automatic bit ring_in_reset(input int edge_number);
    return ring_reset_seen && edge_number >= ring_assert_edge + 2 &&
           (ring_release_edge < ring_assert_edge || edge_number <= ring_release_edge + 1);
  endfunction

  // ==========================================================================
  // Expected pixel groups
  // ==========================================================================

  typedef struct {
    int                        seq;
    int                        group;
    bit                        frame;
    bit                        measure;
    logic [PORT_DATA_BITS-1:0] data;
  } group_t;

  group_t expected [PORTS][$];
  int     line_edge [PORTS][$];      // acceptance edge of each line strobe

  // Latency on every lane and every group of a pattern word
  bit                        measure_armed [PORTS];
  int                        measure_seq   [PORTS];
  logic [PIXEL_BITS-1:0]     measure_pixel [PORTS][4][LANES];
  int                        measure_lat   [PORTS][4][LANES];
  int                        first_valid_lat [PORTS];
  bit                        measure_done  [PORTS];

  // Throughput
  bit     count_on;
  longint valid_pixels;
  longint port0_cycles;

  task automatic read_expected();
    int     fd;
    int     code;
    string  word;
    string  rest;
    int     port;
    int     seq;
    int     frame;
    int     measure;
    int     groups;
    group_t item;

    fd = $fopen(exp_path, "r");
    if (fd == 0) begin
      fail($sformatf("can't open %s", exp_path));
      finish_run();
    end
    while (!$feof(fd)) begin
      code = $fscanf(fd, "%s", word);
      if (code != 1)
        break;
      if (word.substr(0, 0) == "#") begin
        code = $fgets(rest, fd);
        continue;
      end
      if (word != "L") begin
        fail($sformatf("bad expected-data word %s", word));
        finish_run();
      end
      code = $fscanf(fd, "%d %d %d %d %d", port, seq, frame, measure, groups);
      for (int n = 0; n < groups; n++) begin
        item.seq = seq;
        item.group = n;
        item.frame = (frame != 0);
        item.measure = (measure != 0);
        code = $fscanf(fd, "%h", item.data);
        expected[port].push_back(item);
        if (measure != 0 && !measure_armed[port] && n < 4) begin
          for (int l = 0; l < LANES; l++)
            measure_pixel[port][n][l] = item.data[PIXEL_BITS*l +: PIXEL_BITS];
          if (n == 3) begin
            measure_armed[port] = 1'b1;
            measure_seq[port] = seq;
          end
        end
      end
    end
    $fclose(fd);
  endtask

  // ==========================================================================
  // Pixel port checker
  // ==========================================================================

  // Outputs are judged once the first pixel reset has acted
  bit pix_checking = 1'b0;

  always @(negedge pix_clk) begin
    if (pix_reset_seen && pcyc >= pix_assert_edge + 2)
      pix_checking = 1'b1;
    if (pix_checking) begin
      for (int p = 0; p < PORTS; p++)
        check_port(p);
      if (pix_in_reset(pcyc) && axis_tready !== 1'b0)
        fail("load_axis_tready is high while the pixel logic is in reset");
      if (count_on) begin
        for (int p = 0; p < PORTS; p++)
          if (out_valid[p] === 1'b1)
            valid_pixels = valid_pixels + longint'(LANES);
        if (out_valid[0] === 1'b1)
          port0_cycles = port0_cycles + 1;
      end
    end
  end

  function automatic int group_edge(input int p, input group_t item);
    return line_edge[p][item.seq] + 2 + RENDER_LATENCY + item.group;
  endfunction

  // A line whose strobe came before the first normal edge after a pixel
  // reset loses every group that would leave after the reset acted.
  function automatic bit cut_by_reset(input int p, input group_t item);
    int strobe;
    if (!pix_reset_seen || item.seq >= line_edge[p].size())
      return 1'b0;
    strobe = line_edge[p][item.seq];
    if (group_edge(p, item) < pix_assert_edge + 2)
      return 1'b0;
    return pix_release_edge < pix_assert_edge || strobe <= pix_release_edge + 1;
  endfunction

  task automatic check_port(input int p);
    group_t item;
    bit     have;
    int     due;

    // Groups cut by a pixel reset
    while (expected[p].size() > 0 && cut_by_reset(p, expected[p][0]))
      void'(expected[p].pop_front());

    have = 1'b0;
    due = 0;
    if (expected[p].size() > 0 && expected[p][0].seq < line_edge[p].size()) begin
      item = expected[p][0];
      have = 1'b1;
      due = group_edge(p, item);
    end

    if (pix_in_reset(pcyc) || out_valid[p] !== 1'b1) begin
      if (out_valid[p] !== 1'b0 || out_line[p] !== 1'b0 || out_frame[p] !== 1'b0 ||
          out_data[p] !== '0)
        fail($sformatf("port %0d: idle group expected, got valid %b line %b frame %b data %h",
                       p, out_valid[p], out_line[p], out_frame[p], out_data[p]));
      if (have && due <= pcyc)
        fail($sformatf("port %0d: line %0d group %0d due at edge %0d did not appear",
                       p, item.seq, item.group, due));
      if (have && due <= pcyc)
        void'(expected[p].pop_front());
    end else if (!have) begin
      fail($sformatf("port %0d: unexpected valid group, data %h", p, out_data[p]));
    end else begin
      if (due != pcyc)
        fail($sformatf("port %0d: line strobe %0d group %0d expected at edge %0d, got at %0d",
                       p, item.seq, item.group, due, pcyc));
      if (out_line[p] !== (item.group == 0) || out_frame[p] !== (item.group == 0 && item.frame))
        fail($sformatf("port %0d: line strobe %0d group %0d marks expected %b %b, got %b %b",
                       p, item.seq, item.group, item.group == 0, item.group == 0 && item.frame,
                       out_line[p], out_frame[p]));
      if (out_data[p] !== item.data)
        fail($sformatf("port %0d: line strobe %0d group %0d expected %h, got %h",
                       p, item.seq, item.group, item.data, out_data[p]));
      if (item.measure && item.group == 0 && measure_armed[p] && item.seq == measure_seq[p])
        first_valid_lat[p] = pcyc - line_edge[p][item.seq] - 2;
      void'(expected[p].pop_front());
    end

    if (measure_armed[p] && !measure_done[p] && measure_seq[p] < line_edge[p].size())
      measure_lanes(p);
  endtask

  // Each lane and each group of the first pattern word is found on its own,
  // so that a lane with a different latency shows up even where the marks
  // are right.
  task automatic measure_lanes(input int p);
    int read_edge;
    bit all;

    all = 1'b1;
    for (int g = 0; g < 4; g++) begin
      read_edge = line_edge[p][measure_seq[p]] + 2 + g;
      for (int l = 0; l < LANES; l++) begin
        if (measure_lat[p][g][l] < 0 && pcyc > read_edge &&
            out_data[p][PIXEL_BITS*l +: PIXEL_BITS] === measure_pixel[p][g][l])
          measure_lat[p][g][l] = pcyc - read_edge;
        if (measure_lat[p][g][l] < 0)
          all = 1'b0;
      end
    end
    if (all || pcyc > line_edge[p][measure_seq[p]] + 4 * RENDER_LATENCY)
      measure_done[p] = 1'b1;
  endtask

  task automatic report_figures();
    int  latency;
    bit  equal;
    real rate;

    latency = measure_lat[0][0][0];
    equal = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      if (!measure_armed[p]) begin
        fail($sformatf("port %0d: no line was marked for the latency measurement", p));
        equal = 1'b0;
        continue;
      end
      for (int g = 0; g < 4; g++)
        for (int l = 0; l < LANES; l++)
          if (measure_lat[p][g][l] != latency) begin
            fail($sformatf("port %0d lane %0d group %0d: latency %0d, lane 0 of port 0 has %0d",
                           p, l, g, measure_lat[p][g][l], latency));
            equal = 1'b0;
          end
      if (first_valid_lat[p] != latency) begin
        fail($sformatf("port %0d: strobe to first valid minus 2 is %0d, lanes give %0d",
                       p, first_valid_lat[p], latency));
        equal = 1'b0;
      end
    end
    for (int p = 0; p < PORTS; p++)
      for (int l = 0; l < LANES; l++)
        $display("LATENCY port %0d lane %0d tile %0d groups %0d %0d %0d %0d", p, l, p * LANES + l,
                 measure_lat[p][0][l], measure_lat[p][1][l], measure_lat[p][2][l], measure_lat[p][3][l]);

    if (latency != RENDER_LATENCY)
      fail($sformatf("latency %0d differs from RENDER_LATENCY %0d", latency, RENDER_LATENCY));
    if (equal)
      $display("FIGURE latency_cycles %0d", latency);

    if (port0_cycles == 0) begin
      fail("no active cycle of port 0 was counted");
    end else begin
      rate = real'(valid_pixels) / real'(port0_cycles);
      $display("FIGURE pixels_per_cycle %0.2f", rate);
    end
  endtask

  // ==========================================================================
  // Register ring
  // ==========================================================================

  localparam int FLAG_NONBLOCK   = 1;
  localparam int FLAG_NOT_READY  = 2;    // NOT_READY is also accepted
  localparam int FLAG_ALT_DATA   = 4;    // data may also be the alternative
  localparam int FLAG_OPTIONAL   = 8;    // a ring reset may take the response
  localparam int FLAG_AFTER_HIT  = 16;   // only the alternative after NOT_READY
  localparam int FLAG_BUSY_PAIR  = 32;   // a second packet follows at once

  class ring_request;
    int       flags;
    int       timeout;
    bit [31:0] alt;
    byte      bytes  [$];
    byte      second [$];
    int       gap;
    byte      expect_bytes [$];
  endclass

  ring_request ring_queue [$];
  bit          ring_busy;
  logic [7:0]  hit_status;
  int          ring_responses = 0;
  int          ring_slowest = 0;
  int          hits_not_ready = 0;
  int          hits_performed = 0;

  // Response expected by the monitor
  bit          ring_expecting;
  ring_request ring_current;
  int          ring_last_edge;
  bit          ring_answered;
  bit          ring_quiet_check;
  int          ring_quiet_until;
  byte         ring_seen [$];
  int          ring_first_edge;

  // Driver
  int          ring_ready_edge;

  initial begin
    ring_in_data = 8'h00;
    ring_in_valid = 1'b0;
    ring_busy = 1'b0;
    ring_expecting = 1'b0;
    ring_quiet_check = 1'b0;
    ring_ready_edge = 0;
    hit_status = RING_OK;
    wait (phase_known);
    forever begin
      ring_request request;
      @(negedge ring_clk);
      if (ring_queue.size() == 0 || rcyc < ring_ready_edge || ring_in_reset(rcyc + 1))
        continue;
      ring_busy = 1'b1;
      request = ring_queue.pop_front();
      ring_send(request);
      ring_busy = 1'b0;
    end
  end

  task automatic ring_drive(input byte bytes [$]);
    foreach (bytes[i]) begin
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  endtask

  task automatic ring_send(input ring_request request);
    int start_reset;

    start_reset = ring_assert_edge;
    ring_current = request;
    ring_drive(request.bytes);
    ring_last_edge = rcyc;
    ring_answered = 1'b0;
    ring_expecting = (request.expect_bytes.size() > 0);
    if ((request.flags & FLAG_BUSY_PAIR) != 0) begin
      repeat (request.gap) @(negedge ring_clk);
      ring_drive(request.second);
    end

    // Wait for the response, or make sure that none comes
    if (request.expect_bytes.size() == 0) begin
      ring_quiet_until = rcyc + RING_QUIET;
      ring_quiet_check = 1'b1;
      while (rcyc < ring_quiet_until)
        @(negedge ring_clk);
      ring_quiet_check = 1'b0;
    end else begin
      while (!ring_answered && rcyc <= ring_last_edge + request.timeout + 10 &&
             !(ring_assert_edge != start_reset && ring_reset_seen))
        @(negedge ring_clk);
      if (!ring_answered && ring_assert_edge == start_reset)
        fail($sformatf("ring: no response within %0d ring cycles to %p", request.timeout,
                       request.bytes));

      // A response may still finish in the two edges before the reset acts
      while (!ring_answered && ring_assert_edge != start_reset && rcyc < ring_assert_edge + 2)
        @(negedge ring_clk);
      ring_expecting = 1'b0;
      if (ring_assert_edge != start_reset && (request.flags & FLAG_OPTIONAL) == 0)
        fail("ring: a ring reset took a response that the case expected");
    end

    // The node stays busy until its response has left
    repeat (2) @(negedge ring_clk);
  endtask

  task automatic ring_check(input byte got [$]);
    ring_request request;
    bit [31:0]   data;
    bit [31:0]   want;
    bit          good;

    request = ring_current;
    if (!ring_expecting) begin
      fail($sformatf("ring: unexpected packet %p", got));
      return;
    end
    if (ring_first_edge - ring_last_edge > request.timeout)
      fail($sformatf("ring: response started %0d ring cycles after the request, limit %0d",
                     ring_first_edge - ring_last_edge, request.timeout));
    ring_answered = 1'b1;
    ring_responses = ring_responses + 1;
    if (ring_first_edge - ring_last_edge > ring_slowest)
      ring_slowest = ring_first_edge - ring_last_edge;
    if (got.size() != RING_PACKET) begin
      fail($sformatf("ring: packet of %0d bytes, expected %p", got.size(), request.expect_bytes));
      return;
    end
    good = 1'b1;
    for (int i = 0; i < 3; i++)
      if (got[i] != request.expect_bytes[i])
        good = 1'b0;
    data = {got[3], got[4], got[5], got[6]};
    want = {request.expect_bytes[3], request.expect_bytes[4], request.expect_bytes[5],
            request.expect_bytes[6]};

    if ((request.flags & FLAG_NOT_READY) != 0) begin
      if (got[7] == RING_NOT_READY)
        hits_not_ready = hits_not_ready + 1;
      else
        hits_performed = hits_performed + 1;
    end
    if ((request.flags & FLAG_NOT_READY) != 0 && got[7] == RING_NOT_READY) begin
      hit_status = RING_NOT_READY;
    end else begin
      if ((request.flags & FLAG_NOT_READY) != 0)
        hit_status = got[7];
      if (got[7] != request.expect_bytes[7])
        good = 1'b0;
      if ((request.flags & FLAG_AFTER_HIT) != 0 && hit_status == RING_NOT_READY) begin
        if (data != request.alt)
          good = 1'b0;
      end else if (data != want) begin
        if ((request.flags & FLAG_ALT_DATA) == 0 || data != request.alt)
          good = 1'b0;
      end
    end
    if (!good)
      fail($sformatf("ring: expected %p (alternative data %h, flags %0d), got %p",
                     request.expect_bytes, request.alt, request.flags, got));
  endtask

  // Monitor
  bit ring_checking = 1'b0;

  always @(negedge ring_clk) begin
    if (ring_reset_seen && rcyc >= ring_assert_edge + 2)
      ring_checking = 1'b1;
    if (ring_in_reset(rcyc)) begin
      if (ring_out_valid !== 1'b0)
        fail("ring_out_valid is high while the ring logic is in reset");
      ring_seen.delete();
    end else if (ring_checking) begin
      if (ring_out_valid === 1'b1) begin
        if (ring_seen.size() == 0)
          ring_first_edge = rcyc;
        ring_seen.push_back(ring_out_data);
      end else if (ring_out_valid !== 1'b0) begin
        fail($sformatf("ring_out_valid is %b", ring_out_valid));
      end else if (ring_seen.size() > 0) begin
        if (ring_quiet_check)
          fail($sformatf("ring: packet %p where none was expected", ring_seen));
        else
          ring_check(ring_seen);
        ring_seen.delete();
      end
    end
  end

  // ==========================================================================
  // Pattern load stream
  // ==========================================================================

  class stream_packet;
    bit [2:0]  dest;
    bit [31:0] mask;
    bit [63:0] beats [$];
  endclass

  stream_packet stream_queue [$];
  bit           stream_busy;
  int           stream_beats;        // transfers counted for window checks

  initial begin
    axis_tdata = '0;
    axis_tvalid = 1'b0;
    axis_tlast = 1'b0;
    axis_tdest = '0;
    stream_busy = 1'b0;
    stream_beats = 0;
    forever begin
      stream_packet packet;
      int           beat;
      @(negedge pix_clk);
      if (stream_queue.size() == 0)
        continue;
      stream_busy = 1'b1;
      packet = stream_queue.pop_front();
      beat = 0;
      while (beat < packet.beats.size()) begin
        if (!axis_tvalid && packet.mask[pcyc % 32]) begin
          axis_tvalid = 1'b1;
          axis_tdata = packet.beats[beat];
          axis_tdest = packet.dest;
          axis_tlast = (beat == packet.beats.size() - 1);
        end
        if (axis_tvalid && axis_tready === 1'b1) begin
          stream_beats = stream_beats + 1;
          beat = beat + 1;
          @(negedge pix_clk);
          axis_tvalid = 1'b0;
          axis_tlast = 1'b0;
        end else begin
          @(negedge pix_clk);
        end
      end
      stream_busy = 1'b0;
    end
  end

  // ==========================================================================
  // Command interpreter
  // ==========================================================================

  task automatic read_bytes(output byte bytes [$]);
    int count;
    int value;
    int code;
    bytes.delete();
    code = $fscanf(cmd_file, "%d", count);
    for (int i = 0; i < count; i++) begin
      code = $fscanf(cmd_file, "%h", value);
      bytes.push_back(byte'(value));
    end
  endtask

  task automatic do_strobe(input int frames, input int lines, input int width);
    frame_strobe = frames[3:0];
    line_strobe = lines[3:0];
    for (int p = 0; p < PORTS; p++)
      if (lines[p])
        line_edge[p].push_back(pcyc + 1);
    repeat (width) @(negedge pix_clk);
    frame_strobe = '0;
    line_strobe = '0;
  endtask

  task automatic do_pixel_reset(input int cycles);
    if (pix_rst_n !== 1'b0 || !pix_reset_seen) begin
      pix_assert_edge = pcyc + 1;
      pix_reset_seen = 1'b1;
    end
    pix_rst_n = 1'b0;
    repeat (cycles) @(negedge pix_clk);
    pix_rst_n = 1'b1;
    pix_release_edge = pcyc + 1;
  endtask

  // Both resets start together; the main thread goes on when both are over.
  task automatic do_ring_reset(input int cycles, input int pix_cycles);
    fork
      begin
        @(negedge ring_clk);
        if (ring_rst_n !== 1'b0 || !ring_reset_seen) begin
          ring_assert_edge = rcyc + 1;
          ring_reset_seen = 1'b1;
        end
        ring_rst_n = 1'b0;
        repeat (cycles) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_release_edge = rcyc + 1;
        ring_ready_edge = ring_release_edge + 2;
      end
      begin
        if (pix_cycles > 0)
          do_pixel_reset(pix_cycles);
      end
    join
    @(negedge pix_clk);
  endtask

  // Commands, one a line, times in pixel cycles:
  //   phase PS, limit CYCLES, wait CYCLES
  //   strobe FRAME_MASK LINE_MASK WIDTH
  //   pixrst CYCLES, ringrst RING_CYCLES, bothrst CYCLES RING_CYCLES
  //   ring FLAGS LIMIT ALT N BYTES.. [GAP N BYTES..] N EXPECTED.., rjoin
  //   stream DEST VALID_MASK N WORDS.., sjoin, sbegin, scheck LOW HIGH
  //   count, figures
  task automatic run_commands();
    string word;
    string rest;
    int    code;
    int    a;
    int    b;
    int    c;
    int    beats_from;
    int    low;
    int    high;

    forever begin
      code = $fscanf(cmd_file, "%s", word);
      if (code != 1)
        break;
      if (word.substr(0, 0) == "#") begin
        code = $fgets(rest, cmd_file);
        continue;
      end
      case (word)
        "phase": begin
          code = $fscanf(cmd_file, "%d", a);
          ring_phase = a / 1000.0;
          phase_known = 1'b1;
        end
        "limit": begin
          code = $fscanf(cmd_file, "%d", a);
          cycle_limit = case_start + a;
        end
        "wait": begin
          code = $fscanf(cmd_file, "%d", a);
          repeat (a) @(negedge pix_clk);
        end
        "strobe": begin
          code = $fscanf(cmd_file, "%h %h %d", a, b, c);
          do_strobe(a, b, c);
        end
        "pixrst": begin
          code = $fscanf(cmd_file, "%d", a);
          do_pixel_reset(a);
        end
        "ringrst": begin
          code = $fscanf(cmd_file, "%d", a);
          do_ring_reset(a, 0);
        end
        "bothrst": begin
          code = $fscanf(cmd_file, "%d %d", a, b);
          do_ring_reset(b, a);
        end
        "ring": begin
          ring_request request;
          request = new();
          code = $fscanf(cmd_file, "%d %d %h", request.flags, request.timeout, request.alt);
          read_bytes(request.bytes);
          if ((request.flags & FLAG_BUSY_PAIR) != 0) begin
            code = $fscanf(cmd_file, "%d", request.gap);
            read_bytes(request.second);
          end
          read_bytes(request.expect_bytes);
          ring_queue.push_back(request);
          if ((request.flags & FLAG_NONBLOCK) == 0)
            ring_join();
        end
        "rjoin": begin
          ring_join();
        end
        "stream": begin
          stream_packet packet;
          bit [63:0]    data;
          packet = new();
          code = $fscanf(cmd_file, "%h %h %d", a, packet.mask, b);
          packet.dest = a[2:0];
          for (int i = 0; i < b; i++) begin
            code = $fscanf(cmd_file, "%h", data);
            packet.beats.push_back(data);
          end
          stream_queue.push_back(packet);
        end
        "sjoin": begin
          @(negedge pix_clk);
          while (stream_queue.size() > 0 || stream_busy)
            @(negedge pix_clk);
        end
        "sbegin": begin
          beats_from = stream_beats;
        end
        "scheck": begin
          code = $fscanf(cmd_file, "%d %d", low, high);
          if (stream_beats - beats_from < low || stream_beats - beats_from > high)
            fail($sformatf("stream: %0d beats taken in the window, expected %0d to %0d",
                           stream_beats - beats_from, low, high));
        end
        "count": begin
          count_on = 1'b1;
          valid_pixels = 0;
          port0_cycles = 0;
        end
        "figures": begin
          count_on = 1'b0;
          report_figures();
        end
        default: begin
          fail($sformatf("unknown command %s", word));
          finish_run();
        end
      endcase
    end
  endtask

  task automatic ring_join();
    @(negedge pix_clk);
    while (ring_queue.size() > 0 || ring_busy)
      @(negedge pix_clk);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  // Every case starts as a run does at time 0: both resets low, the ring
  // clock stopped and nothing expected.
  task automatic clear_case();
    cycle_limit = pcyc + 200000;
    phase_known = 1'b0;
    ring_phase = 0.0;
    pix_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    frame_strobe = '0;
    line_strobe = '0;
    count_on = 1'b0;
    valid_pixels = 0;
    port0_cycles = 0;
    pix_reset_seen = 1'b0;
    ring_reset_seen = 1'b0;
    pix_checking = 1'b0;
    ring_checking = 1'b0;
    pix_assert_edge = 0;
    pix_release_edge = -1;
    ring_assert_edge = 0;
    ring_release_edge = -1;
    ring_expecting = 1'b0;
    ring_quiet_check = 1'b0;
    ring_seen.delete();
    hit_status = RING_OK;
    for (int p = 0; p < PORTS; p++) begin
      expected[p].delete();
      line_edge[p].delete();
      measure_armed[p] = 1'b0;
      measure_done[p] = 1'b0;
      measure_seq[p] = 0;
      first_valid_lat[p] = -1;
      for (int g = 0; g < 4; g++)
        for (int l = 0; l < LANES; l++)
          measure_lat[p][g][l] = -1;
    end
  endtask

  task automatic run_case();
    case_start = pcyc;
    cmd_path = {"tests/cases/top_", test_name, ".cmd"};
    exp_path = {"tests/cases/top_", test_name, ".exp"};
    $display("render_top_tb: case %s, pixel clock %0.3f ns", test_name, pix_period);
    read_expected();
    cmd_file = $fopen(cmd_path, "r");
    if (cmd_file == 0) begin
      fail($sformatf("can't open %s", cmd_path));
      finish_run();
    end

    run_commands();
    $fclose(cmd_file);

    // Drain
    ring_join();
    repeat (DRAIN_CYCLES) @(negedge pix_clk);
    for (int p = 0; p < PORTS; p++)
      if (expected[p].size() > 0)
        fail($sformatf("port %0d: %0d expected groups never appeared, the first of line strobe %0d",
                       p, expected[p].size(), expected[p][0].seq));
    if (stream_queue.size() > 0 || stream_busy)
      fail("stream: packets were not taken");
  endtask

  // A list such as +test=loads,hold runs its cases one after another
  initial begin
    int first;

    errors = 0;
    if (!$value$plusargs("test=%s", test_list))
      test_list = "workload";
    first = 0;
    for (int i = 0; i <= test_list.len(); i++) begin
      if (i == test_list.len() || test_list[i] == ",") begin
        test_names.push_back(test_list.substr(first, i - 1));
        first = i + 1;
      end
    end

    foreach (test_names[n]) begin
      if (n > 0) begin
        phase_known = 1'b0;
        wait (!ring_running);
        @(negedge pix_clk);
      end
      clear_case();
      test_name = test_names[n];
      run_case();
    end
    finish_run();
  end

  // Watchdog
  initial begin
    #1;
    while (pcyc < cycle_limit)
      @(negedge pix_clk);
    fail($sformatf("watchdog: case %s did not end within %0d pixel cycles", test_name,
                   cycle_limit - case_start));
    finish_run();
  end

endmodule
