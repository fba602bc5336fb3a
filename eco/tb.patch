diff -ruN a/tb/kws_tb.sv b/tb/kws_tb.sv
--- a/tb/kws_tb.sv	2026-12-26 03:15:55.320902341 +0000
+++ b/tb/kws_tb.sv	2026-12-26 03:19:59.601811707 +0000
@@ -195,7 +195,15 @@
 
   logic [63:0] scenario [SCENARIO_DEPTH];
 
-  // Runs tests/cases/NAME.hex. skip_bist leaves out the leading memory
+  // The case files of the model of release 2.1, written into the ECO's
+  // build folder, since tests/cases holds those of release 2.0.
+  // +cases=DIR reads them from elsewhere.
+  string cases_dir = "build/eco2/tests/cases";
+
+  initial
+    void'($value$plusargs("cases=%s", cases_dir));
+
+  // Runs CASES/NAME.hex. skip_bist leaves out the leading memory
   // test when the bench has just run one; stop_commits and stop_marks end
   // the scenario early after that many commits or MARK operations.
   string scenario_request_name;
@@ -243,7 +251,7 @@
     int          commits_at_start;
     bit          bist_skipped;
 
-    path = {"tests/cases/", name, ".hex"};
+    path = {cases_dir, "/", name, ".hex"};
     foreach (scenario[i])
       scenario[i] = '0;
     $readmemh(path, scenario);
@@ -382,6 +390,7 @@
     spi_write_byte(REG_CONTROL, 8'h00);
     spi_write_byte(REG_OVERRUN, 8'h0F);
     spi_write_byte(REG_WAKE, 8'h0F);
+    spi_write_byte(REG_WAKE_MISSED, 8'h0F);
     spi_write_byte(REG_FRAMES, 8'h00);
   endtask
 
@@ -535,7 +544,7 @@
       bist_run("spi memory test", bist_cycles);
       wait_clear_done("spi memory test");
 
-      // read-write registers
+      // read-write registers, and WAKE_MISSED among them with no bit set
       pattern = {};
       for (int offset = 'h08; offset < 'h20; offset++)
         pattern.push_back(8'(offset * 37 + 5));
@@ -543,7 +552,10 @@
       spi_read(REG_THRESHOLD, 24, data);
       for (int i = 0; i < 24; i++) begin
         address = REG_THRESHOLD + 24'(i);
-        check_byte($sformatf("register 0x%02h", address), data[i], pattern[i], ~zero_bits(address));
+        if (address == REG_WAKE_MISSED)
+          check_byte("WAKE_MISSED after a write of ones", data[i], 8'h00);
+        else
+          check_byte($sformatf("register 0x%02h", address), data[i], pattern[i], ~zero_bits(address));
       end
 
       pattern = {};
@@ -1435,6 +1447,7 @@
   end
 
   `include "kws_tb_confirm.svh"
+  `include "kws_tb_missed.svh"
 
   // ================================================================
   // Run selection
@@ -1447,7 +1460,7 @@
     $display("test %s", test_name);
     case (test_name)
       "workload", "events", "multi", "hostmem", "spi", "resets", "tap", "bist": ;
-      "rings", "confirm": ;
+      "rings", "confirm", "missed": ;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_run();
diff -ruN a/tb/kws_tb_missed.svh b/tb/kws_tb_missed.svh
--- a/tb/kws_tb_missed.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/kws_tb_missed.svh	2026-12-26 03:18:55.870876260 +0000
@@ -0,0 +1,274 @@
+// ------------------------------------------------------------------
+// kws_tb_missed.svh    Missed-wake flags and release 2.1 codes
+// ------------------------------------------------------------------
+
+  // ================================================================
+  // Frames of the timed steps
+  // ================================================================
+
+  // The missed case file ends as the confirm case does, so every frame
+  // below sets the WAKE bit of its stream at its decision (see
+  // kws_tb_confirm.svh). Each step first runs one frame of every stream,
+  // which sets the WAKE bits again and the WAKE_MISSED bits of the
+  // streams whose WAKE bit was still 1, and then one frame of stream 0
+  // at a clk-aligned commit with a write moved across its decision.
+  bit pin_seen_low;
+
+  always @(negedge clk)
+    if (!wake[0])
+      pin_seen_low = 1'b1;
+
+  task automatic missed_prepare(input string what);
+    host_write_byte(REG_COMMIT, 8'h0F);
+    wait_frames(what);
+    expect_byte(REG_WAKE, 8'h0F, 8'hFF, {what, ": WAKE"});
+    check_true({what, ": wake[0] low"}, wake[0] === 1'b1);
+  endtask
+
+  // Commit and write times of the steps: the write lands in the decision
+  // cycle at step SWEEP_STEPS / 2, and one clk cycle later at each step
+  // after it.
+  task automatic missed_timing(output realtime rise_after_commit, output realtime fall_after_write);
+    realtime commit_time;
+    realtime write_time;
+
+    wake_clear_all();
+    aligned_commit(commit_time);
+    @(posedge wake[0]);
+    rise_after_commit = $realtime - commit_time;
+    wait_frames("decision time of the missed sweeps");
+    wait_cycles(20);
+    @(posedge clk);
+    write_time = $realtime;
+    fork
+      spi_write_byte(REG_WAKE, 8'h01);
+      begin
+        @(negedge wake[0]);
+        fall_after_write = $realtime - write_time;
+      end
+    join
+    $display("missed sweeps: pin rises %0.0f ns after the commit, falls %0.0f ns after the start of a write of WAKE",
+             rise_after_commit, fall_after_write);
+  endtask
+
+  task automatic missed_step_write(input int step, input realtime rise_after_commit, input realtime fall_after_write,
+                                   input logic [23:0] address, input logic [7:0] value, output bit started);
+    realtime commit_time;
+    realtime start_offset;
+
+    start_offset = rise_after_commit - fall_after_write + real'(step - SWEEP_STEPS / 2) * period_ns;
+    aligned_commit(commit_time);
+    pin_seen_low = 1'b0;
+    started = commit_time + start_offset >= $realtime;
+    if (!started) begin
+      fail($sformatf("missed sweep step %0d: write due %0.0f ns after the commit, before the commit ended", step,
+                     start_offset));
+      return;
+    end
+    #(commit_time + start_offset - $realtime);
+    spi_write_byte(address, value);
+    wait_frames($sformatf("missed sweep step %0d", step));
+  endtask
+
+  // ================================================================
+  // WAKE written at the decision of a second wake
+  // ================================================================
+
+  // WAKE and the pin are 1 and WAKE_MISSED 0 before each step. A write
+  // before the decision lets the pin fall and rise again, one after it
+  // leaves the pin low and sets WAKE_MISSED. A write in the decision
+  // cycle is the host's service of the earlier wake: the pin stays high
+  // and WAKE_MISSED stays 0. The order must be before, at, after, with
+  // the decision cycle at exactly one step.
+  task automatic sweep_wake_at_second_wake(input realtime rise_after_commit, input realtime fall_after_write,
+                                           output int decision_step);
+    logic [7:0] data[$];
+    bit         started;
+    bit         fell;
+    bit         kept;
+    int         phase;
+    int         last_phase;
+    int         counts [3];
+
+    decision_step = -1;
+    last_phase = 0;
+    counts = '{0, 0, 0};
+    for (int step = 0; step < SWEEP_STEPS; step++) begin
+      missed_prepare($sformatf("frames before WAKE step %0d", step));
+      spi_write_byte(REG_WAKE_MISSED, 8'h0F);
+      expect_byte(REG_WAKE_MISSED, 8'h00, 8'hFF, $sformatf("WAKE_MISSED before WAKE step %0d", step));
+      missed_step_write(step, rise_after_commit, fall_after_write, REG_WAKE, 8'h01, started);
+      if (!started)
+        return;
+
+      fell = pin_seen_low;
+      kept = wake[0];
+      spi_read(REG_WAKE, 8, data);
+      check_byte($sformatf("WAKE step %0d: WAKE against the pin", step), data[0], {7'h00, kept}, 8'h01);
+      if (!fell && kept) begin
+        phase = 1;
+        decision_step = step;
+        check_byte($sformatf("WAKE step %0d, in the decision cycle: WAKE_MISSED set although WAKE was written", step),
+                   data[7], 8'h00);
+      end
+      else if (fell && kept) begin
+        phase = 0;
+        check_byte($sformatf("WAKE step %0d, before the decision: WAKE_MISSED", step), data[7], 8'h00);
+      end
+      else if (fell) begin
+        phase = 2;
+        check_byte($sformatf("WAKE step %0d, after the decision: WAKE_MISSED", step), data[7], 8'h01);
+      end
+      else begin
+        phase = 3;
+        fail($sformatf("WAKE step %0d: the bit was cleared while the pin stayed high", step));
+      end
+      check_true($sformatf("WAKE step %0d: %0s the decision after a later one", step,
+                           phase == 0 ? "before" : phase == 1 ? "at" : "after"), phase >= last_phase);
+      if (phase < 3) begin
+        counts[phase]++;
+        last_phase = phase;
+      end
+    end
+    $display("WAKE at a second wake: %0d steps before the decision, %0d in its cycle, %0d after it", counts[0],
+             counts[1], counts[2]);
+    check_true("WAKE at a second wake: not exactly one step in the decision cycle", counts[1] == 1);
+    check_true("WAKE at a second wake: the sweep did not cross the decision", counts[0] > 0 && counts[2] > 0);
+  endtask
+
+  // ================================================================
+  // WAKE_MISSED written at the decision of a second wake
+  // ================================================================
+
+  // Every bit of WAKE_MISSED is 1 before each step, and the write of
+  // 0x0F follows the times of the WAKE sweep. A write to 0x0E reaches
+  // clk in the same cycle as one to 0x07 with the same timing, so it
+  // lands in the decision cycle at the step found there. Up to that
+  // step the new missed wake must leave bit 0 at 1, after it the write
+  // clears it. Bits 1 to 3 must be 0 at every step, and WAKE 0x0F.
+  task automatic sweep_missed_at_second_wake(input realtime rise_after_commit, input realtime fall_after_write,
+                                             input int decision_step);
+    logic [7:0] data[$];
+    bit         started;
+    int         set_steps;
+
+    set_steps = 0;
+    missed_prepare("frames before the WAKE_MISSED steps");
+    for (int step = 0; step < SWEEP_STEPS; step++) begin
+      missed_prepare($sformatf("frames before WAKE_MISSED step %0d", step));
+      expect_byte(REG_WAKE_MISSED, 8'h0F, 8'hFF, $sformatf("WAKE_MISSED before WAKE_MISSED step %0d", step));
+      missed_step_write(step, rise_after_commit, fall_after_write, REG_WAKE_MISSED, 8'h0F, started);
+      if (!started)
+        return;
+
+      check_true($sformatf("WAKE_MISSED step %0d: the pin fell", step), !pin_seen_low && wake[0] === 1'b1);
+      spi_read(REG_WAKE, 8, data);
+      check_byte($sformatf("WAKE_MISSED step %0d: WAKE", step), data[0], 8'h0F);
+      check_byte($sformatf("WAKE_MISSED step %0d: bits 1 to 3 of WAKE_MISSED", step), data[7], 8'h00, 8'hFE);
+      if (step <= decision_step)
+        check_byte($sformatf("WAKE_MISSED step %0d, %0s the decision: bit 0", step,
+                             step == decision_step ? "in the cycle of" : "before"), data[7], 8'h01, 8'h01);
+      else
+        check_byte($sformatf("WAKE_MISSED step %0d, after the decision: bit 0", step), data[7], 8'h00, 8'h01);
+      if (data[7][0])
+        set_steps++;
+    end
+    $display("WAKE_MISSED at a second wake: bit 0 set after %0d of %0d steps, decision at step %0d", set_steps,
+             SWEEP_STEPS, decision_step);
+  endtask
+
+  // ================================================================
+  // rst_n in traffic
+  // ================================================================
+
+  // rst_n alone while frames run, with every WAKE_MISSED bit set. The
+  // first transaction starts 1 ns after rst_n rises and reads 0x00 to
+  // 0x0F.
+  task automatic reset_in_missed_traffic();
+    logic [7:0] data[$];
+    logic [7:0] value;
+    longint     start;
+    bit         busy_seen;
+
+    missed_prepare("frames before rst_n");
+    expect_byte(REG_WAKE_MISSED, 8'h0F, 8'hFF, "WAKE_MISSED before rst_n");
+    host_write_byte(REG_COMMIT, 8'h0F);
+    busy_seen = 1'b0;
+    start = cycle_count;
+    while (!busy_seen && cycle_count - start < 20000) begin
+      spi_read_byte(REG_STATUS, value);
+      busy_seen = (value & STATUS_BUSY) != 0;
+    end
+    check_true("a frame was seen busy before rst_n", busy_seen);
+
+    #(SPI_CS_GAP_NS);
+    rst_n = 1'b0;
+    #(RST_MIN_NS);
+    rst_n = 1'b1;
+    #1;
+    spi_read(REG_CHIP_ID, 16, data);
+    check_byte("REVISION first after rst_n in traffic", data[1], REVISION_VALUE);
+    check_byte("STATUS first after rst_n in traffic", data[3], STATUS_CLEARING);
+    check_byte("WAKE first after rst_n in traffic", data[7], 8'h00);
+    check_byte("WAKE_MISSED first after rst_n in traffic", data[14], 8'h00);
+    check_true("wake pins after rst_n in traffic", wake === 4'h0);
+
+    // the register sets again after the reset
+    wait_clear_done("rst_n in traffic");
+    spi_write_byte(REG_CLASS_THRESHOLD + 24'd2, 8'h80);
+    spi_write(REG_CLASS_THRESHOLD + 24'd4, {8'hFF, 8'hFF, 8'h7F});
+    write_mask(1, MASK_HIT);
+    spi_write_byte(REG_CONTROL, CONTROL_RUN);
+    host_write_byte(REG_COMMIT, 8'h02);
+    wait_frames("first wake after rst_n");
+    expect_byte(REG_WAKE_MISSED, 8'h00, 8'hFF, "WAKE_MISSED after the first wake after rst_n");
+    host_write_byte(REG_COMMIT, 8'h02);
+    wait_frames("second wake after rst_n");
+    expect_byte(REG_WAKE, 8'h02, 8'hFF, "WAKE after the second wake after rst_n");
+    expect_byte(REG_WAKE_MISSED, 8'h02, 8'hFF, "WAKE_MISSED after the second wake after rst_n");
+  endtask
+
+  // ================================================================
+  // Test: missed wakes
+  // ================================================================
+
+  initial begin : test_missed
+    logic [127:0] shifted;
+    realtime      rise_after_commit;
+    realtime      fall_after_write;
+    int           decision_step;
+
+    wait (test_chosen);
+    if (test_name == "missed") begin
+      start_watchdog(15000.0);
+      power_up();
+
+      $display("%0.1f us: revision codes", $realtime / 1000.0);
+      expect_byte(REG_REVISION, REVISION_VALUE, 8'hFF, "REVISION");
+      tap_scan(32, 128'h0, shifted);
+      check_value("IDCODE after jtag_trst_n", shifted[31:0], IDCODE_VALUE);
+      tap_load_ir(IR_IDCODE);
+      tap_scan(32, 128'h0, shifted);
+      check_value("IDCODE through its instruction", shifted[31:0], IDCODE_VALUE);
+
+      $display("%0.1f us: missed wakes from the case file", $realtime / 1000.0);
+      run_scenario("missed");
+      expect_byte(REG_WAKE_CONFIRM, 8'h00, 8'hFF, "WAKE_CONFIRM left by the case file");
+      expect_byte(REG_WAKE_MISSED, 8'h00, 8'hFF, "WAKE_MISSED left by the case file");
+      for (int stream = 1; stream < STREAMS; stream++)
+        write_mask(stream, MASK_HIT);
+
+      $display("%0.1f us: WAKE written across the decision of a second wake", $realtime / 1000.0);
+      missed_timing(rise_after_commit, fall_after_write);
+      sweep_wake_at_second_wake(rise_after_commit, fall_after_write, decision_step);
+
+      $display("%0.1f us: WAKE_MISSED written across the decision of a second wake", $realtime / 1000.0);
+      if (decision_step >= 0)
+        sweep_missed_at_second_wake(rise_after_commit, fall_after_write, decision_step);
+
+      $display("%0.1f us: rst_n in traffic", $realtime / 1000.0);
+      reset_in_missed_traffic();
+
+      finish_run();
+    end
+  end
diff -ruN a/tb/kws_tb_pkg.sv b/tb/kws_tb_pkg.sv
--- a/tb/kws_tb_pkg.sv	2026-12-26 03:15:55.321204848 +0000
+++ b/tb/kws_tb_pkg.sv	2026-12-26 03:18:55.871691987 +0000
@@ -23,6 +23,7 @@
   localparam logic [23:0] REG_WAKE            = 24'h000007;
   localparam logic [23:0] REG_THRESHOLD       = 24'h000008;
   localparam logic [23:0] REG_WAKE_CONFIRM    = 24'h00000D;
+  localparam logic [23:0] REG_WAKE_MISSED     = 24'h00000E;
   localparam logic [23:0] REG_SCALE           = 24'h000010;
   localparam logic [23:0] REG_SHIFT           = 24'h000014;
   localparam logic [23:0] REG_WAKE_MASK       = 24'h000018;
@@ -36,7 +37,7 @@
   localparam logic [23:0] REG_SKIPS           = 24'h000094;
 
   localparam logic [7:0]  CHIP_ID_VALUE       = 8'h4B;
-  localparam logic [7:0]  REVISION_VALUE      = 8'h03;
+  localparam logic [7:0]  REVISION_VALUE      = 8'h04;
 
   localparam logic [7:0]  CONTROL_RUN         = 8'h01;
   localparam logic [7:0]  CONTROL_CLEAR       = 8'h02;
@@ -69,7 +70,7 @@
   localparam logic [3:0]  IR_SETUP            = 4'b1001;
   localparam logic [3:0]  IR_BYPASS           = 4'b1111;
   localparam logic [3:0]  IR_CAPTURE          = 4'b0101;
-  localparam logic [31:0] IDCODE_VALUE        = 32'h34B57001;
+  localparam logic [31:0] IDCODE_VALUE        = 32'h44B57001;
 
   localparam int          MACROS              = 11;
   localparam int          BIST_BITS           = 123;
@@ -149,7 +150,9 @@
         return 8'hF8;
       if (offset >= REG_PENDING[7:0] && offset <= REG_WAKE[7:0])
         return 8'hF0;
-      if (offset >= 8'h0E && offset <= 8'h0F)
+      if (offset == REG_WAKE_MISSED[7:0])
+        return 8'hF0;
+      if (offset == 8'h0F)
         return 8'hFF;
       if (offset >= REG_SHIFT[7:0] && offset <= 8'h17)
         return 8'hE0;
diff -ruN a/tb/unit/host_regs_tb.sv b/tb/unit/host_regs_tb.sv
--- a/tb/unit/host_regs_tb.sv	2026-12-26 03:15:55.321627188 +0000
+++ b/tb/unit/host_regs_tb.sv	2026-12-26 03:20:45.895217591 +0000
@@ -1,5 +1,5 @@
 // ------------------------------------------------------------------
-// host_regs_tb.sv    Unit bench of the feature staging registers
+// host_regs_tb.sv    Unit bench of staging and missed-wake registers
 // ------------------------------------------------------------------
 
 `timescale 1ns / 1ps
@@ -33,6 +33,8 @@
   logic        wake_reg_we;
   logic [7:0]  wake_reg_addr;
   logic [7:0]  wake_reg_wdata;
+  logic        decision = 1'b0;
+  logic [3:0]  wake_again = '0;
 
   host_regs dut (
     .clk                (clk),
@@ -74,6 +76,8 @@
     .wake_reg_addr      (wake_reg_addr),
     .wake_reg_wdata     (wake_reg_wdata),
     .wake_reg_rdata     (8'd0),
+    .decision           (decision),
+    .wake_again         (wake_again),
     .event_frame        (1'b0),
     .event_column       (1'b0),
     .event_column_cycle (1'b0),
@@ -145,6 +149,34 @@
                     words[stream][group]));
   endtask
 
+  // One cycle with a decision that finds the given WAKE bits set, and a
+  // write of WAKE_MISSED in the same cycle when write is 1
+  task automatic missed_cycle(input logic [3:0] again, input bit write, input logic [7:0] data);
+    @(posedge clk);
+    #1;
+    decision = 1'b1;
+    wake_again = again;
+    bus_req = write;
+    bus_we = write;
+    bus_addr = 24'h00000E;
+    bus_wdata = data;
+    @(posedge clk);
+    #1;
+    decision = 1'b0;
+    wake_again = '0;
+    bus_req = 1'b0;
+    bus_we = 1'b0;
+  endtask
+
+  task automatic expect_missed(input logic [7:0] expected, input string what);
+    logic [7:0] value;
+
+    bus_access(1'b0, 24'h00000E, 8'h00, value);
+    @(posedge clk);
+    #1;
+    check(bus_rdata === expected, $sformatf("WAKE_MISSED %s: %h, expected %h", what, bus_rdata, expected));
+  endtask
+
   initial begin
     logic [7:0] value;
 
@@ -178,6 +210,39 @@
                                                          8 * g + 1, bus_rdata, words[s][g][15:8]));
       end
 
+    // Missed-wake flags
+    expect_missed(8'h00, "after rst_n");
+    missed_cycle(4'b0101, 1'b0, 8'h00);
+    expect_missed(8'h05, "after wakes of streams 0 and 2");
+    missed_cycle(4'b0000, 1'b0, 8'h00);
+    expect_missed(8'h05, "after a decision with no missed wake");
+    missed_cycle(4'b1010, 1'b0, 8'h00);
+    expect_missed(8'h0F, "after wakes of streams 1 and 3");
+    bus_access(1'b1, 24'h00000E, 8'h04, value);
+    expect_missed(8'h0B, "after a write of 0x04");
+    bus_access(1'b1, 24'h00000E, 8'hF0, value);
+    expect_missed(8'h0B, "after a write of 0xF0");
+    bus_access(1'b1, 24'h00000D, 8'hFF, value);
+    bus_access(1'b1, 24'h00000F, 8'hFF, value);
+    expect_missed(8'h0B, "after writes of its neighbours");
+
+    // The new flag wins over a write of 1 to its bit in the same cycle,
+    // and the write clears the other bits
+    missed_cycle(4'b0001, 1'b1, 8'h0F);
+    expect_missed(8'h01, "after a write of 0x0F beside a wake of stream 0");
+    missed_cycle(4'b1000, 1'b0, 8'h00);
+    missed_cycle(4'b0100, 1'b1, 8'h0C);
+    expect_missed(8'h05, "after a write of 0x0C beside a wake of stream 2");
+    missed_cycle(4'b0000, 1'b1, 8'h01);
+    expect_missed(8'h04, "after a write of 0x01 in a decision cycle");
+
+    rst_n = 1'b0;
+    #10;
+    rst_n = 1'b1;
+    repeat (2)
+      @(posedge clk);
+    expect_missed(8'h00, "after a second rst_n");
+
     $display("%0d checks, %0d failed", checks, errors);
     if (errors == 0 && checks > 0)
       $display("UNIT PASS");
