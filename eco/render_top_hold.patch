diff -ruN a/rtl/render_top.sv b/rtl/render_top.sv
--- a/rtl/render_top.sv
+++ b/rtl/render_top.sv
@@ -77,6 +77,7 @@
   logic [PORTS-1:0]                              register_present;
 
   logic [PORTS-1:0]                              commit;
+  logic [PORTS-1:0]                              hold;
   logic [PORTS-1:0][GROUP_BITS-1:0]              h_active;
   logic [PORTS-1:0][Y_BITS-1:0]                  v_active;
   logic [PORTS-1:0][1:0]                         gamut;
@@ -267,6 +268,7 @@
       .load_late_set    (load_late[port]),
       .strobe_error_set (strobe_error[port]),
       .commit           (commit[port]),
+      .hold             (hold[port]),
       .h_active         (h_active[port]),
       .v_active         (v_active[port]),
       .gamut            (gamut[port]),
@@ -309,6 +311,7 @@
       .busy            (load_busy[port]),
       .commit_clear    (commit_clear[port]),
       .commit          (commit[port]),
+      .hold            (hold[port]),
       .curve           (curve[port]),
       .palette         (palette[port]),
       .object_kind     (object_kind[port]),
diff -ruN a/rtl/top_registers.sv b/rtl/top_registers.sv
--- a/rtl/top_registers.sv
+++ b/rtl/top_registers.sv
@@ -24,6 +24,7 @@
 
   // Register values
   output logic                                      commit,
+  output logic                                      hold,
   output logic [GROUP_BITS-1:0]                     h_active,
   output logic [Y_BITS-1:0]                         v_active,
   output logic [1:0]                                gamut,
@@ -101,9 +102,14 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       commit <= 1'b0;
+      hold   <= 1'b0;
       status <= '0;
     end
     else begin
+      if (write && setting_select && field_select[OFFSET_CONTROL[2:0]]) begin
+        hold <= access_data[1];
+      end
+
       if (write && setting_select && field_select[OFFSET_CONTROL[2:0]] && access_data[0]) begin
         commit <= 1'b1;
       end
@@ -268,7 +274,7 @@
     read_value = '0;
     if (setting_select) begin
       read_value = read_value
-                 | ({32{field_select[OFFSET_CONTROL[2:0]]}}  & 32'(commit))
+                 | ({32{field_select[OFFSET_CONTROL[2:0]]}}  & 32'({hold, commit}))
                  | ({32{field_select[OFFSET_STATUS[2:0]]}}   & 32'(status))
                  | ({32{field_select[OFFSET_H_ACTIVE[2:0]]}} & 32'(h_active))
                  | ({32{field_select[OFFSET_V_ACTIVE[2:0]]}} & 32'(v_active))
diff -ruN a/rtl/top_table_loader.sv b/rtl/top_table_loader.sv
--- a/rtl/top_table_loader.sv
+++ b/rtl/top_table_loader.sv
@@ -15,6 +15,7 @@
 
   // Register values
   input  logic                                      commit,
+  input  logic                                      hold,
   input  logic [2:0]                                curve,
   input  logic [15:0][3*CHANNEL_BITS-1:0]           palette,
   input  logic [OBJECTS-1:0][1:0]                   object_kind,
@@ -60,6 +61,7 @@
   localparam int MOTION_CYCLES = TILE_LATENCY + 3 + MOTION_WORDS;
 
   logic                                 full;
+  logic                                 held;
   logic                                 running;
   logic [7:0]                           counter;
   logic [1:0]                           phase;
@@ -164,6 +166,7 @@
     if (rst) begin
       counter <= '0;
       full    <= 1'b0;
+      held    <= 1'b0;
       running <= 1'b0;
       group   <= '0;
     end
@@ -171,6 +174,7 @@
       if (start) begin
         counter <= 8'd1;
         full    <= commit;
+        held    <= hold;
       end
       else if (counter != '0) begin
         if (full ? counter == 8'(FULL_CYCLES - 1) : counter == 8'(MOTION_CYCLES - 1)) begin
@@ -434,7 +438,7 @@
     step_slot  = motion_step[3:2];
     step_field = motion_step[1:0];
     step_kind  = slot_kind_all[step_slot];
-    velocity   = velocity_all[slot_object_all[step_slot]];
+    velocity   = held ? '0 : velocity_all[slot_object_all[step_slot]];
     velocity_x = PARAM_BITS'(signed'(velocity[VELOCITY_BITS-1:0]));
     velocity_y = PARAM_BITS'(signed'(velocity[16 +: VELOCITY_BITS]));
 
