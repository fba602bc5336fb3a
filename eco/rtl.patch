--- a/rtl/host_regs.sv
+++ b/rtl/host_regs.sv
@@ -314,7 +314,7 @@
     if (reg_addr == 8'h00) begin
       register_data = 8'h4B;
     end else if (reg_addr == 8'h01) begin
-      register_data = 8'h01;
+      register_data = 8'h02;
     end else if (reg_addr == 8'h02) begin
       register_data = {7'd0, run};
     end else if (reg_addr == 8'h03) begin
--- a/rtl/jtag_tap.sv
+++ b/rtl/jtag_tap.sv
@@ -26,7 +26,7 @@
   localparam logic [3:0]  IR_BIST    = 4'b1000;
   localparam logic [3:0]  IR_SETUP   = 4'b1001;
   localparam logic [3:0]  IR_CAPTURE = 4'b0101;
-  localparam logic [31:0] IDCODE     = 32'h14B5_7001;
+  localparam logic [31:0] IDCODE     = 32'h24B5_7001;
 
   localparam int BIST_BITS  = 123;
   localparam int SETUP_BITS = 11;
--- a/rtl/kws_core.sv
+++ b/rtl/kws_core.sv
@@ -736,6 +736,7 @@
     .rst_n         (core_rst_n),
     .test_enable   (scan_en),
     .abort         (bist_active),
+    .clear_start   (clear_start),
     .stream        (stream),
     .row_valid     (row_valid && row_wake),
     .row_upper     (row_index[0]),
--- a/rtl/wake_logic.sv
+++ b/rtl/wake_logic.sv
@@ -9,6 +9,7 @@
   input  logic                rst_n,
   input  logic                test_enable,
   input  logic                abort,
+  input  logic                clear_start,
 
   // Class score rows of layer 4
   input  logic [1:0]          stream,
@@ -31,6 +32,8 @@
   logic [15:0] wake_hits [4];
   logic [23:0] class_threshold [16];
   logic [7:0]  low_hits;
+  logic [1:0]  confirm [4];
+  logic [1:0]  run [4];
 
   // ----------------------------------------------------------------
   // Score compare
@@ -40,6 +43,8 @@
   logic       score_row;
   logic       final_row;
   logic [15:0] frame_hits;
+  logic        frame_hit;
+  logic        confirmed;
 
   always_comb begin
     for (int n = 0; n < LANES; n++) begin
@@ -53,6 +58,10 @@
   assign score_row  = row_valid && !abort;
   assign final_row  = score_row && row_upper;
   assign frame_hits = {row_hits, low_hits};
+  assign frame_hit  = frame_hits != 16'd0;
+
+  // Run of hit frames before this one, against N - 1
+  assign confirmed  = frame_hit && (run[stream] >= confirm[stream]);
 
   // ----------------------------------------------------------------
   // Register writes
@@ -61,12 +70,14 @@
   logic       write_wake;
   logic       write_mask;
   logic       write_threshold;
+  logic       write_confirm;
   logic [1:0] mask_stream;
   logic [3:0] threshold_class;
 
   assign write_wake      = reg_we && (reg_addr == 8'h07);
   assign write_mask      = reg_we && (reg_addr[7:3] == 5'b00011);
   assign write_threshold = reg_we && (reg_addr[7:6] == 2'b01) && (reg_addr[1:0] != 2'b11);
+  assign write_confirm   = reg_we && (reg_addr == 8'h0D);
   assign mask_stream     = reg_addr[2:1];
   assign threshold_class = reg_addr[5:2];
 
@@ -78,9 +89,9 @@
     end else begin
       decision_done <= final_row;
 
-      // A new hit wins over a clear in the same cycle
+      // A confirmed frame wins over a clear in the same cycle
       for (int s = 0; s < 4; s++) begin
-        if (final_row && (stream == s[1:0]) && (frame_hits != 16'd0)) begin
+        if (final_row && (stream == s[1:0]) && confirmed) begin
           wake[s] <= 1'b1;
         end else if (write_wake && reg_wdata[s]) begin
           wake[s] <= 1'b0;
@@ -94,7 +105,7 @@
 
   kws_clock_gate u_gate (
     .clk         (clk),
-    .enable      (reg_we || score_row),
+    .enable      (reg_we || score_row || clear_start),
     .test_enable (test_enable),
     .gclk        (settings_clk)
   );
@@ -105,6 +116,8 @@
       for (int s = 0; s < 4; s++) begin
         wake_mask[s] <= '0;
         wake_hits[s] <= '0;
+        confirm[s]   <= '0;
+        run[s]       <= '0;
       end
       for (int c = 0; c < 16; c++) begin
         class_threshold[c] <= '0;
@@ -117,6 +130,25 @@
         wake_hits[stream] <= frame_hits;
       end
 
+      // Runs count up to 3 and restart at a frame without a hit or a clear
+      for (int s = 0; s < 4; s++) begin
+        if (clear_start) begin
+          run[s] <= '0;
+        end else if (final_row && (stream == s[1:0])) begin
+          if (!frame_hit) begin
+            run[s] <= '0;
+          end else if (run[s] != 2'd3) begin
+            run[s] <= run[s] + 2'd1;
+          end
+        end
+      end
+
+      if (write_confirm) begin
+        for (int s = 0; s < 4; s++) begin
+          confirm[s] <= reg_wdata[2*s +: 2];
+        end
+      end
+
       if (write_mask) begin
         if (reg_addr[0]) begin
           wake_mask[mask_stream][15:8] <= reg_wdata;
@@ -140,6 +172,8 @@
     reg_rdata = 8'h00;
     if (reg_addr == 8'h07) begin
       reg_rdata = {4'h0, wake};
+    end else if (reg_addr == 8'h0D) begin
+      reg_rdata = {confirm[3], confirm[2], confirm[1], confirm[0]};
     end else if (reg_addr[7:3] == 5'b00011) begin
       reg_rdata = reg_addr[0] ? wake_mask[reg_addr[2:1]][15:8] : wake_mask[reg_addr[2:1]][7:0];
     end else if (reg_addr[7:3] == 5'b00100) begin
