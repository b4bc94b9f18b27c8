// ============================================================================
// top_raster.sv : raster counters, pattern reads and marks
// ============================================================================

module top_raster
  import render_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  frame_strobe,
  input  logic                  line_strobe,
  input  logic [GROUP_BITS-1:0] h_active,
  input  logic [Y_BITS-1:0]     v_active,
  input  logic                  load_busy,
  output logic                  frame_accept,
  output logic                  load_start,
  output logic                  load_late,
  output logic                  strobe_error,
  output logic                  read,
  output logic [7:0]            read_address,
  output logic [GROUP_BITS-1:0] group,
  output logic [Y_BITS-1:0]     line,
  output logic                  mark_valid,
  output logic                  mark_line,
  output logic                  mark_frame
);

  logic                  frame_sample;
  logic                  frame_previous;
  logic                  line_sample;
  logic                  line_previous;
  logic [Y_BITS-1:0]     line_count;
  logic [GROUP_BITS-1:0] remaining;
  logic                  last;

  logic                  frame_event;
  logic                  line_event;
  logic                  line_busy;
  logic                  line_start;
  logic                  next_group;
  logic [GROUP_BITS-1:0] group_next;

  // ==========================================================================
  // Strobe sampling
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_sample   <= 1'b0;
      frame_previous <= 1'b0;
      line_sample    <= 1'b0;
      line_previous  <= 1'b0;
    end
    else begin
      frame_sample   <= frame_strobe;
      frame_previous <= frame_sample;
      line_sample    <= line_strobe;
      line_previous  <= line_sample;
    end
  end

  assign frame_event  = frame_sample && !frame_previous;
  assign line_event   = line_sample && !line_previous;
  assign frame_accept = frame_event && !line_busy;

  // A line is busy while groups after the one now in the request register
  // remain to be read.
  assign line_busy   = read && !last;

  // A line strobe with a frame strobe in the same cycle meets the load that
  // the frame strobe starts.
  assign line_start  = line_event && !line_busy && !load_busy && !frame_event
                    && (line_count < v_active)
                    && (h_active != '0);
  assign next_group  = read && !last;
  assign group_next  = next_group ? group + 1'b1 : '0;

  // ==========================================================================
  // Frame and line control
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      line_count   <= '0;
      load_start   <= 1'b0;
      load_late    <= 1'b0;
      strobe_error <= 1'b0;
    end
    else begin
      load_start   <= frame_accept && !load_busy;
      load_late    <= (frame_accept && load_busy)
                   || (line_event && !line_busy && (load_busy || frame_event));
      strobe_error <= (frame_event || line_event) && line_busy;

      // A line lost to a load still takes its place in the frame. With a
      // frame strobe at the same edge it is the first line of the new frame.
      if (frame_accept) begin
        line_count <= (line_event && v_active != '0) ? Y_BITS'(1) : '0;
      end
      else if (line_event && !line_busy && (line_count < v_active)) begin
        line_count <= line_count + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Read request register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      read       <= 1'b0;
      last       <= 1'b0;
      mark_valid <= 1'b0;
      mark_line  <= 1'b0;
      mark_frame <= 1'b0;
    end
    else begin
      read       <= next_group || line_start;
      last       <= next_group ? (remaining == GROUP_BITS'(1)) : (h_active == GROUP_BITS'(1));
      mark_valid <= next_group || line_start;
      mark_line  <= line_start;
      mark_frame <= line_start && (line_count == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (next_group) begin
      remaining <= remaining - 1'b1;
    end
    else begin
      remaining <= h_active - 1'b1;
      line      <= line_count;
    end
    group        <= group_next;
    read_address <= {(next_group ? line[5:0] : line_count[5:0]), group_next[3:2]};
  end

endmodule
