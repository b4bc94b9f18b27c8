// ============================================================================
// render_top.sv : renderer top with sixteen pixel-lane tiles
// ============================================================================

module render_top
  import render_pkg::*;
(
  input  logic                        pix_clk,
  input  logic                        pix_rst_n,

  // Pixel ports
  output logic [PORT_DATA_BITS-1:0]   out0_data,
  output logic                        out0_valid,
  output logic                        out0_line,
  output logic                        out0_frame,
  output logic [PORT_DATA_BITS-1:0]   out1_data,
  output logic                        out1_valid,
  output logic                        out1_line,
  output logic                        out1_frame,
  output logic [PORT_DATA_BITS-1:0]   out2_data,
  output logic                        out2_valid,
  output logic                        out2_line,
  output logic                        out2_frame,
  output logic [PORT_DATA_BITS-1:0]   out3_data,
  output logic                        out3_valid,
  output logic                        out3_line,
  output logic                        out3_frame,

  // Link strobes
  input  logic                        link0_frame_strobe,
  input  logic                        link0_line_strobe,
  input  logic                        link1_frame_strobe,
  input  logic                        link1_line_strobe,
  input  logic                        link2_frame_strobe,
  input  logic                        link2_line_strobe,
  input  logic                        link3_frame_strobe,
  input  logic                        link3_line_strobe,

  // Pattern load stream
  input  logic [63:0]                 load_axis_tdata,
  input  logic                        load_axis_tvalid,
  input  logic                        load_axis_tlast,
  input  logic [2:0]                  load_axis_tdest,
  output logic                        load_axis_tready,

  // Register ring
  input  logic                        ring_clk,
  input  logic                        ring_rst_n,
  input  logic [7:0]                  ring_in_data,
  input  logic                        ring_in_valid,
  output logic [7:0]                  ring_out_data,
  output logic                        ring_out_valid,

  // Scan
  input  logic                        scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0]  scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]  scan_out
);

  // ==========================================================================
  // Signals
  // ==========================================================================

  logic                                          pix_rst;
  logic                                          ring_rst;
  logic                                          ring_rst_pix;
  logic [TILES-1:0]                              tile_rst;

  logic [PORTS-1:0]                              frame_strobe;
  logic [PORTS-1:0]                              line_strobe;

  logic [PORTS-1:0]                              access;
  logic                                          access_write;
  logic [7:0]                                    access_offset;
  logic [31:0]                                   access_data;
  logic [PORTS-1:0][31:0]                        register_data;
  logic [PORTS-1:0]                              register_present;

  logic [PORTS-1:0]                              commit;
  logic [PORTS-1:0]                              hold;
  logic [PORTS-1:0][GROUP_BITS-1:0]              h_active;
  logic [PORTS-1:0][Y_BITS-1:0]                  v_active;
  logic [PORTS-1:0][1:0]                         gamut;
  logic [PORTS-1:0][2:0]                         curve;
  logic [PORTS-1:0][15:0][3*CHANNEL_BITS-1:0]    palette;
  logic [PORTS-1:0][OBJECTS-1:0][1:0]            object_kind;
  logic [PORTS-1:0][OBJECTS-1:0][7:0]            object_priority;
  logic [PORTS-1:0][OBJECTS-1:0][3*CHANNEL_BITS-1:0] object_color;
  logic [PORTS-1:0][OBJECTS-1:0][3:0][PARAM_BITS-1:0] object_param;
  logic [PORTS-1:0][OBJECTS-1:0][31:0]           object_velocity;

  logic [PORTS-1:0]                              frame_accept;
  logic [PORTS-1:0]                              access_blocked;
  logic [PORTS-1:0]                              load_start;
  logic [PORTS-1:0]                              load_busy;
  logic [PORTS-1:0]                              access_busy;
  logic [PORTS-1:0]                              load_late;
  logic [PORTS-1:0]                              strobe_error;
  logic [PORTS-1:0]                              commit_clear;

  logic [PORTS-1:0]                              gamut_request;
  logic [PORTS-1:0][3*CHANNEL_BITS-1:0]          gamut_color;
  logic                                          gamut_valid;
  logic [1:0]                                    gamut_port;
  logic [3*CHANNEL_BITS-1:0]                     gamut_result;

  logic [PORTS-1:0]                              raster_read;
  logic [PORTS-1:0][7:0]                         raster_address;
  logic [PORTS-1:0][GROUP_BITS-1:0]              raster_group;
  logic [PORTS-1:0][Y_BITS-1:0]                  raster_line;
  logic [PORTS-1:0][2:0]                         raster_marks;
  logic [PORTS-1:0][2:0]                         delayed_marks;
  logic [PORTS-1:0][63:0]                        pattern_read_data;

  logic [PORTS-1:0]                              stream_pattern_write;
  logic [7:0]                                    stream_pattern_address;
  logic [63:0]                                   stream_pattern_data;
  logic [PORTS-1:0]                              stream_curve_write;
  logic [7:0]                                    stream_curve_address;
  logic [31:0]                                   stream_curve_data;

  logic [PORTS-1:0]                              curve_read;
  logic [PORTS-1:0][7:0]                         curve_read_address;
  logic [PORTS-1:0][31:0]                        curve_read_data;

  logic [PORTS-1:0]                              cfg_write;
  logic [PORTS-1:0][CFG_ADDR_BITS-1:0]           cfg_addr;
  logic [PORTS-1:0][CFG_DATA_BITS-1:0]           cfg_data;

  logic [TILES-1:0][X_BITS-1:0]                  tile_x;
  logic [TILES-1:0][Y_BITS-1:0]                  tile_y;
  logic [TILES-1:0][INDEX_BITS-1:0]              tile_index;
  logic [TILES-1:0]                              tile_cfg_write;
  logic [TILES-1:0][CFG_ADDR_BITS-1:0]           tile_cfg_addr;
  logic [TILES-1:0][CFG_DATA_BITS-1:0]           tile_cfg_data;
  logic [TILES-1:0][PIXEL_BITS-1:0]              tile_pixel;
  logic [TILES-1:0][PIXEL_BITS-1:0]              strip_pixel;
  logic [PORTS-1:0][PORT_DATA_BITS-1:0]          port_pixels;

  logic [PORTS-1:0][PORT_DATA_BITS-1:0]          out_data;
  logic [PORTS-1:0]                              out_valid;
  logic [PORTS-1:0]                              out_line;
  logic [PORTS-1:0]                              out_frame;

  logic                                          request_toggle;
  logic [15:0]                                   request_address;
  logic [31:0]                                   request_data;
  logic                                          request_write;
  logic                                          response_toggle;
  logic [31:0]                                   response_data;
  logic [7:0]                                    response_status;

  // ==========================================================================
  // Resets
  // ==========================================================================

  top_reset u_reset (
    .pix_clk      (pix_clk),
    .ring_clk     (ring_clk),
    .pix_rst_n    (pix_rst_n),
    .ring_rst_n   (ring_rst_n),
    .pix_rst      (pix_rst),
    .ring_rst     (ring_rst),
    .ring_rst_pix (ring_rst_pix),
    .tile_rst     (tile_rst)
  );

  // ==========================================================================
  // Register ring
  // ==========================================================================

  top_ring_node u_ring_node (
    .clk             (ring_clk),
    .rst             (ring_rst),
    .in_data         (ring_in_data),
    .in_valid        (ring_in_valid),
    .out_data        (ring_out_data),
    .out_valid       (ring_out_valid),
    .request_toggle  (request_toggle),
    .request_address (request_address),
    .request_data    (request_data),
    .request_write   (request_write),
    .response_toggle (response_toggle),
    .response_data   (response_data),
    .response_status (response_status)
  );

  top_ring_access u_ring_access (
    .clk              (pix_clk),
    .rst              (ring_rst_pix),
    .pixel_in_reset   (pix_rst),
    .request_toggle   (request_toggle),
    .request_address  (request_address),
    .request_data     (request_data),
    .request_write    (request_write),
    .response_toggle  (response_toggle),
    .response_data    (response_data),
    .response_status  (response_status),
    .load_busy        (access_blocked),
    .access           (access),
    .access_write     (access_write),
    .access_offset    (access_offset),
    .access_data      (access_data),
    .register_data    (register_data),
    .register_present (register_present)
  );

  // ==========================================================================
  // Shared gamut matrix
  // ==========================================================================

  top_gamut u_gamut (
    .clk           (pix_clk),
    .rst           (pix_rst),
    .request       (gamut_request),
    .request_color (gamut_color),
    .request_gamut (gamut),
    .result_valid  (gamut_valid),
    .result_port   (gamut_port),
    .result_color  (gamut_result)
  );

  // ==========================================================================
  // Stream loader
  // ==========================================================================

  top_stream_loader u_stream_loader (
    .clk             (pix_clk),
    .rst             (pix_rst),
    .tdata           (load_axis_tdata),
    .tvalid          (load_axis_tvalid),
    .tlast           (load_axis_tlast),
    .tdest           (load_axis_tdest),
    .tready          (load_axis_tready),
    .pattern_busy    (raster_read),
    .curve_busy      (curve_read),
    .pattern_write   (stream_pattern_write),
    .pattern_address (stream_pattern_address),
    .pattern_data    (stream_pattern_data),
    .curve_write     (stream_curve_write),
    .curve_address   (stream_curve_address),
    .curve_data      (stream_curve_data)
  );

  // ==========================================================================
  // Ports
  // ==========================================================================

  // An access waits from the cycle in which a frame strobe starts a load to
  // the load's last cycle, so that the load takes the registers as they were
  // at its accepting edge. A write in the last cycle takes effect at the
  // accepting edge of a load whose strobe follows without a gap, and counts
  // for that load, so the access never waits for more than one load.
  assign access_blocked = access_busy | (frame_accept & ~load_busy);

  assign frame_strobe = {link3_frame_strobe, link2_frame_strobe, link1_frame_strobe, link0_frame_strobe};
  assign line_strobe  = {link3_line_strobe, link2_line_strobe, link1_line_strobe, link0_line_strobe};

  for (genvar port = 0; port < PORTS; port++) begin : g_port

    top_registers u_registers (
      .clk              (pix_clk),
      .rst              (pix_rst),
      .scan_en          (scan_en),
      .access           (access[port]),
      .access_write     (access_write),
      .access_offset    (access_offset),
      .access_data      (access_data),
      .read_data        (register_data[port]),
      .present          (register_present[port]),
      .commit_clear     (commit_clear[port]),
      .load_late_set    (load_late[port]),
      .strobe_error_set (strobe_error[port]),
      .commit           (commit[port]),
      .hold             (hold[port]),
      .h_active         (h_active[port]),
      .v_active         (v_active[port]),
      .gamut            (gamut[port]),
      .curve            (curve[port]),
      .palette          (palette[port]),
      .object_kind      (object_kind[port]),
      .object_priority  (object_priority[port]),
      .object_color     (object_color[port]),
      .object_param     (object_param[port]),
      .object_velocity  (object_velocity[port])
    );

    top_raster u_raster (
      .clk          (pix_clk),
      .rst          (pix_rst),
      .frame_strobe (frame_strobe[port]),
      .line_strobe  (line_strobe[port]),
      .h_active     (h_active[port]),
      .v_active     (v_active[port]),
      .load_busy    (load_busy[port]),
      .frame_accept (frame_accept[port]),
      .load_start   (load_start[port]),
      .load_late    (load_late[port]),
      .strobe_error (strobe_error[port]),
      .read         (raster_read[port]),
      .read_address (raster_address[port]),
      .group        (raster_group[port]),
      .line         (raster_line[port]),
      .mark_valid   (raster_marks[port][0]),
      .mark_line    (raster_marks[port][1]),
      .mark_frame   (raster_marks[port][2])
    );

    top_table_loader #(
      .PORT (port)
    ) u_table_loader (
      .clk             (pix_clk),
      .rst             (pix_rst),
      .start           (load_start[port]),
      .busy            (load_busy[port]),
      .access_busy     (access_busy[port]),
      .commit_clear    (commit_clear[port]),
      .commit          (commit[port]),
      .hold            (hold[port]),
      .curve           (curve[port]),
      .palette         (palette[port]),
      .object_kind     (object_kind[port]),
      .object_priority (object_priority[port]),
      .object_color    (object_color[port]),
      .object_param    (object_param[port]),
      .object_velocity (object_velocity[port]),
      .gamut_request   (gamut_request[port]),
      .gamut_color     (gamut_color[port]),
      .gamut_valid     (gamut_valid),
      .gamut_port      (gamut_port),
      .gamut_result    (gamut_result),
      .curve_read      (curve_read[port]),
      .curve_address   (curve_read_address[port]),
      .curve_data      (curve_read_data[port]),
      .cfg_write       (cfg_write[port]),
      .cfg_addr        (cfg_addr[port]),
      .cfg_data        (cfg_data[port])
    );

    // A raster read and a stream write never meet, because the stream
    // writes a memory only in a cycle in which its reader is idle.
    pattern_memory u_pattern_memory (
      .clk        (pix_clk),
      .enable     (raster_read[port] || stream_pattern_write[port]),
      .write      (!raster_read[port]),
      .address    (raster_read[port] ? raster_address[port] : stream_pattern_address),
      .write_data (stream_pattern_data),
      .read_data  (pattern_read_data[port])
    );

    curve_store u_curve_store (
      .clk        (pix_clk),
      .enable     (curve_read[port] || stream_curve_write[port]),
      .write      (!curve_read[port]),
      .address    (curve_read[port] ? curve_read_address[port] : stream_curve_address),
      .write_data (stream_curve_data),
      .read_data  (curve_read_data[port])
    );

    top_tile_feed u_tile_feed (
      .clk            (pix_clk),
      .rst            (pix_rst),
      .group          (raster_group[port]),
      .line           (raster_line[port]),
      .memory_data    (pattern_read_data[port]),
      .cfg_write      (cfg_write[port]),
      .cfg_addr       (cfg_addr[port]),
      .cfg_data       (cfg_data[port]),
      .tile_x         (tile_x[port*LANES +: LANES]),
      .tile_y         (tile_y[port*LANES +: LANES]),
      .tile_index     (tile_index[port*LANES +: LANES]),
      .tile_cfg_write (tile_cfg_write[port*LANES +: LANES]),
      .tile_cfg_addr  (tile_cfg_addr[port*LANES +: LANES]),
      .tile_cfg_data  (tile_cfg_data[port*LANES +: LANES])
    );

    top_mark_delay u_mark_delay (
      .clk       (pix_clk),
      .rst       (pix_rst),
      .marks_in  (raster_marks[port]),
      .marks_out (delayed_marks[port])
    );

    // ========================================================================
    // Tiles, numbered 4p + l
    // ========================================================================

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      localparam int TILE = port * LANES + lane;

      logic [TILE_SCAN_CHAINS-1:0] tile_scan_in;
      logic [TILE_SCAN_CHAINS-1:0] tile_scan_out;

      // Top chain c runs through tile chains 2(c mod 4) and 2(c mod 4) + 1
      // of tile c div 4.
      for (genvar chain = 0; chain < 4; chain++) begin : g_chain
        assign tile_scan_in[2*chain]     = scan_in[4*TILE + chain];
        assign tile_scan_in[2*chain + 1] = tile_scan_out[2*chain];
        assign scan_out[4*TILE + chain]  = tile_scan_out[2*chain + 1];
      end

      render_tile u_tile (
        .pix_clk   (pix_clk),
        .rst       (tile_rst[TILE]),
        .in_x      (tile_x[TILE]),
        .in_y      (tile_y[TILE]),
        .in_index  (tile_index[TILE]),
        .cfg_write (tile_cfg_write[TILE]),
        .cfg_addr  (tile_cfg_addr[TILE]),
        .cfg_data  (tile_cfg_data[TILE]),
        .out_pixel (tile_pixel[TILE]),
        .scan_en   (scan_en),
        .scan_in   (tile_scan_in),
        .scan_out  (tile_scan_out)
      );

      assign port_pixels[port][lane*PIXEL_BITS +: PIXEL_BITS] = strip_pixel[TILE];
    end
  end

  // ==========================================================================
  // Strip and output port registers
  // ==========================================================================

  top_strip_registers u_strip_registers (
    .clk         (pix_clk),
    .tile_pixel  (tile_pixel),
    .strip_pixel (strip_pixel)
  );

  top_output_registers u_output_registers (
    .clk       (pix_clk),
    .rst       (pix_rst),
    .pixels    (port_pixels),
    .marks     (delayed_marks),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_line  (out_line),
    .out_frame (out_frame)
  );

  assign out0_data  = out_data[0];
  assign out0_valid = out_valid[0];
  assign out0_line  = out_line[0];
  assign out0_frame = out_frame[0];
  assign out1_data  = out_data[1];
  assign out1_valid = out_valid[1];
  assign out1_line  = out_line[1];
  assign out1_frame = out_frame[1];
  assign out2_data  = out_data[2];
  assign out2_valid = out_valid[2];
  assign out2_line  = out_line[2];
  assign out2_frame = out_frame[2];
  assign out3_data  = out_data[3];
  assign out3_valid = out_valid[3];
  assign out3_line  = out_line[3];
  assign out3_frame = out_frame[3];

  // ==========================================================================
  // Top scan chains
  // ==========================================================================

  // Chains 64 to 71 carry the top's own flops and are stitched in the
  // layout, so their ports are unconnected here.
  assign scan_out[TOP_SCAN_CHAINS-1:4*TILES] = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [TOP_SCAN_CHAINS-4*TILES-1:0] top_scan_in;
  assign top_scan_in = scan_in[TOP_SCAN_CHAINS-1:4*TILES];
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
