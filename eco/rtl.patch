diff -ru a/rtl/host_regs.sv b/rtl/host_regs.sv
--- a/rtl/host_regs.sv
+++ b/rtl/host_regs.sv
@@ -57,6 +57,10 @@
   output logic [7:0]  wake_reg_wdata,
   input  logic [7:0]  wake_reg_rdata,
 
+  // Missed wakes
+  input  logic        decision,
+  input  logic [3:0]  wake_again,
+
   // Counter events
   input  logic        event_frame,
   input  logic        event_column,
@@ -267,11 +271,6 @@
   assign counter_event = {event_skip, event_host_slot, event_beat, event_column_cycle, event_column, event_frame};
   assign counter_clear = reg_write && (reg_addr == 8'h80);
 
-  // Write strobe of the spare register, which nothing reads until a
-  // metal-only change gives it a register
-  (* keep *) logic spare_write;
-
-  assign spare_write = reg_write && (reg_addr == 8'h0E);
   assign counter_copy  = reg_read && (reg_addr == 8'h80);
 
   logic counter_clk;
@@ -307,26 +306,58 @@
   end
 
   // ----------------------------------------------------------------
+  // Missed wakes
+  // ----------------------------------------------------------------
+
+  logic       missed_write;
+  logic       missed_clk;
+  logic [3:0] wake_missed;
+
+  assign missed_write = reg_write && (reg_addr == 8'h0E);
+
+  kws_clock_gate u_missed_gate (
+    .clk         (clk),
+    .enable      (decision || missed_write),
+    .test_enable (test_enable),
+    .gclk        (missed_clk)
+  );
+
+  // A new missed wake wins over a clear of its bit in the same cycle
+  always_ff @(posedge missed_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      wake_missed <= '0;
+    end else begin
+      for (int s = 0; s < 4; s++) begin
+        if (wake_again[s]) begin
+          wake_missed[s] <= 1'b1;
+        end else if (missed_write && bus_wdata[s]) begin
+          wake_missed[s] <= 1'b0;
+        end
+      end
+    end
+  end
+
+  // ----------------------------------------------------------------
   // Read data
   // ----------------------------------------------------------------
 
   logic [7:0] register_data;
   logic [4:0] counter_byte;
   logic [7:0] revision;
-  logic [7:0] spare_data;
+  logic [3:0] spare_data;
 
   kws_metal_code #(
     .WIDTH (8),
-    .VALUE (8'h03)
+    .VALUE (8'h04)
   ) u_revision (
     .code (revision)
   );
 
-  // Read bits of the spare register, 0 until a metal-only change joins
+  // Unused read bits of WAKE_MISSED, 0 until a metal-only change joins
   // a spare flop to one of them
   kws_metal_code #(
-    .WIDTH (8),
-    .VALUE (8'h00)
+    .WIDTH (4),
+    .VALUE (4'h0)
   ) u_spare_read (
     .code (spare_data)
   );
@@ -348,7 +379,7 @@
     end else if (reg_addr == 8'h06) begin
       register_data = {4'd0, overrun};
     end else if (reg_addr == 8'h0E) begin
-      register_data = spare_data;
+      register_data = {spare_data, wake_missed};
     end else if (reg_addr >= 8'h08 && reg_addr <= 8'h0C) begin
       for (int l = 0; l < 5; l++) begin
         if (reg_addr[2:0] == l[2:0]) begin
diff -ru a/rtl/jtag_tap.sv b/rtl/jtag_tap.sv
--- a/rtl/jtag_tap.sv
+++ b/rtl/jtag_tap.sv
@@ -147,7 +147,7 @@
 
   kws_metal_code #(
     .WIDTH (4),
-    .VALUE (4'h3)
+    .VALUE (4'h4)
   ) u_version (
     .code (idcode_version)
   );
diff -ru a/rtl/kws_core.sv b/rtl/kws_core.sv
--- a/rtl/kws_core.sv
+++ b/rtl/kws_core.sv
@@ -438,6 +438,8 @@
   logic [7:0]  wake_reg_addr;
   logic [7:0]  wake_reg_wdata;
   logic [7:0]  wake_reg_rdata;
+  logic        wake_decision;
+  logic [3:0]  wake_again;
   logic        event_frame;
   logic        event_column;
   logic        event_column_cycle;
@@ -487,6 +489,8 @@
     .wake_reg_addr      (wake_reg_addr),
     .wake_reg_wdata     (wake_reg_wdata),
     .wake_reg_rdata     (wake_reg_rdata),
+    .decision           (wake_decision),
+    .wake_again         (wake_again),
     .event_frame        (event_frame),
     .event_column       (event_column),
     .event_column_cycle (event_column_cycle),
@@ -742,6 +746,8 @@
     .row_upper     (row_index[0]),
     .row_data      (row_data),
     .decision_done (decision_done),
+    .decision      (wake_decision),
+    .wake_again    (wake_again),
     .reg_we        (wake_reg_we),
     .reg_addr      (wake_reg_addr),
     .reg_wdata     (wake_reg_wdata),
diff -ru a/rtl/wake_logic.sv b/rtl/wake_logic.sv
--- a/rtl/wake_logic.sv
+++ b/rtl/wake_logic.sv
@@ -17,6 +17,8 @@
   input  logic                row_upper,
   input  logic [ROW_BITS-1:0] row_data,
   output logic                decision_done,
+  output logic                decision,
+  output logic [3:0]          wake_again,
 
   // Register port
   input  logic                reg_we,
@@ -62,6 +64,7 @@
 
   // Run of hit frames before this one, against N - 1
   assign confirmed  = frame_hit && (run[stream] >= confirm[stream]);
+  assign decision   = final_row;
 
   // ----------------------------------------------------------------
   // Register writes
@@ -81,6 +84,15 @@
   assign mask_stream     = reg_addr[2:1];
   assign threshold_class = reg_addr[5:2];
 
+  // A wake that finds its bit still set. A write of 1 to the bit in the
+  // same cycle counts as the host's service of the earlier wake.
+  always_comb begin
+    for (int s = 0; s < 4; s++) begin
+      wake_again[s] = final_row && (stream == s[1:0]) && confirmed && wake[s]
+                      && !(write_wake && reg_wdata[s]);
+    end
+  end
+
   // Pins and decision flag, free-running
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
