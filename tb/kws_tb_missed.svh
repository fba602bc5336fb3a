// ------------------------------------------------------------------
// kws_tb_missed.svh    Missed-wake flags and revision codes
// ------------------------------------------------------------------

  // ================================================================
  // Frames of the timed steps
  // ================================================================

  // The missed case file ends as the confirm case does, so every frame
  // below sets the WAKE bit of its stream at its decision (see
  // kws_tb_confirm.svh). Each step first runs one frame of every stream,
  // which sets the WAKE bits again and the WAKE_MISSED bits of the
  // streams whose WAKE bit was still 1, and then one frame of stream 0
  // at a clk-aligned commit with a write moved across its decision.
  bit pin_seen_low;

  always @(negedge clk)
    if (!wake[0])
      pin_seen_low = 1'b1;

  task automatic missed_prepare(input string what);
    host_write_byte(REG_COMMIT, 8'h0F);
    wait_frames(what);
    expect_byte(REG_WAKE, 8'h0F, 8'hFF, {what, ": WAKE"});
    check_true({what, ": wake[0] low"}, wake[0] === 1'b1);
  endtask

  // Commit and write times of the steps: the write lands in the decision
  // cycle at step SWEEP_STEPS / 2, and one clk cycle later at each step
  // after it.
  task automatic missed_timing(output realtime rise_after_commit, output realtime fall_after_write);
    realtime commit_time;
    realtime write_time;

    wake_clear_all();
    aligned_commit(commit_time);
    @(posedge wake[0]);
    rise_after_commit = $realtime - commit_time;
    wait_frames("decision time of the missed sweeps");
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
    $display("missed sweeps: pin rises %0.0f ns after the commit, falls %0.0f ns after the start of a write of WAKE",
             rise_after_commit, fall_after_write);
    check_write_latency(fall_after_write, "missed sweeps");
  endtask

  task automatic missed_step_write(input int step, input realtime rise_after_commit, input realtime fall_after_write,
                                   input logic [23:0] address, input logic [7:0] value, output bit started);
    realtime commit_time;
    realtime start_offset;

    start_offset = rise_after_commit - fall_after_write + real'(step - SWEEP_STEPS / 2) * period_ns;
    aligned_commit(commit_time);
    pin_seen_low = 1'b0;
    started = commit_time + start_offset >= $realtime;
    if (!started) begin
      fail($sformatf("missed sweep step %0d: write due %0.0f ns after the commit, before the commit ended", step,
                     start_offset));
      return;
    end
    #(commit_time + start_offset - $realtime);
    spi_write_byte(address, value);
    wait_frames($sformatf("missed sweep step %0d", step));
  endtask

  // ================================================================
  // WAKE written at the decision of a second wake
  // ================================================================

  // WAKE and the pin are 1 and WAKE_MISSED 0 before each step. A write
  // before the decision lets the pin fall and rise again, one after it
  // leaves the pin low and sets WAKE_MISSED. A write in the decision
  // cycle is the host's service of the earlier wake: the pin stays high
  // and WAKE_MISSED stays 0. The order must be before, at, after, with
  // the decision cycle at exactly one step.
  task automatic sweep_wake_at_second_wake(input realtime rise_after_commit, input realtime fall_after_write,
                                           output int decision_step);
    logic [7:0] data[$];
    bit         started;
    bit         fell;
    bit         kept;
    int         phase;
    int         last_phase;
    int         counts [3];

    decision_step = -1;
    last_phase = 0;
    counts = '{0, 0, 0};
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      missed_prepare($sformatf("frames before WAKE step %0d", step));
      spi_write_byte(REG_WAKE_MISSED, 8'h0F);
      expect_byte(REG_WAKE_MISSED, 8'h00, 8'hFF, $sformatf("WAKE_MISSED before WAKE step %0d", step));
      missed_step_write(step, rise_after_commit, fall_after_write, REG_WAKE, 8'h01, started);
      if (!started)
        return;

      fell = pin_seen_low;
      kept = wake[0];
      spi_read(REG_WAKE, 8, data);
      check_byte($sformatf("WAKE step %0d: WAKE against the pin", step), data[0], {7'h00, kept}, 8'h01);
      if (!fell && kept) begin
        phase = 1;
        decision_step = step;
        check_byte($sformatf("WAKE step %0d, in the decision cycle: WAKE_MISSED set although WAKE was written", step),
                   data[7], 8'h00);
      end
      else if (fell && kept) begin
        phase = 0;
        check_byte($sformatf("WAKE step %0d, before the decision: WAKE_MISSED", step), data[7], 8'h00);
      end
      else if (fell) begin
        phase = 2;
        check_byte($sformatf("WAKE step %0d, after the decision: WAKE_MISSED", step), data[7], 8'h01);
      end
      else begin
        phase = 3;
        fail($sformatf("WAKE step %0d: the bit was cleared while the pin stayed high", step));
      end
      check_true($sformatf("WAKE step %0d: %0s the decision after a later one", step,
                           phase == 0 ? "before" : phase == 1 ? "at" : "after"), phase >= last_phase);
      if (phase < 3) begin
        counts[phase]++;
        last_phase = phase;
      end
    end
    $display("WAKE at a second wake: %0d steps before the decision, %0d in its cycle, %0d after it", counts[0],
             counts[1], counts[2]);
    check_true("WAKE at a second wake: not exactly one step in the decision cycle", counts[1] == 1);
    check_true("WAKE at a second wake: the sweep did not cross the decision", counts[0] > 0 && counts[2] > 0);
  endtask

  // ================================================================
  // WAKE_MISSED written at the decision of a second wake
  // ================================================================

  // Every bit of WAKE_MISSED is 1 before each step, and the write of
  // 0x0F follows the times of the WAKE sweep. Both writes start on a clk
  // edge, so their data bytes end at the same phase against clk, and
  // interface section 4 applies register writes of any address that end
  // at the same phase on the same clk edge, a write of 0x0E in the same
  // cycle as one of 0x07. The write therefore lands in the decision cycle
  // at the step found there. Up to that step the new missed wake must
  // leave bit 0 at 1, after it the write clears it. Bits 1 to 3 must be
  // 0 at every step, and WAKE 0x0F.
  task automatic sweep_missed_at_second_wake(input realtime rise_after_commit, input realtime fall_after_write,
                                             input int decision_step);
    logic [7:0] data[$];
    bit         started;
    int         set_steps;

    set_steps = 0;
    missed_prepare("frames before the WAKE_MISSED steps");
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      missed_prepare($sformatf("frames before WAKE_MISSED step %0d", step));
      expect_byte(REG_WAKE_MISSED, 8'h0F, 8'hFF, $sformatf("WAKE_MISSED before WAKE_MISSED step %0d", step));
      missed_step_write(step, rise_after_commit, fall_after_write, REG_WAKE_MISSED, 8'h0F, started);
      if (!started)
        return;

      check_true($sformatf("WAKE_MISSED step %0d: the pin fell", step), !pin_seen_low && wake[0] === 1'b1);
      spi_read(REG_WAKE, 8, data);
      check_byte($sformatf("WAKE_MISSED step %0d: WAKE", step), data[0], 8'h0F);
      check_byte($sformatf("WAKE_MISSED step %0d: bits 1 to 3 of WAKE_MISSED", step), data[7], 8'h00, 8'hFE);
      if (step <= decision_step)
        check_byte($sformatf("WAKE_MISSED step %0d, %0s the decision: bit 0", step,
                             step == decision_step ? "in the cycle of" : "before"), data[7], 8'h01, 8'h01);
      else
        check_byte($sformatf("WAKE_MISSED step %0d, after the decision: bit 0", step), data[7], 8'h00, 8'h01);
      if (data[7][0])
        set_steps++;
    end
    $display("WAKE_MISSED at a second wake: bit 0 set after %0d of %0d steps, decision at step %0d", set_steps,
             SWEEP_STEPS, decision_step);
    check_true("WAKE_MISSED at a second wake: the sweep did not cross the decision",
               set_steps > 0 && set_steps < SWEEP_STEPS);
  endtask

  // ================================================================
  // rst_n in traffic
  // ================================================================

  // rst_n alone while frames run, with every WAKE_MISSED bit set. The
  // first transaction starts 1 ns after rst_n rises and reads 0x00 to
  // 0x0F.
  task automatic reset_in_missed_traffic();
    logic [7:0] data[$];
    logic [7:0] old_bytes[$];
    logic [7:0] value;
    longint     start;
    bit         busy_seen;

    missed_prepare("frames before rst_n");
    expect_byte(REG_WAKE_MISSED, 8'h0F, 8'hFF, "WAKE_MISSED before rst_n");

    // Ones in the upper bits of WAKE_MISSED and in SPARE clear no flag
    spi_read(REG_WAKE, 16, old_bytes);
    spi_write_byte(REG_WAKE_MISSED, 8'hF0);
    spi_read(REG_WAKE, 16, data);
    check_byte("WAKE_MISSED after a write of 0xF0", data[REG_WAKE_MISSED - REG_WAKE], 8'h0F);
    for (int i = 0; i < 16; i++)
      check_byte($sformatf("register 0x%02h after a write of 0xF0 to WAKE_MISSED", REG_WAKE[7:0] + i), data[i],
                 old_bytes[i]);
    spi_write_byte(REG_SPARE, 8'hFF);
    spi_read(REG_WAKE, 16, data);
    check_byte("SPARE after a write of 0xFF", data[REG_SPARE - REG_WAKE], 8'h00);
    for (int i = 0; i < 16; i++)
      check_byte($sformatf("register 0x%02h after a write of 0xFF to SPARE", REG_WAKE[7:0] + i), data[i],
                 old_bytes[i]);

    // rst_n while the frames run
    host_write_byte(REG_COMMIT, 8'h0F);
    busy_seen = 1'b0;
    start = cycle_count;
    while (!busy_seen && cycle_count - start < 20000) begin
      spi_read_byte(REG_STATUS, value);
      busy_seen = (value & STATUS_BUSY) != 0;
    end
    check_true("a frame was seen busy before rst_n", busy_seen);

    #(SPI_CS_GAP_NS);
    rst_n = 1'b0;
    #(RST_MIN_NS);
    rst_n = 1'b1;
    #1;
    spi_read(REG_CHIP_ID, 16, data);
    check_byte("REVISION first after rst_n in traffic", data[1], REVISION_VALUE);
    check_byte("STATUS first after rst_n in traffic", data[3], STATUS_CLEARING);
    check_byte("WAKE first after rst_n in traffic", data[7], 8'h00);
    check_byte("WAKE_MISSED first after rst_n in traffic", data[14], 8'h00);
    check_true("wake pins after rst_n in traffic", wake === 4'h0);

    // the register sets again after the reset
    wait_clear_done("rst_n in traffic");
    spi_write_byte(REG_CLASS_THRESHOLD + 24'd2, 8'h80);
    spi_write(REG_CLASS_THRESHOLD + 24'd4, {8'hFF, 8'hFF, 8'h7F});
    write_mask(1, MASK_HIT);
    spi_write_byte(REG_CONTROL, CONTROL_RUN);
    host_write_byte(REG_COMMIT, 8'h02);
    wait_frames("first wake after rst_n");
    expect_byte(REG_WAKE_MISSED, 8'h00, 8'hFF, "WAKE_MISSED after the first wake after rst_n");
    host_write_byte(REG_COMMIT, 8'h02);
    wait_frames("second wake after rst_n");
    expect_byte(REG_WAKE, 8'h02, 8'hFF, "WAKE after the second wake after rst_n");
    expect_byte(REG_WAKE_MISSED, 8'h02, 8'hFF, "WAKE_MISSED after the second wake after rst_n");
  endtask

  // ================================================================
  // Test: missed wakes
  // ================================================================

  initial begin : test_missed
    logic [127:0] shifted;
    realtime      rise_after_commit;
    realtime      fall_after_write;
    int           decision_step;

    wait (test_chosen);
    if (test_name == "missed") begin
      start_watchdog(15000.0);
      power_up();

      $display("%0.1f us: revision codes", $realtime / 1000.0);
      expect_byte(REG_REVISION, REVISION_VALUE, 8'hFF, "REVISION");
      tap_scan(32, 128'h0, shifted);
      check_value("IDCODE after jtag_trst_n", shifted[31:0], IDCODE_VALUE);
      tap_load_ir(IR_IDCODE);
      tap_scan(32, 128'h0, shifted);
      check_value("IDCODE through its instruction", shifted[31:0], IDCODE_VALUE);

      $display("%0.1f us: missed wakes from the case file", $realtime / 1000.0);
      run_scenario("missed");
      expect_byte(REG_WAKE_CONFIRM, 8'h00, 8'hFF, "WAKE_CONFIRM left by the case file");
      expect_byte(REG_WAKE_MISSED, 8'h00, 8'hFF, "WAKE_MISSED left by the case file");
      for (int stream = 1; stream < STREAMS; stream++)
        write_mask(stream, MASK_HIT);

      $display("%0.1f us: WAKE written across the decision of a second wake", $realtime / 1000.0);
      missed_timing(rise_after_commit, fall_after_write);
      sweep_wake_at_second_wake(rise_after_commit, fall_after_write, decision_step);

      $display("%0.1f us: WAKE_MISSED written across the decision of a second wake", $realtime / 1000.0);
      if (decision_step >= 0)
        sweep_missed_at_second_wake(rise_after_commit, fall_after_write, decision_step);

      $display("%0.1f us: rst_n in traffic", $realtime / 1000.0);
      reset_in_missed_traffic();

      finish_run();
    end
  end
