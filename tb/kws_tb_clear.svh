// ------------------------------------------------------------------
// kws_tb_clear.svh    Clear requests against frame starts
// ------------------------------------------------------------------

  // ================================================================
  // Frames of the clear tests
  // ================================================================

  // The memory test leaves every weight and accumulator at 0, so every
  // class score is 0, and a class 0 threshold of -2^23 makes each frame
  // of a stream with class 0 in its mask wake. With THRESHOLD0 at 0 and
  // features of 1 to 127, a frame at frame count 0 after a clear leaves
  // its own features in slot 0 of its layer 0 ring, and a clear after
  // the frame leaves zeros there.
  //
  // A frame that waits behind another starts on the third clk edge after
  // that frame's decision, where STATUS.BUSY reads 1 again, so a clear
  // registered up to the second edge comes first. A clear takes at least
  // one cycle for each history word.
  localparam int CLEAR_WORDS         = 1024;
  localparam int FRAME_RESTART_EDGES = 3;
  localparam int CLEAR_LIMIT_CYCLES  = 20000;
  localparam int CLEAR_ROUND_SWEEP   = 2;

  realtime    clear_wake_rise [STREAMS];
  logic [3:0] clear_wake_seen = 4'h0;

  // Rising clk edge on which each wake pin rose last
  always @(negedge clk) begin
    for (int stream = 0; stream < STREAMS; stream++)
      if (wake[stream] && !clear_wake_seen[stream])
        clear_wake_rise[stream] = pin_last_posedge;
    clear_wake_seen = wake;
  end

  task automatic clear_arm_wakes();
    for (int stream = 0; stream < STREAMS; stream++)
      clear_wake_rise[stream] = -1.0;
  endtask

  function automatic longint clear_edges(input realtime span);
    return longint'(span / period_ns);
  endfunction

  function automatic string clear_edge_name(input string base, input longint offset);
    if (offset < 0)
      return $sformatf("%s-%0d", base, -offset);
    return $sformatf("%s+%0d", base, offset);
  endfunction

  function automatic logic [7:0] clear_feature(input int stream, input int round, input int feature);
    return 8'((feature * 7 + (4 * round + stream) * 13) % 127 + 1);
  endfunction

  task automatic clear_stage(input int stream, input int round);
    logic [7:0] data[$];

    data = {};
    for (int feature = 0; feature < FEATURES; feature++)
      data.push_back(clear_feature(stream, round, feature));
    host_write(staging_address(stream, 0), data);
  endtask

  // State of layer 0 slot of a stream: 1 for the features of the round,
  // 0 for zeros, -1 for anything else, with a word on what was read
  task automatic clear_read_slot(input int stream, input int slot, input int round, output int state,
                                 output string seen);
    logic [7:0] data[$];
    int         alike;
    int         zeros;
    int         first;

    spi_read(history_address(256 * stream + 5 * slot, 0), FEATURES, data);
    alike = 0;
    zeros = 0;
    first = -1;
    foreach (data[i]) begin
      if (data[i] == clear_feature(stream, round, i))
        alike++;
      else if (first < 0)
        first = i;
      if (data[i] == 8'h00)
        zeros++;
    end
    if (alike == FEATURES) begin
      state = 1;
      seen = $sformatf("the features of round %0d", round);
    end
    else if (zeros == FEATURES) begin
      state = 0;
      seen = "zeros";
    end
    else begin
      state = -1;
      seen = $sformatf("%0d bytes unlike round %0d, byte %0d is 0x%02h, not 0x%02h", FEATURES - alike, round, first,
                       data[first], clear_feature(stream, round, first));
    end
  endtask

  task automatic clear_expect_slot(input int stream, input int slot, input int round, input string what);
    int    state;
    string seen;

    clear_read_slot(stream, slot, round, state, seen);
    check_true($sformatf("%s: stream %0d L0 slot %0d holds %s, not the features of round %0d", what, stream, slot, seen,
                         round), state == 1);
  endtask

  // No clear running or waiting, no frame running or pending
  task automatic clear_settle(input string what);
    logic [7:0] data[$];
    longint     start;

    start = cycle_count;
    forever begin
      spi_read(REG_CHIP_ID, 8, data);
      if ((data[3] & (STATUS_CLEARING | STATUS_BUSY)) == 8'h00 && data[5][3:0] == 4'h0) begin
        check_count++;
        break;
      end
      if (cycle_count - start > CLEAR_LIMIT_CYCLES) begin
        fail($sformatf("%s: STATUS 0x%02h, PENDING 0x%02h after %0d cycles", what, data[3], data[5],
                       CLEAR_LIMIT_CYCLES));
        break;
      end
    end
    check_byte({what, ": OVERRUN"}, data[6], 8'h00);
  endtask

  // Clear with RUN kept, and every wake pin low again
  task automatic clear_restart(input string what);
    spi_write_byte(REG_CONTROL, CONTROL_CLEAR | CONTROL_RUN);
    clear_settle(what);
    wake_clear_all();
  endtask

  task automatic clear_align(output realtime start_time);
    wait_cycles(20);
    @(posedge clk);
    start_time = $realtime;
  endtask

  // ================================================================
  // CLEAR and RUN in one write with frames held
  // ================================================================

  task automatic clear_with_frames_held();
    logic [7:0] data[$];
    longint     frames;

    spi_write_byte(REG_CONTROL, 8'h00);
    spi_write_byte(REG_FRAMES, 8'h00);
    for (int stream = 0; stream < STREAMS; stream++)
      clear_stage(stream, 0);
    host_write_byte(REG_COMMIT, 8'h0F);
    wait_cycles(100);
    spi_read(REG_CHIP_ID, 8, data);
    check_byte("frames held with RUN 0: STATUS", data[3], 8'h00);
    check_byte("frames held with RUN 0: PENDING", data[5], 8'h0F);

    // A frame that slipped ahead of the clear shows as BUSY while it runs
    spi_write_byte(REG_CONTROL, CONTROL_CLEAR | CONTROL_RUN);
    spi_read(REG_CHIP_ID, 8, data);
    check_byte("held frames, first read after CONTROL 0x03: CONTROL", data[2], CONTROL_RUN);
    check_byte("held frames, first read after CONTROL 0x03: STATUS (BUSY is a frame ahead of the clear)", data[3],
               STATUS_CLEARING);
    check_byte("held frames, first read after CONTROL 0x03: PENDING", data[5], 8'h0F);
    clear_settle("held frames after CONTROL 0x03");
    read_frames(frames);
    check_value("held frames after CONTROL 0x03: FRAMES", frames, STREAMS);
    for (int stream = 0; stream < STREAMS; stream++)
      clear_expect_slot(stream, 0, 0, "held frames after CONTROL 0x03");

    // Frame counts go on from 0
    for (int stream = 0; stream < STREAMS; stream++)
      clear_stage(stream, 1);
    host_write_byte(REG_COMMIT, 8'h0F);
    clear_settle("frames after the held frames");
    read_frames(frames);
    check_value("frames after the held frames: FRAMES", frames, 2 * STREAMS);
    for (int stream = 0; stream < STREAMS; stream++) begin
      clear_expect_slot(stream, 0, 0, "frames after the held frames");
      clear_expect_slot(stream, 1, 1, "frames after the held frames");
    end
  endtask

  // ================================================================
  // CLEAR in the idle cycle between two frames
  // ================================================================

  // Streams 0 and 1 are committed together after a clear, and stream 0
  // is served first because stream 1 or 3 was served last. D is the edge
  // on which wake[0] rises. A write of CONTROL 0x03 is moved one clk
  // cycle a step from edge D - 1 to D + 7. The second frame must run
  // after the clear up to edge D + 2, and ahead of it from D + 3.
  task automatic clear_between_frames(output longint next_decision, output realtime fall_after_write);
    realtime commit_time;
    realtime write_time;
    realtime write_start;
    realtime rise_after_commit;
    longint  frames_before;
    longint  frames_after;
    longint  edge_offset;
    longint  decision_gap;
    string   seen;
    string   first_seen;
    int      planned;
    int      state;
    int      first_state;
    int      expected_step;
    int      change_step;
    int      behind_steps;
    int      ahead_steps;
    bit      behind;

    write_mask(0, 16'h0001);
    write_mask(1, 16'h0001);
    clear_stage(0, CLEAR_ROUND_SWEEP);
    clear_stage(1, CLEAR_ROUND_SWEEP);
    clear_restart("before the idle-cycle sweep");

    // Decisions of the two frames without a clear
    clear_arm_wakes();
    clear_align(commit_time);
    host_write_byte(REG_COMMIT, 8'h03);
    clear_settle("decision times of the idle-cycle sweep");
    check_true("idle-cycle sweep: wake[0] and wake[1] rose, stream 0 first",
               clear_wake_rise[0] > commit_time && clear_wake_rise[1] > clear_wake_rise[0]);
    rise_after_commit = clear_wake_rise[0] - commit_time;
    next_decision = clear_edges(clear_wake_rise[1] - clear_wake_rise[0]);

    // Start of a one-byte write to its edge, from the fall of wake[0]
    clear_align(write_time);
    fork
      spi_write_byte(REG_WAKE, 8'h01);
      begin
        @(negedge wake[0]);
        fall_after_write = $realtime - write_time;
      end
    join
    check_write_latency(fall_after_write, "clear sweeps");
    $display("clear sweeps: wake[0] rises %0.0f ns after the commit, wake[1] %0d edges later, a write takes effect %0.0f ns after its start",
             rise_after_commit, next_decision, fall_after_write);
    clear_restart("after the decision times");

    expected_step = -1;
    change_step = -1;
    behind_steps = 0;
    ahead_steps = 0;
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      planned = step - SWEEP_STEPS / 2 + FRAME_RESTART_EDGES;
      read_frames(frames_before);
      clear_arm_wakes();
      clear_align(commit_time);
      host_write_byte(REG_COMMIT, 8'h03);
      write_start = commit_time + rise_after_commit - fall_after_write + real'(planned) * period_ns;
      if (write_start < $realtime + SPI_CS_GAP_NS) begin
        fail($sformatf("idle-cycle step %0d: write due %0.0f ns after the commit, before the commit ended", step,
                       write_start - commit_time));
        return;
      end
      #(write_start - $realtime);
      spi_write_byte(REG_CONTROL, CONTROL_CLEAR | CONTROL_RUN);
      clear_settle($sformatf("idle-cycle step %0d", step));

      // The edge of the write against the decision of this step
      check_true($sformatf("idle-cycle step %0d: wake[0] and wake[1] rose, stream 0 first", step),
                 clear_wake_rise[0] > commit_time && clear_wake_rise[1] > clear_wake_rise[0]);
      edge_offset = clear_edges(write_start + fall_after_write - clear_wake_rise[0]);
      check_value($sformatf("idle-cycle step %0d: edges from D to the write", step), edge_offset, planned);
      decision_gap = clear_edges(clear_wake_rise[1] - clear_wake_rise[0]);

      read_frames(frames_after);
      check_value($sformatf("idle-cycle step %0d: FRAMES", step), frames_after, frames_before + 2);
      clear_read_slot(0, 0, CLEAR_ROUND_SWEEP, first_state, first_seen);
      check_true($sformatf("idle-cycle step %0d: stream 0 L0 slot 0 holds %s, the clear did not follow its frame",
                           step, first_seen), first_state == 0);
      clear_read_slot(1, 0, CLEAR_ROUND_SWEEP, state, seen);
      behind = state == 1;
      $display("idle-cycle step %0d: CONTROL edge %s, stream 1 L0 slot 0 holds %s, wake[1] %0d edges after wake[0]",
               step, clear_edge_name("D", edge_offset), seen, decision_gap);

      // Pin and history must tell the same order
      if (state == 1)
        check_true($sformatf("idle-cycle step %0d: second frame behind the clear decided %0d edges after the first, less than a clear",
                             step, decision_gap), decision_gap >= next_decision + CLEAR_WORDS);
      else if (state == 0)
        check_true($sformatf("idle-cycle step %0d: second frame ahead of the clear decided %0d edges after the first, not %0d",
                             step, decision_gap, next_decision), decision_gap == next_decision);
      else
        fail($sformatf("idle-cycle step %0d: stream 1 L0 slot 0 holds %s", step, seen));

      if (edge_offset < FRAME_RESTART_EDGES)
        check_true($sformatf("idle-cycle step %0d: CONTROL 0x03 registered on edge %s, before the second frame, and the frame ran ahead of the clear",
                             step, clear_edge_name("D", edge_offset)), behind);
      else
        check_true($sformatf("idle-cycle step %0d: CONTROL 0x03 registered on edge %s, in the second frame, and the frame ran after the clear",
                             step, clear_edge_name("D", edge_offset)), state == 0);
      if (edge_offset >= FRAME_RESTART_EDGES && expected_step < 0)
        expected_step = step;
      if (state == 0 && change_step < 0)
        change_step = step;
      check_true($sformatf("idle-cycle step %0d: second frame behind the clear after a step where it ran ahead", step),
                 !(behind && change_step >= 0));
      if (behind)
        behind_steps++;
      else
        ahead_steps++;
      clear_restart($sformatf("after idle-cycle step %0d", step));
    end
    $display("idle-cycle sweep: second frame behind the clear at %0d steps, ahead at %0d, change at step %0d (due at step %0d)",
             behind_steps, ahead_steps, change_step, expected_step);
    check_true("idle-cycle sweep did not cross the start of the second frame", behind_steps > 0 && ahead_steps > 0);
    check_value("idle-cycle sweep: first step with the second frame ahead of the clear", change_step, expected_step);
  endtask

  // ================================================================
  // CLEAR at the end of a clear with a frame waiting
  // ================================================================

  // Stream 1 is committed in a clear, so its frame waits. Its start edge S
  // is its decision less the length of the second frame of the idle-cycle
  // sweep, an alike frame of stream 1 at frame count 0. A second write of
  // CONTROL 0x03 is moved one clk cycle a step from edge S - 4 to S + 4.
  // Up to S - 1, the edge on which the first clear ends, the frame must
  // wait for a second clear, and from S the clear must wait for the frame.
  task automatic clear_at_clear_end(input longint next_decision, input realtime fall_after_write);
    logic [7:0] data[$];
    realtime    start_time;
    realtime    write_start;
    realtime    decision_after_start;
    realtime    frame_after_start;
    longint     frames_before;
    longint     frames_after;
    longint     edge_offset;
    longint     delay;
    string      seen;
    int         planned;
    int         state;
    int         expected_step;
    int         change_step;
    int         behind_steps;
    int         ahead_steps;
    bit         behind;

    // The waiting frame after one clear
    clear_arm_wakes();
    clear_align(start_time);
    spi_write_byte(REG_CONTROL, CONTROL_CLEAR | CONTROL_RUN);
    host_write_byte(REG_COMMIT, 8'h02);
    spi_read(REG_CHIP_ID, 8, data);
    check_byte("frame committed in a clear: STATUS", data[3], STATUS_CLEARING);
    check_byte("frame committed in a clear: PENDING", data[5], 8'h02);
    clear_settle("frame committed in a clear");
    check_true("frame committed in a clear: wake[1] rose", clear_wake_rise[1] > start_time);
    clear_expect_slot(1, 0, CLEAR_ROUND_SWEEP, "frame committed in a clear");
    decision_after_start = clear_wake_rise[1] - start_time;
    frame_after_start = decision_after_start - real'(next_decision - FRAME_RESTART_EDGES) * period_ns;
    $display("clear-end sweep: waiting frame decided %0.0f ns after the clear write, started %0.0f ns after it",
             decision_after_start, frame_after_start);
    clear_restart("before the clear-end sweep");

    expected_step = -1;
    change_step = -1;
    behind_steps = 0;
    ahead_steps = 0;
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      planned = step - SWEEP_STEPS / 2;
      read_frames(frames_before);
      clear_arm_wakes();
      clear_align(start_time);
      spi_write_byte(REG_CONTROL, CONTROL_CLEAR | CONTROL_RUN);
      host_write_byte(REG_COMMIT, 8'h02);
      write_start = start_time + frame_after_start - fall_after_write + real'(planned) * period_ns;
      if (write_start < $realtime + SPI_CS_GAP_NS) begin
        fail($sformatf("clear-end step %0d: write due %0.0f ns after the first, before the commit ended", step,
                       write_start - start_time));
        return;
      end
      #(write_start - $realtime);
      spi_write_byte(REG_CONTROL, CONTROL_CLEAR | CONTROL_RUN);
      clear_settle($sformatf("clear-end step %0d", step));

      check_true($sformatf("clear-end step %0d: wake[1] rose", step), clear_wake_rise[1] > start_time);
      edge_offset = clear_edges(write_start + fall_after_write - start_time - frame_after_start);
      delay = clear_edges(clear_wake_rise[1] - start_time - decision_after_start);
      read_frames(frames_after);
      check_value($sformatf("clear-end step %0d: FRAMES", step), frames_after, frames_before + 1);
      clear_read_slot(1, 0, CLEAR_ROUND_SWEEP, state, seen);
      behind = state == 1;
      $display("clear-end step %0d: second CONTROL edge %s, stream 1 L0 slot 0 holds %s, decision %0d edges later than after one clear",
               step, clear_edge_name("S", edge_offset), seen, delay);

      if (state == 1)
        check_true($sformatf("clear-end step %0d: frame behind the second clear decided only %0d edges later than after one clear",
                             step, delay), delay >= CLEAR_WORDS);
      else if (state == 0)
        check_true($sformatf("clear-end step %0d: frame ahead of the second clear decided %0d edges off its time", step,
                             delay), delay == 0);
      else
        fail($sformatf("clear-end step %0d: stream 1 L0 slot 0 holds %s", step, seen));

      if (edge_offset < 0)
        check_true($sformatf("clear-end step %0d: second clear registered on edge %s, before the frame, and the frame ran ahead of it",
                             step, clear_edge_name("S", edge_offset)), behind);
      else
        check_true($sformatf("clear-end step %0d: second clear registered on edge %s, in the frame, and the frame ran after it",
                             step, clear_edge_name("S", edge_offset)), state == 0);
      if (edge_offset >= 0 && expected_step < 0)
        expected_step = step;
      if (state == 0 && change_step < 0)
        change_step = step;
      check_true($sformatf("clear-end step %0d: frame behind the second clear after a step where it ran ahead", step),
                 !(behind && change_step >= 0));
      if (behind)
        behind_steps++;
      else
        ahead_steps++;
      clear_restart($sformatf("after clear-end step %0d", step));
    end
    $display("clear-end sweep: frame behind the second clear at %0d steps, ahead at %0d, change at step %0d (due at step %0d)",
             behind_steps, ahead_steps, change_step, expected_step);
    check_true("clear-end sweep did not cross the start of the frame", behind_steps > 0 && ahead_steps > 0);
    check_value("clear-end sweep: first step with the frame ahead of the second clear", change_step, expected_step);
  endtask

  // ================================================================
  // Test: clear requests against frame starts
  // ================================================================

  initial begin : test_clears
    longint  bist_cycles;
    longint  next_decision;
    realtime fall_after_write;

    wait (test_chosen);
    if (test_name == "clears") begin
      start_watchdog(5000.0);
      power_up();
      wait_clear_done("clears");
      bist_run("clears memory test", bist_cycles);
      clear_weight_shadow();
      wait_clear_done("clears memory test");
      spi_write_byte(REG_CLASS_THRESHOLD + 24'd2, 8'h80);

      $display("%0.1f us: CLEAR and RUN in one write with frames held", $realtime / 1000.0);
      clear_with_frames_held();

      $display("%0.1f us: CLEAR across the idle cycle between two frames", $realtime / 1000.0);
      clear_between_frames(next_decision, fall_after_write);

      $display("%0.1f us: CLEAR across the end of a clear with a frame waiting", $realtime / 1000.0);
      clear_at_clear_end(next_decision, fall_after_write);

      finish_run();
    end
  end
