// ------------------------------------------------------------------
// kws_tb_confirm.svh    Wake confirmation and revision code checks
// ------------------------------------------------------------------

  // ================================================================
  // Frames of the timed steps
  // ================================================================

  // The confirm case file ends with WAKE_CONFIRM 0, a stream 0 mask that
  // makes every frame of it a hit, zero weights and staged features that
  // no longer move, so the frames below are alike and every one of them
  // sets wake[0] (its last frame did, in the model and on the chip). The
  // steps judge the order of a write or a memory test against that
  // decision, which no case file can time.
  localparam logic [15:0] MASK_HIT           = 16'h0003;
  localparam logic [15:0] MASK_MISS          = 16'h0002;
  localparam int          FRAME_LIMIT_CYCLES = 20000;

  task automatic write_mask(input int stream, input logic [15:0] mask);
    logic [7:0] data[$];

    data = {mask[7:0], mask[15:8]};
    spi_write(REG_WAKE_MASK + 24'(2 * stream), data);
  endtask

  task automatic read_frames(output longint frames);
    logic [7:0] data[$];

    spi_read(REG_FRAMES, 4, data);
    frames = {data[3], data[2], data[1], data[0]};
  endtask

  task automatic wait_frames(input string what);
    logic [7:0] data[$];
    longint     start;

    start = cycle_count;
    forever begin
      spi_read(REG_CHIP_ID, 8, data);
      if ((data[3] & STATUS_BUSY) == 8'h00 && data[5][3:0] == 4'h0)
        break;
      if (cycle_count - start > FRAME_LIMIT_CYCLES) begin
        fail($sformatf("%s: frames not done after %0d cycles", what, FRAME_LIMIT_CYCLES));
        break;
      end
    end
    check_byte({what, ": OVERRUN"}, data[6], 8'h00);
  endtask

  task automatic wake_clear_all();
    spi_write_byte(REG_WAKE, 8'h0F);
    expect_byte(REG_WAKE, 8'h00, 8'hFF, "WAKE written with 1");
  endtask

  // The data byte of a one-byte write ends at its 40th rising SCK edge,
  // which here falls on a clk edge, so the next clk edge is edge 1. The
  // write takes effect, and the pin falls, on edge 4 or 5.
  task automatic check_write_latency(input realtime fall_after_write, input string what);
    realtime byte_end;
    realtime latency;

    byte_end = SPI_CS_LEAD_NS + real'(5 * 8 - 1) * 2.0 * SCK_HALF_NS;
    latency = fall_after_write - byte_end;
    check_true($sformatf("%s: wake[0] fell %0.1f ns after the data byte of a write of WAKE, not on clk edge 4 or 5",
                         what, latency),
               latency > 4.0 * period_ns - 0.5 && latency < 5.0 * period_ns + 0.5);
  endtask

  task automatic aligned_commit(output realtime commit_time);
    wait_cycles(20);
    @(posedge clk);
    commit_time = $realtime;
    host_write_byte(REG_COMMIT, 8'h01);
  endtask

  // ================================================================
  // Write of WAKE at the decision
  // ================================================================

  // The write is moved one clk cycle a step across the end of a frame.
  // The pin must rise at every step, and the bit may be cleared only
  // where the write lands later than at the steps that kept it.
  localparam int SWEEP_STEPS = 9;

  bit pin_seen_high;

  always @(negedge clk)
    if (wake[0])
      pin_seen_high = 1'b1;

  task automatic sweep_clear_at_decision();
    realtime commit_time;
    realtime write_time;
    realtime rise_after_commit;
    realtime fall_after_write;
    realtime start_offset;
    longint  frames_before;
    longint  frames_after;
    bit      kept;
    int      kept_steps;
    int      cleared_steps;

    expect_byte(REG_WAKE_CONFIRM, 8'h00, 8'hFF, "WAKE_CONFIRM left by the case file");
    expect_byte(REG_WAKE, 8'h00, 8'hFF, "WAKE left by the case file");

    // Decision time after the commit, and write time to the falling pin
    aligned_commit(commit_time);
    @(posedge wake[0]);
    rise_after_commit = $realtime - commit_time;
    wait_frames("decision time of the sweep");
    wait_cycles(20);
    @(posedge clk);
    write_time = $realtime;
    fork
      spi_write_byte(REG_WAKE, 8'h01);
      begin
        @(negedge wake[0]);
        fall_after_write = $realtime - write_time;
      end
    join
    $display("sweep: pin rises %0.0f ns after the commit, falls %0.0f ns after the start of a write of WAKE",
             rise_after_commit, fall_after_write);
    check_write_latency(fall_after_write, "sweep");

    kept_steps = 0;
    cleared_steps = 0;
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      read_frames(frames_before);
      start_offset = rise_after_commit - fall_after_write + real'(step - SWEEP_STEPS / 2) * period_ns;
      aligned_commit(commit_time);
      pin_seen_high = 1'b0;
      if (commit_time + start_offset < $realtime) begin
        fail($sformatf("sweep step %0d: write due %0.0f ns after the commit, before the commit ended", step,
                       start_offset));
        return;
      end
      #(commit_time + start_offset - $realtime);
      spi_write_byte(REG_WAKE, 8'h01);
      wait_frames($sformatf("sweep step %0d", step));

      kept = wake[0];
      check_true($sformatf("sweep step %0d: the frame left the pin low (write %0.0f ns after the commit)",
                           step, start_offset), pin_seen_high);
      check_true($sformatf("sweep step %0d: pin kept although an earlier step cleared it", step),
                 !kept || cleared_steps == 0);
      read_frames(frames_after);
      check_value($sformatf("sweep step %0d: FRAMES", step), frames_after, frames_before + 1);
      expect_byte(REG_WAKE, {7'h00, kept}, 8'hFF, $sformatf("sweep step %0d: WAKE against the pin", step));
      if (kept) begin
        kept_steps++;
        wake_clear_all();
      end
      else begin
        cleared_steps++;
      end
    end
    $display("sweep: %0d steps kept the pin, %0d cleared it", kept_steps, cleared_steps);
    check_true("sweep did not cross the decision", kept_steps > 0 && cleared_steps > 0);
  endtask

  // ================================================================
  // Memory test late in a frame
  // ================================================================

  // Memory tests whose Update-DR falls 110 to 190 ns before the decision
  // of an alike frame, so that they start while its wake rows are read.
  // Every such frame must be dropped with no decision, so WAKE, the pin,
  // WAKE_HITS (0 from a miss before) and FRAMES keep their values. Closer
  // to the decision the frame's end is not defined to the cycle, and
  // those starts are left out.
  localparam int LATE_STEPS = 9;

  task automatic memory_test_late_in_frame();
    logic [7:0]   data[$];
    logic [7:0]   hits_before[$];
    logic [127:0] shifted;
    logic [10:0]  previous;
    realtime      commit_time;
    realtime      scan_start;
    realtime      rise_after_commit;
    realtime      update_after_start;
    realtime      capture_time;
    realtime      update_time;
    realtime      lead;
    longint       cycles_after;
    longint       cycles_before;
    longint       bist_cycles;
    longint       frames_before;
    longint       frames_after;
    bist_result_t result;
    bit           done;

    // Decision time of the second frame after a memory test and its
    // clear, as in every step below
    bist_run("clear before the late memory tests", bist_cycles);
    clear_weight_shadow();
    wait_clear_done("clear before the late memory tests");
    spi_write_byte(REG_CONTROL, CONTROL_RUN);
    write_mask(0, MASK_MISS);
    aligned_commit(commit_time);
    wait_frames("miss before the decision time");
    write_mask(0, MASK_HIT);
    aligned_commit(commit_time);
    @(posedge wake[0]);
    rise_after_commit = $realtime - commit_time;
    wait_frames("decision time of the late memory tests");
    wake_clear_all();

    // Update-DR after the start of a scan
    setup_write(11'h7FF, previous);
    tap_load_ir(IR_BIST);
    wait_cycles(20);
    @(posedge clk);
    scan_start = $realtime;
    tap_dr(BIST_BITS, 128'h0, shifted, capture_time, update_time);
    update_after_start = update_time - scan_start;
    $display("late memory tests: decision %0.0f ns after the commit, Update-DR %0.0f ns after the scan start",
             rise_after_commit, update_after_start);

    for (int step = 0; step < LATE_STEPS; step++) begin
      // A miss leaves WAKE_HITS at 0, where a dropped frame must leave it
      write_mask(0, MASK_MISS);
      aligned_commit(commit_time);
      wait_frames($sformatf("miss before late memory test %0d", step));
      write_mask(0, MASK_HIT);
      spi_read(REG_WAKE_HITS, 2 * STREAMS, hits_before);
      check_byte($sformatf("WAKE_HITS of a miss before late memory test %0d", step), hits_before[0], 8'h00);
      read_frames(frames_before);

      lead = 110.0 + real'(step) * period_ns;
      tap_load_ir(IR_BIST);
      wait_cycles(20);
      @(posedge clk);
      scan_start = $realtime;
      fork
        begin
          if (rise_after_commit - lead > update_after_start)
            #(rise_after_commit - lead - update_after_start);
          tap_dr(BIST_BITS, 128'h1, shifted, capture_time, update_time);
        end
        begin
          if (update_after_start > rise_after_commit - lead)
            #(update_after_start - rise_after_commit + lead);
          commit_time = $realtime;
          host_write_byte(REG_COMMIT, 8'h01);
          expect_byte(REG_STATUS, STATUS_BUSY, STATUS_BUSY | STATUS_BIST,
                      $sformatf("frame running before a memory test %0.0f ns ahead of its decision", lead));
        end
      join
      check_value($sformatf("late memory test %0d: Update-DR before the decision (ns)", step),
                  longint'(commit_time + rise_after_commit - update_time), longint'(lead));
      bist_poll(update_time, 3 * BIST_CYCLE_LIMIT, done, cycles_after, cycles_before);
      check_true($sformatf("late memory test %0d finished", step), done);
      bist_read(result);
      check_bist_pass(result, $sformatf("late memory test %0d", step));
      clear_weight_shadow();
      wait_clear_done($sformatf("late memory test %0d", step));

      expect_byte(REG_PENDING, 8'h00, 8'hFF, $sformatf("PENDING after late memory test %0d", step));
      read_frames(frames_after);
      check_value($sformatf("late memory test %0d: FRAMES with the frame dropped", step), frames_after,
                  frames_before);
      expect_byte(REG_WAKE, 8'h00, 8'hFF, $sformatf("WAKE after late memory test %0d, %0.0f ns ahead", step, lead));
      spi_read(REG_WAKE_HITS, 2 * STREAMS, data);
      foreach (data[i])
        check_byte($sformatf("WAKE_HITS byte %0d after late memory test %0d", i, step), data[i], hits_before[i]);
      spi_write_byte(REG_CONTROL, CONTROL_RUN);
    end
  endtask

  // ================================================================
  // Test: wake confirmation
  // ================================================================

  initial begin : test_confirm
    logic [127:0] shifted;

    wait (test_chosen);
    if (test_name == "confirm") begin
      start_watchdog(20000.0);
      power_up();

      $display("%0.1f us: revision codes", $realtime / 1000.0);
      expect_byte(REG_REVISION, REVISION_VALUE, 8'hFF, "REVISION");
      tap_scan(32, 128'h0, shifted);
      check_value("IDCODE after jtag_trst_n", shifted[31:0], IDCODE_VALUE);
      tap_load_ir(IR_IDCODE);
      tap_scan(32, 128'h0, shifted);
      check_value("IDCODE through its instruction", shifted[31:0], IDCODE_VALUE);

      $display("%0.1f us: runs from the case file", $realtime / 1000.0);
      run_scenario("confirm");

      $display("%0.1f us: WAKE written across the decision", $realtime / 1000.0);
      sweep_clear_at_decision();

      $display("%0.1f us: memory tests late in a frame", $realtime / 1000.0);
      memory_test_late_in_frame();

      $display("%0.1f us: WAKE_CONFIRM over jtag_trst_n", $realtime / 1000.0);
      spi_write_byte(REG_WAKE_CONFIRM, 8'h3C);
      tap_reset(TRST_MIN_NS);
      expect_byte(REG_WAKE_CONFIRM, 8'h3C, 8'hFF, "WAKE_CONFIRM after jtag_trst_n");

      finish_run();
    end
  end
