// ============================================================================
// ring_access_tb.sv : ring accesses against loads, internal assertions
// ============================================================================

`timescale 1ns/1ps

module ring_access_tb;

  import render_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int L_FULL        = TILE_LATENCY + 6 + 4 * (16 + 2 * OBJECTS);
  localparam int L_MOTION      = TILE_LATENCY + 3 + 4 * OBJECTS;
  localparam int WAIT_LIMIT    = L_FULL + 2;   // pixel cycles in WAIT
  localparam int RESPONSE_TIME = 48;           // ring cycles after the last byte

  // States of the ring access
  localparam int STATE_DECODE  = 1;
  localparam int STATE_WAIT    = 2;

  localparam logic [7:0] OFFSET_CONTROL  = 8'h00;
  localparam logic [7:0] OFFSET_STATUS   = 8'h01;
  localparam logic [7:0] OFFSET_H_ACTIVE = 8'h02;
  localparam logic [7:0] OFFSET_V_ACTIVE = 8'h03;
  localparam logic [7:0] OFFSET_P0       = 8'h43;
  localparam logic [7:0] OFFSET_VELOCITY = 8'h47;

  int  seed        = 1;
  int  requests    = 600;
  real pix_period  = 0.941;
  real ring_period = 10.0;
  real ring_phase;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // An own generator, so that one seed gives one run in any simulator
  longint unsigned random_state;

  function automatic int unsigned random_below(int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'((random_state >> 20) % limit);
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("requests=%d", requests));
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ longint'(seed);
    repeat (4) void'(random_below(2));
    ring_phase = 0.1 + real'(random_below(9800)) / 1000.0;
    void'($value$plusargs("ring_phase_ns=%f", ring_phase));
  end

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic pix_clk   = 1'b0;
  logic ring_clk  = 1'b0;
  logic pix_rst_n  = 1'b0;
  logic ring_rst_n = 1'b0;
  int   pix_edge  = 0;
  int   ring_edge = 0;

  initial begin
    forever begin
      #(pix_period / 2.0);
      pix_clk = ~pix_clk;
      if (pix_clk)
        pix_edge = pix_edge + 1;
    end
  end

  initial begin
    #0;
    #(ring_phase);
    forever begin
      #(ring_period / 2.0);
      ring_clk = 1'b1;
      ring_edge = ring_edge + 1;
      #(ring_period / 2.0);
      ring_clk = 1'b0;
    end
  end

  initial begin
    repeat (8) @(negedge pix_clk);
    pix_rst_n = 1'b1;
  end

  initial begin
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic [PORTS-1:0]           frame_strobe = '0;
  logic [PORTS-1:0]           line_strobe  = '0;
  logic [7:0]                 ring_in_data  = '0;
  logic                       ring_in_valid = 1'b0;
  logic [7:0]                 ring_out_data;
  logic                       ring_out_valid;
  logic                       axis_tready;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  logic [PORT_DATA_BITS-1:0]  out_data [PORTS];
  logic [PORTS-1:0]           out_valid;
  logic [PORTS-1:0]           out_line;
  logic [PORTS-1:0]           out_frame;

  render_top dut (
    .pix_clk            (pix_clk),
    .pix_rst_n          (pix_rst_n),
    .out0_data          (out_data[0]),
    .out0_valid         (out_valid[0]),
    .out0_line          (out_line[0]),
    .out0_frame         (out_frame[0]),
    .out1_data          (out_data[1]),
    .out1_valid         (out_valid[1]),
    .out1_line          (out_line[1]),
    .out1_frame         (out_frame[1]),
    .out2_data          (out_data[2]),
    .out2_valid         (out_valid[2]),
    .out2_line          (out_line[2]),
    .out2_frame         (out_frame[2]),
    .out3_data          (out_data[3]),
    .out3_valid         (out_valid[3]),
    .out3_line          (out_line[3]),
    .out3_frame         (out_frame[3]),
    .link0_frame_strobe (frame_strobe[0]),
    .link0_line_strobe  (line_strobe[0]),
    .link1_frame_strobe (frame_strobe[1]),
    .link1_line_strobe  (line_strobe[1]),
    .link2_frame_strobe (frame_strobe[2]),
    .link2_line_strobe  (line_strobe[2]),
    .link3_frame_strobe (frame_strobe[3]),
    .link3_line_strobe  (line_strobe[3]),
    .load_axis_tdata    (64'd0),
    .load_axis_tvalid   (1'b0),
    .load_axis_tlast    (1'b0),
    .load_axis_tdest    (3'd0),
    .load_axis_tready   (axis_tready),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_in_data       (ring_in_data),
    .ring_in_valid      (ring_in_valid),
    .ring_out_data      (ring_out_data),
    .ring_out_valid     (ring_out_valid),
    .scan_en            (1'b0),
    .scan_in            ('0),
    .scan_out           (scan_out)
  );

  // ==========================================================================
  // Probes
  // ==========================================================================

  // Cycle k lies between pixel edges k and k + 1, and an access performed in
  // it takes effect at edge k + 1. The raster sees a frame strobe's first
  // high sample (edge S) as frame_event in cycle S and raises frame_accept
  // there if no line is busy. With the loader's busy low in that cycle a load
  // starts (start in cycle S + 1), and busy then covers cycles S + 1 to
  // S + L. An access must therefore not be performed in cycles S to
  // S + L - 1. One in cycle S + L takes effect at the accepting edge of a
  // load that follows without a gap, and counts for it.
  logic [PORTS-1:0] frame_event;
  logic [PORTS-1:0] frame_accept;
  logic [PORTS-1:0] load_busy;
  logic [PORTS-1:0] commit;
  logic [PORTS-1:0] line_start;

  for (genvar port = 0; port < PORTS; port++) begin : g_probe
    assign frame_event[port]  = dut.g_port[port].u_raster.frame_event;
    assign frame_accept[port] = dut.g_port[port].u_raster.frame_accept;
    assign load_busy[port]    = dut.g_port[port].u_table_loader.busy;
    assign commit[port]       = dut.g_port[port].u_registers.commit;
    assign line_start[port]   = dut.g_port[port].u_raster.line_start;
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  string first_failure = "";
  bit    running = 1'b0;

  int loads_full        = 0;
  int loads_motion      = 0;
  int loads_adjacent    = 0;
  int strobes_late      = 0;
  int strobes_in_line   = 0;
  int lines             = 0;
  int performed         = 0;
  int performed_last    = 0;
  int performed_full    = 0;
  int performed_before  = 0;
  int commits_counted   = 0;
  int held_by_accept    = 0;
  int waited            = 0;
  int longest_wait      = 0;
  int responses         = 0;
  int slowest_response  = 0;

  task automatic fail(input string text);
    if (first_failure == "") begin
      first_failure = text;
      $display("ring_access_tb: pixel edge %0d, ring edge %0d: %s", pix_edge, ring_edge, text);
      finish_run();
    end
  endtask

  task automatic finish_run();
    $display("ring_access_tb: seed %0d, ring phase %0.3f ns, %0d pixel and %0d ring edges",
             seed, ring_phase, pix_edge, ring_edge);
    $display("ring_access_tb: loads %0d full, %0d motion, %0d without a gap; frame strobes %0d late, %0d in a line; %0d lines",
             loads_full, loads_motion, loads_adjacent, strobes_late, strobes_in_line, lines);
    $display("ring_access_tb: accesses %0d, %0d in a load's last cycle (%0d of a full load), %0d in the cycle before an accepting edge",
             performed, performed_last, performed_full, performed_before);
    $display("ring_access_tb: %0d COMMIT writes counted for the load accepted at their edge, %0d requests held by an accepting cycle",
             commits_counted, held_by_accept);
    $display("ring_access_tb: %0d accesses waited, the longest %0d pixel cycles (limit %0d)",
             waited, longest_wait, WAIT_LIMIT);
    $display("ring_access_tb: %0d responses, the slowest %0d ring cycles after the last byte (limit %0d)",
             responses, slowest_response, RESPONSE_TIME);
    if (first_failure == "") begin
      $display("RING ACCESS PASS");
    end
    else begin
      $error("ring_access_tb: %s", first_failure);
      $display("RING ACCESS FAIL: %s", first_failure);
    end
    $finish;
  endtask

  // ==========================================================================
  // Load and access monitor
  // ==========================================================================

  bit   load_open [PORTS];
  bit   load_full [PORTS];
  int   load_edge [PORTS];
  int   load_length [PORTS];
  int   load_end [PORTS];
  int   last_access [PORTS];
  bit   last_commit [PORTS];

  int   wait_start;
  int   state;
  int   previous_state;
  int   request_port;

  // Signals are read at the falling edge, so every reading is the value of
  // the cycle that the next rising edge ends.
  always @(negedge pix_clk) begin
    if (running && first_failure == "") begin
      state        = int'(dut.u_ring_access.state);
      request_port = int'(dut.u_ring_access.port);

      for (int port = 0; port < PORTS; port++) begin

        // Accepting edges
        if (frame_event[port] && load_busy[port])
          strobes_late++;
        if (frame_event[port] && !frame_accept[port])
          strobes_in_line++;
        if (line_start[port])
          lines++;
        if (frame_accept[port] && !load_busy[port]) begin
          if (load_open[port])
            fail($sformatf("load length: port %0d accepts a load at edge %0d within its load from edge %0d",
                           port, pix_edge, load_edge[port]));
          if (load_end[port] == pix_edge - 1)
            loads_adjacent++;
          load_open[port]   = 1'b1;
          load_full[port]   = commit[port];
          load_edge[port]   = pix_edge;
          load_length[port] = commit[port] ? L_FULL : L_MOTION;
          if (commit[port])
            loads_full++;
          else
            loads_motion++;
          if (last_access[port] == pix_edge - 1) begin
            performed_before++;
            if (last_commit[port])
              commits_counted++;
          end
          if (state == STATE_WAIT && request_port == port)
            held_by_accept++;
        end

        // Accesses next to the load
        if (dut.access[port]) begin
          performed++;
          if (load_open[port] && pix_edge >= load_edge[port]
              && pix_edge <= load_edge[port] + load_length[port] - 1)
            fail($sformatf("access after the accepting edge: port %0d %s of offset 0x%02h in cycle %0d takes effect at S + %0d of the %s load accepted at edge S = %0d (L = %0d)",
                           port, dut.access_write ? "write" : "read", dut.access_offset, pix_edge,
                           pix_edge + 1 - load_edge[port], load_full[port] ? "full" : "motion",
                           load_edge[port], load_length[port]));
          if (load_open[port] && pix_edge == load_edge[port] + load_length[port]) begin
            performed_last++;
            if (load_full[port])
              performed_full++;
          end
          last_access[port] = pix_edge;
          last_commit[port] = dut.access_write && dut.access_offset == OFFSET_CONTROL && dut.access_data[0];
        end

        // Load length
        if (load_open[port]) begin
          if (load_busy[port] !== (pix_edge > load_edge[port]))
            fail($sformatf("load length: port %0d busy is %b in cycle S + %0d of the %s load accepted at edge S = %0d (L = %0d)",
                           port, load_busy[port], pix_edge - load_edge[port],
                           load_full[port] ? "full" : "motion", load_edge[port], load_length[port]));
          if (pix_edge == load_edge[port] + load_length[port]) begin
            load_open[port] = 1'b0;
            load_end[port]  = pix_edge;
          end
        end
        else if (load_busy[port] !== 1'b0) begin
          fail($sformatf("load length: port %0d busy is %b in cycle %0d, %0d cycles after the load accepted at edge %0d ended",
                         port, load_busy[port], pix_edge, pix_edge - load_end[port], load_edge[port]));
        end
      end

      // Time in WAIT
      if (state == STATE_WAIT && previous_state != STATE_WAIT)
        wait_start = pix_edge;
      if (state == STATE_WAIT) begin
        if (dut.access != '0) begin
          if (pix_edge > wait_start)
            waited++;
          if (pix_edge - wait_start > longest_wait)
            longest_wait = pix_edge - wait_start;
        end
        else if (pix_edge - wait_start >= WAIT_LIMIT) begin
          fail($sformatf("access not performed within L_full + 2 = %0d pixel cycles: port %0d %s of offset 0x%02h in WAIT since cycle %0d",
                         WAIT_LIMIT, request_port, dut.access_write ? "write" : "read",
                         dut.access_offset, wait_start));
        end
      end
      previous_state = state;
      if (first_failure == "")
        drive_strobes();
    end
  end

  // ==========================================================================
  // Strobe drivers
  // ==========================================================================

  // Each port plans the edge of its next frame strobe from its last
  // accepting edge S, mostly at S + L and S + L + 1, sometimes in runs of
  // loads without a gap. A strobe may also be timed to a request of that
  // port, so that it is accepted in the request's first WAIT cycle or in
  // the cycle after its access. With COMMIT set a port waits for such a
  // request, so that some accesses wait for a whole full load.
  int next_strobe [PORTS];
  int pulse_left [PORTS];
  int run_left [PORTS];

  function automatic int plan_spacing(input int port);
    int choice;

    if (run_left[port] > 0) begin
      run_left[port]--;
      return 1;
    end
    choice = random_below(100);
    if (choice < 10) begin
      run_left[port] = 2 + random_below(8);
      return 1;
    end
    if (choice < 40)
      return 1;
    if (choice < 55)
      return 0;
    if (choice < 60)
      return -1 - random_below(2);
    if (choice < 75)
      return 2 + random_below(3);
    if (choice < 92)
      return 5 + random_below(40);
    return 45 + random_below(250);
  endfunction

  task automatic drive_strobes();
    for (int port = 0; port < PORTS; port++) begin
      bit free;

      // The monitor above has seen this cycle's strobe
      if (frame_accept[port] && !load_busy[port])
        next_strobe[port] = pix_edge + load_length[port] + plan_spacing(port);
      else if (frame_event[port])
        next_strobe[port] = pix_edge + 2 + random_below(3);

      // A strobe drawn here is sampled at the next edge
      free = !load_open[port] || pix_edge + 1 > load_edge[port] + load_length[port];
      if (pulse_left[port] > 0) begin
        frame_strobe[port] = 1'b1;
        pulse_left[port]--;
      end
      else if (frame_strobe[port]) begin
        frame_strobe[port] = 1'b0;
      end
      else if ((pix_edge + 1 >= next_strobe[port] && !(commit[port] && pix_edge - last_access[port] < 600))
               || (free && int'(dut.u_ring_access.state) == STATE_DECODE
                   && int'(dut.u_ring_access.port) == port && random_below(100) < (commit[port] ? 90 : 40))
               || (free && dut.access[port] && random_below(100) < 30)) begin
        frame_strobe[port] = 1'b1;
        pulse_left[port]   = random_below(3);
      end

      // A few line strobes, between loads
      line_strobe[port] = free && !line_strobe[port] && random_below(400) == 0;
    end
  endtask

  // ==========================================================================
  // Ring controller
  // ==========================================================================

  // One packet at a time: a request, then its response, then a gap.
  logic [31:0] model_p0       [PORTS][OBJECTS];
  logic [31:0] model_velocity [PORTS][OBJECTS];
  bit          model_hold     [PORTS];

  task automatic ring_request(input bit write, input int port, input logic [7:0] offset,
                              input logic [31:0] data);
    logic [7:0] bytes [RING_PACKET];
    logic [7:0] reply [$];
    int         last_edge;
    int         first_edge;
    logic [31:0] value;
    logic [31:0] expect_value;
    int          object;

    bytes = '{{write ? RING_WRITE : RING_READ, RING_NODE_ID}, {6'd0, 2'(port)}, offset,
              data[31:24], data[23:16], data[15:8], data[7:0], 8'h00};
    foreach (bytes[index]) begin
      ring_in_valid = 1'b1;
      ring_in_data  = bytes[index];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
    last_edge     = ring_edge;

    // Response
    while (1) begin
      if (ring_out_valid === 1'b1) begin
        if (reply.size() == 0)
          first_edge = ring_edge;
        reply.push_back(ring_out_data);
      end
      else if (reply.size() > 0) begin
        break;
      end
      else if (ring_edge - last_edge > RESPONSE_TIME) begin
        fail($sformatf("response later than %0d ring cycles: port %0d %s of offset 0x%02h, last byte at ring edge %0d",
                       RESPONSE_TIME, port, write ? "write" : "read", offset, last_edge));
        return;
      end
      @(negedge ring_clk);
    end
    responses++;
    if (first_edge - last_edge > slowest_response)
      slowest_response = first_edge - last_edge;
    if (first_edge - last_edge > RESPONSE_TIME)
      fail($sformatf("response later than %0d ring cycles: it left %0d ring cycles after the last byte",
                     RESPONSE_TIME, first_edge - last_edge));

    // Contents
    value = {reply[3], reply[4], reply[5], reply[6]};
    if (reply.size() != RING_PACKET || reply[0] != {RING_RESPONSE, RING_NODE_ID}
        || reply[1] != bytes[1] || reply[2] != bytes[2] || reply[7] != RING_OK)
      fail($sformatf("response: %p to request %p", reply, bytes));
    object = int'(offset[5:4]);
    if (write) begin
      if (value != data)
        fail($sformatf("response: write echo %h, sent %h", value, data));
      if (offset == OFFSET_CONTROL)
        model_hold[port] = data[1];
      if (offset == OFFSET_P0 + 8'(16 * object))
        model_p0[port][object] = {8'd0, data[23:0]};
      if (offset == OFFSET_VELOCITY + 8'(16 * object))
        model_velocity[port][object] = data;
    end
    else begin
      expect_value = value;
      if (offset == OFFSET_CONTROL)
        expect_value = {30'd0, model_hold[port], value[0]};
      if (offset == OFFSET_STATUS)
        expect_value = {30'd0, value[1:0]};
      if (offset == OFFSET_P0 + 8'(16 * object))
        expect_value = model_p0[port][object];
      if (offset == OFFSET_VELOCITY + 8'(16 * object))
        expect_value = model_velocity[port][object];
      if (value !== expect_value)
        fail($sformatf("response: port %0d offset 0x%02h read %h, expected %h",
                       port, offset, value, expect_value));
    end
  endtask

  initial begin
    int          target;
    int          kind;
    bit          write;
    logic [7:0]  offset;
    logic [31:0] data;

    for (int port = 0; port < PORTS; port++) begin
      model_hold[port]  = 1'b0;
      load_open[port]   = 1'b0;
      load_edge[port]   = -1000;
      load_length[port] = 0;
      load_end[port]    = -1000;
      last_access[port] = -1000;
      last_commit[port] = 1'b0;
      pulse_left[port]  = 0;
      run_left[port]    = 0;
      for (int object = 0; object < OBJECTS; object++) begin
        model_p0[port][object]       = '0;
        model_velocity[port][object] = '0;
      end
    end
    previous_state = 0;
    wait (pix_rst_n && ring_rst_n);
    wait (dut.pix_rst === 1'b0 && dut.ring_rst_pix === 1'b0 && dut.ring_rst === 1'b0);
    @(negedge pix_clk);
    for (int port = 0; port < PORTS; port++)
      next_strobe[port] = pix_edge + 5 + random_below(60);
    running = 1'b1;
    repeat (3) @(negedge ring_clk);

    // Short lines, so that a few line strobes start lines
    for (int port = 0; port < PORTS; port++) begin
      ring_request(1'b1, port, OFFSET_H_ACTIVE, 32'd2);
      ring_request(1'b1, port, OFFSET_V_ACTIVE, 32'd2);
    end

    // The request after a COMMIT write mostly goes to the same port
    target = 0;
    write  = 1'b0;
    offset = OFFSET_STATUS;
    data   = '0;
    for (int count = 0; count < requests && first_failure == ""; count++) begin
      repeat (1 + random_below(6)) @(negedge ring_clk);
      if (!(write && offset == OFFSET_CONTROL && data[0] && random_below(100) < 70))
        target = random_below(PORTS);
      kind  = random_below(100);
      write = random_below(3) != 0;
      data  = {16'(random_below(65536)), 16'(random_below(65536))};
      if (kind < 35) begin
        offset = OFFSET_CONTROL;
        data   = 32'(random_below(4));
      end
      else if (kind < 50) begin
        offset = OFFSET_STATUS;
      end
      else if (kind < 75) begin
        offset = OFFSET_VELOCITY + 8'(16 * random_below(OBJECTS));
      end
      else begin
        offset = OFFSET_P0 + 8'(16 * random_below(OBJECTS));
      end
      ring_request(write, target, offset, data);
    end

    repeat (4) @(negedge ring_clk);
    if (first_failure == "")
      finish_run();
  end

endmodule
