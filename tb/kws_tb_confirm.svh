// ------------------------------------------------------------------
// kws_tb_confirm.svh    Wake confirmation and revision 0x02 checks
// ------------------------------------------------------------------

  // ================================================================
  // Case files of revision 0x01
  // ================================================================

  // The case files were generated for revision 0x01, where 0x0D is
  // unmapped and REVISION reads 0x01. Their writes to 0x0D are moved to
  // 0x0E, which is unmapped in both revisions, so that the scenarios run
  // with WAKE_CONFIRM at its reset value (N = 1) and their reads of 0x0D
  // still expect 0. Their REVISION reads expect the code of this
  // revision.
  task automatic port_scenario();
    logic [7:0]  op;
    logic [23:0] address;

    foreach (scenario[i]) begin
      op = scenario[i][63:56];
      address = scenario[i][55:32];
      if (op == OP_END)
        break;
      if (op == OP_WRITE && address == REG_WAKE_CONFIRM)
        scenario[i][55:32] = 24'h00000E;
      if (op == OP_EXPECT && address == REG_REVISION && scenario[i][7:0] == 8'h01)
        scenario[i][7:0] = REVISION_VALUE;
    end
  endtask

  // ================================================================
  // Wake decision
  // ================================================================

  // Every score is its bias of 0, because layer 4 receives no delta
  // while SCALE3 stays 0. Class 0 (threshold -2^23) is then a hit
  // whenever it is enabled, and class 1 (threshold 2^23 - 1) never is.
  localparam logic [15:0] MASK_HIT           = 16'h0003;
  localparam logic [15:0] MASK_MISS          = 16'h0002;
  localparam logic [15:0] HITS_OF_HIT        = 16'h0001;
  localparam int          FRAME_LIMIT_CYCLES = 20000;

  // Expected state
  int          run_length [STREAMS];
  int          frames_needed [STREAMS];
  logic [3:0]  wake_expected;
  logic [15:0] hits_expected [STREAMS];
  logic [15:0] mask_written [STREAMS];
  int          frames_counted;

  task automatic model_reset();
    for (int stream = 0; stream < STREAMS; stream++) begin
      run_length[stream]    = 0;
      frames_needed[stream] = 1;
      hits_expected[stream] = 16'h0000;
      mask_written[stream]  = 16'h0000;
    end
    wake_expected  = 4'h0;
    frames_counted = 0;
  endtask

  task automatic model_clear();
    for (int stream = 0; stream < STREAMS; stream++)
      run_length[stream] = 0;
  endtask

  // A pin may rise only while a hit frame of its stream is open, and
  // fall only during a write of WAKE or in rst_n.
  bit         wake_watch    = 1'b0;
  logic [3:0] wake_may_rise = 4'h0;
  logic [3:0] wake_may_fall = 4'h0;
  logic [3:0] wake_watched  = 4'h0;

  always @(negedge clk) begin
    if (wake_watch && rst_n) begin
      if ((wake & ~wake_watched & ~wake_may_rise) != 4'h0)
        fail($sformatf("wake rose from %b to %b with no hit frame of that stream open", wake_watched, wake));
      if ((wake_watched & ~wake & ~wake_may_fall) != 4'h0)
        fail($sformatf("wake fell from %b to %b without a write of WAKE", wake_watched, wake));
    end
    wake_watched = wake;
  end

  // ================================================================
  // Host steps
  // ================================================================

  task automatic confirm_write(input logic [7:0] value);
    spi_write_byte(REG_WAKE_CONFIRM, value);
    for (int stream = 0; stream < STREAMS; stream++)
      frames_needed[stream] = int'(value[2*stream +: 2]) + 1;
    expect_byte(REG_WAKE_CONFIRM, value, 8'hFF, "WAKE_CONFIRM read back");
  endtask

  task automatic wake_clear(input logic [3:0] streams);
    wake_may_fall = streams;
    spi_write_byte(REG_WAKE, {4'h0, streams});
    wait_cycles(8);
    wake_may_fall = 4'h0;
    wake_expected &= ~streams;
  endtask

  task automatic write_masks();
    logic [7:0] data[$];

    data = {};
    for (int stream = 0; stream < STREAMS; stream++) begin
      data.push_back(mask_written[stream][7:0]);
      data.push_back(mask_written[stream][15:8]);
    end
    spi_write(REG_WAKE_MASK, data);
  endtask

  task automatic commit_frames(input logic [3:0] streams, input logic [3:0] hits);
    logic [15:0] mask;
    bit          changed;

    changed = 1'b0;
    for (int stream = 0; stream < STREAMS; stream++)
      if (streams[stream]) begin
        mask = hits[stream] ? MASK_HIT : MASK_MISS;
        if (mask != mask_written[stream])
          changed = 1'b1;
        mask_written[stream] = mask;
      end
    if (changed)
      write_masks();
    wake_may_rise |= streams & hits;
    host_write_byte(REG_COMMIT, {4'h0, streams});
  endtask

  task automatic check_wake(input string what);
    logic [7:0] data[$];

    check_value({what, ": wake pins"}, wake, wake_expected);
    expect_byte(REG_WAKE, {4'h0, wake_expected}, 8'hFF, {what, ": WAKE"});
    spi_read(REG_WAKE_HITS, 2 * STREAMS, data);
    for (int stream = 0; stream < STREAMS; stream++)
      check_value($sformatf("%s: WAKE_HITS of stream %0d", what, stream), {data[2*stream+1], data[2*stream]},
                  hits_expected[stream]);
  endtask

  task automatic wait_frames(input logic [3:0] streams, input string what);
    logic [7:0] data[$];
    longint     start;

    start = cycle_count;
    forever begin
      spi_read(REG_CHIP_ID, 8, data);
      if ((data[3] & STATUS_BUSY) == 8'h00 && (data[5][3:0] & streams) == 4'h0)
        break;
      if (cycle_count - start > FRAME_LIMIT_CYCLES) begin
        fail($sformatf("%s: frames of streams %b not done after %0d cycles", what, streams, FRAME_LIMIT_CYCLES));
        break;
      end
    end
    wake_may_rise &= ~streams;
    check_byte({what, ": OVERRUN"}, data[6], 8'h00);
  endtask

  // Waits for the committed frames and judges them by the rule of the
  // run: a hit extends the run of its stream, a miss ends it, and a
  // run of at least N frames sets the pin.
  task automatic judge_frames(input logic [3:0] streams, input logic [3:0] hits, input string what);
    logic [7:0] data[$];

    wait_frames(streams, what);
    for (int stream = 0; stream < STREAMS; stream++)
      if (streams[stream]) begin
        run_length[stream] = hits[stream] ? run_length[stream] + 1 : 0;
        if (run_length[stream] >= frames_needed[stream])
          wake_expected[stream] = 1'b1;
        hits_expected[stream] = hits[stream] ? HITS_OF_HIT : 16'h0000;
        frames_counted++;
      end

    spi_read(REG_FRAMES, 4, data);
    check_value({what, ": FRAMES"}, {data[3], data[2], data[1], data[0]}, frames_counted);
    check_wake(what);
  endtask

  // One string a stream and one character a round. Frames: H hit, M
  // miss, - none. Pins after the round: 0 low, 1 high, C high and then
  // cleared through WAKE.
  task automatic play_table(input string what, input string frames [STREAMS], input string pins [STREAMS]);
    logic [3:0] streams;
    logic [3:0] hits;
    logic [3:0] high;
    logic [3:0] cleared;
    string      round_name;

    for (int stream = 0; stream < STREAMS; stream++)
      if (frames[stream].len() != frames[0].len() || pins[stream].len() != frames[0].len()) begin
        fail($sformatf("%s: table rows of different lengths", what));
        return;
      end

    for (int round = 0; round < frames[0].len(); round++) begin
      streams = 4'h0;
      hits = 4'h0;
      high = 4'h0;
      cleared = 4'h0;
      for (int stream = 0; stream < STREAMS; stream++) begin
        streams[stream] = frames[stream][round] != "-";
        hits[stream]    = frames[stream][round] == "H";
        high[stream]    = pins[stream][round] != "0";
        cleared[stream] = pins[stream][round] == "C";
      end
      round_name = $sformatf("%s, round %0d", what, round + 1);

      if (streams != 4'h0) begin
        commit_frames(streams, hits);
        judge_frames(streams, hits, round_name);
      end
      check_value({round_name, ": wake pins against the table"}, wake, high);
      if (cleared != 4'h0)
        wake_clear(cleared);
    end
  endtask

  // One process judges every frame and plays every table, so that the
  // simulator builds these steps once rather than at each call.
  typedef enum int {
    CONFIRM_JUDGE,
    CONFIRM_TABLE,
    CONFIRM_SWEEP,
    CONFIRM_LATE_TEST
  } confirm_kind_t;

  confirm_kind_t confirm_request_kind;
  string         confirm_request_what;
  logic [3:0]    confirm_request_streams;
  logic [3:0]    confirm_request_hits;
  string         confirm_request_frames [STREAMS];
  string         confirm_request_pins [STREAMS];
  bit            confirm_request_busy = 1'b0;

  task automatic finish_frames(input logic [3:0] streams, input logic [3:0] hits, input string what);
    wait (!confirm_request_busy);
    confirm_request_kind    = CONFIRM_JUDGE;
    confirm_request_streams = streams;
    confirm_request_hits    = hits;
    confirm_request_what    = what;
    confirm_request_busy    = 1'b1;
    wait (!confirm_request_busy);
  endtask

  task automatic play_rounds(input string what, input string frames [STREAMS], input string pins [STREAMS]);
    wait (!confirm_request_busy);
    confirm_request_kind   = CONFIRM_TABLE;
    confirm_request_frames = frames;
    confirm_request_pins   = pins;
    confirm_request_what   = what;
    confirm_request_busy   = 1'b1;
    wait (!confirm_request_busy);
  endtask

  task automatic confirm_step(input confirm_kind_t kind);
    wait (!confirm_request_busy);
    confirm_request_kind = kind;
    confirm_request_busy = 1'b1;
    wait (!confirm_request_busy);
  endtask

  // Scores, thresholds, staged features and RUN
  task automatic confirm_setup(input string what);
    logic [7:0] data[$];

    wait_clear_done(what);
    data = {8'h00, 8'h00, 8'h80, 8'h00, 8'hFF, 8'hFF, 8'h7F};
    spi_write(REG_CLASS_THRESHOLD, data);
    data = {};
    repeat (8)
      data.push_back(8'h00);
    for (int stream = 0; stream < STREAMS; stream++) begin
      spi_write(accumulator_address(32 * stream + 24, 0, 0), data);
      write_features(stream, stream);
    end
    write_masks();
    spi_write_byte(REG_CONTROL, CONTROL_RUN);
  endtask

  task automatic check_pins_hold(input string what);
    wait_cycles(1000);
    check_wake(what);
  endtask

  // ================================================================
  // Write of WAKE at the decision
  // ================================================================

  // The write is moved one clk cycle a step across the end of a frame of
  // stream 0 that reaches N. The pin must rise at every step, because a
  // write in the decision cycle leaves the bit at 1, and it may fall only
  // where the write lands later. The frames are alike (staged features
  // unchanged, commit on a clk edge), so the decision keeps its cycle.
  localparam int SWEEP_STEPS = 9;

  bit pin_seen_high;

  always @(negedge clk)
    if (wake[0])
      pin_seen_high = 1'b1;

  task automatic aligned_commit(output realtime commit_time);
    wait_cycles(20);
    @(posedge clk);
    commit_time = $realtime;
    commit_frames(4'h1, 4'h1);
  endtask

  task automatic sweep_clear_at_decision();
    realtime commit_time;
    realtime write_time;
    realtime rise_after_commit;
    realtime fall_after_write;
    realtime start_offset;
    bit      kept;
    int      kept_steps;
    int      cleared_steps;

    // Frames without new features until no replay is left
    repeat (3) begin
      commit_frames(4'h1, 4'h1);
      judge_frames(4'h1, 4'h1, "frame before the sweep");
      wake_clear(4'h1);
    end

    // Decision time after the commit, and write time to the falling pin
    aligned_commit(commit_time);
    @(posedge wake[0]);
    rise_after_commit = $realtime - commit_time;
    judge_frames(4'h1, 4'h1, "decision time of the sweep");
    wait_cycles(20);
    @(posedge clk);
    write_time = $realtime;
    wake_may_fall = 4'h1;
    fork
      spi_write_byte(REG_WAKE, 8'h01);
      begin
        @(negedge wake[0]);
        fall_after_write = $realtime - write_time;
      end
    join
    wait_cycles(8);
    wake_may_fall = 4'h0;
    wake_expected[0] = 1'b0;
    $display("sweep: pin rises %0.0f ns after the commit, falls %0.0f ns after the start of a write of WAKE",
             rise_after_commit, fall_after_write);

    kept_steps = 0;
    cleared_steps = 0;
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      start_offset = rise_after_commit - fall_after_write + real'(step - SWEEP_STEPS / 2) * period_ns;
      aligned_commit(commit_time);
      pin_seen_high = 1'b0;
      if (commit_time + start_offset < $realtime) begin
        fail($sformatf("sweep step %0d: write due %0.0f ns after the commit, before the commit ended", step,
                       start_offset));
        return;
      end
      #(commit_time + start_offset - $realtime);
      wake_may_fall = 4'h1;
      spi_write_byte(REG_WAKE, 8'h01);
      wait_frames(4'h1, $sformatf("sweep step %0d", step));
      wake_may_fall = 4'h0;

      kept = wake[0];
      check_true($sformatf("sweep step %0d: the frame at N left the pin low (write %0.0f ns after the commit)",
                           step, start_offset), pin_seen_high);
      check_true($sformatf("sweep step %0d: pin kept although an earlier step cleared it", step),
                 !kept || cleared_steps == 0);
      if (kept)
        kept_steps++;
      else
        cleared_steps++;
      run_length[0]++;
      wake_expected[0] = kept;
      hits_expected[0] = HITS_OF_HIT;
      frames_counted++;
      check_wake($sformatf("sweep step %0d", step));
      if (kept)
        wake_clear(4'h1);
    end
    $display("sweep: %0d steps kept the pin, %0d cleared it", kept_steps, cleared_steps);
    check_true("sweep did not cross the decision", kept_steps > 0 && cleared_steps > 0);
  endtask

  // ================================================================
  // Memory test late in a frame
  // ================================================================

  // Memory tests whose Update-DR falls 110 to 190 ns before the decision
  // of an alike frame, so that they start while its wake rows are read.
  // Every such frame must be dropped with no decision. Closer to the
  // decision the frame's end is not defined to the cycle, and those
  // starts are left out.
  localparam int LATE_STEPS = 9;

  task automatic memory_test_late_in_frame();
    logic [7:0]   data[$];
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
    bist_result_t result;
    bit           done;

    // Decision time of a frame after a clear, and Update-DR after the
    // start of a scan
    confirm_write(8'h00);
    mask_written[0] = MASK_HIT;
    write_masks();
    bist_run("clear before the late memory tests", bist_cycles);
    model_clear();
    confirm_setup("clear before the late memory tests");
    aligned_commit(commit_time);
    @(posedge wake[0]);
    rise_after_commit = $realtime - commit_time;
    judge_frames(4'h1, 4'h1, "decision time of the late memory tests");
    wake_clear(4'h1);

    // A miss leaves WAKE_HITS at 0, where a dropped frame must leave it
    commit_frames(4'h1, 4'h0);
    judge_frames(4'h1, 4'h0, "miss before the late memory tests");
    mask_written[0] = MASK_HIT;
    write_masks();
    setup_write(11'h7FF, previous);
    tap_load_ir(IR_BIST);
    wait_cycles(20);
    @(posedge clk);
    scan_start = $realtime;
    tap_dr(BIST_BITS, 128'h0, shifted, capture_time, update_time);
    update_after_start = update_time - scan_start;
    bist_run("clear before the late memory tests", bist_cycles);
    model_clear();
    confirm_setup("clear before the late memory tests");
    $display("late memory tests: decision %0.0f ns after the commit, Update-DR %0.0f ns after the scan start",
             rise_after_commit, update_after_start);

    for (int step = 0; step < LATE_STEPS; step++) begin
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
          commit_frames(4'h1, 4'h1);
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
      wake_may_rise = 4'h0;
      model_clear();
      wait_clear_done($sformatf("late memory test %0d", step));
      expect_byte(REG_PENDING, 8'h00, 8'hFF, $sformatf("PENDING after late memory test %0d", step));
      spi_read(REG_FRAMES, 4, data);
      check_value($sformatf("late memory test %0d: FRAMES with the frame dropped", step),
                  {data[3], data[2], data[1], data[0]}, frames_counted);
      check_wake($sformatf("late memory test %0d, %0.0f ns ahead of the decision", step, lead));
      confirm_setup($sformatf("late memory test %0d", step));
    end
  endtask

  initial begin : confirm_engine
    forever begin
      wait (confirm_request_busy);
      case (confirm_request_kind)
        CONFIRM_JUDGE: judge_frames(confirm_request_streams, confirm_request_hits, confirm_request_what);
        CONFIRM_TABLE: play_table(confirm_request_what, confirm_request_frames, confirm_request_pins);
        CONFIRM_SWEEP: sweep_clear_at_decision();
        default:       memory_test_late_in_frame();
      endcase
      confirm_request_busy = 1'b0;
    end
  end

  // ================================================================
  // Test: wake confirmation
  // ================================================================

  initial begin : test_confirm
    logic [127:0] shifted;
    logic [7:0]   data[$];
    logic [7:0]   patterns[$];
    logic [7:0]   value;
    logic [7:0]   setting;
    string        frames [STREAMS];
    string        pins [STREAMS];
    longint       bist_cycles;
    int           needed;
    int           rounds;

    wait (test_chosen);
    if (test_name == "confirm") begin
      start_watchdog(20000.0);
      model_reset();
      power_up();

      $display("%0.1f us: revision codes and WAKE_CONFIRM at reset", $realtime / 1000.0);
      expect_byte(REG_REVISION, 8'h02, 8'hFF, "REVISION of release 1.2");
      tap_scan(32, 128'h0, shifted);
      check_value("IDCODE of release 1.2", shifted[31:0], 32'h24B57001);
      check_value("IDCODE version field", shifted[31:28], 4'h2);
      tap_load_ir(IR_IDCODE);
      tap_scan(32, 128'h0, shifted);
      check_value("IDCODE through its instruction", shifted[31:0], IDCODE_VALUE);
      spi_read(REG_THRESHOLD + 24'd4, 5, data);
      foreach (data[i])
        check_byte($sformatf("register 0x%02h after rst_n", 8'h0C + i), data[i], 8'h00);

      confirm_setup("confirm");
      wake_watch = 1'b1;

      $display("%0.1f us: N = 1 from reset", $realtime / 1000.0);
      frames = '{"HHMH", "MHHM", "H-MH", "MMMM"};
      pins   = '{"CC01", "0CC0", "C001", "0000"};
      play_rounds("N = 1 from reset", frames, pins);
      wake_clear(4'hF);

      $display("%0.1f us: WAKE_CONFIRM read-back", $realtime / 1000.0);
      patterns = {8'hFF, 8'hA5, 8'h5A, 8'hE4, 8'h1B, 8'h00};
      foreach (patterns[i])
        confirm_write(patterns[i]);
      data = {8'h3C, 8'hFF, 8'hFF};
      spi_write(REG_WAKE_CONFIRM, data);
      spi_read(REG_THRESHOLD + 24'd4, 5, data);
      check_byte("THRESHOLD4 beside a burst to 0x0D", data[0], 8'h00);
      check_byte("WAKE_CONFIRM written in a burst", data[1], 8'h3C);
      check_byte("0x0E written in a burst", data[2], 8'h00);
      check_byte("0x0F written in a burst", data[3], 8'h00);
      check_byte("SCALE0 beside a burst to 0x0F", data[4], 8'h00);
      spi_write_byte(24'h00000E, 8'hFF);
      spi_write_byte(24'h00000F, 8'hFF);
      expect_byte(24'h00000E, 8'h00, 8'hFF, "0x0E after a write");
      expect_byte(24'h00000F, 8'h00, 8'hFF, "0x0F after a write");
      expect_byte(REG_WAKE_CONFIRM, 8'h3C, 8'hFF, "WAKE_CONFIRM after writes to 0x0E and 0x0F");
      tap_reset(TRST_MIN_NS);
      expect_byte(REG_WAKE_CONFIRM, 8'h3C, 8'hFF, "WAKE_CONFIRM after jtag_trst_n");

      $display("%0.1f us: one field a stream, frames of all four interleaved", $realtime / 1000.0);
      confirm_write(8'hE4);
      frames = '{"MHHHH", "MHHHH", "MHHHH", "MHHHH"};
      pins   = '{"01111", "00111", "00011", "00001"};
      play_rounds("one field a stream", frames, pins);
      wake_clear(4'hF);

      // Frames of other streams neither extend nor end a run
      $display("%0.1f us: interleaved streams", $realtime / 1000.0);
      confirm_write(8'b11_00_01_10);
      frames = '{"MH--H--H", "MHM-HHH-", "M-HHM-H-", "MHH-HH-M"};
      pins   = '{"00000001", "00000111", "00CC00C0", "00000111"};
      play_rounds("interleaved streams", frames, pins);
      wake_clear(4'hF);

      // Each stream takes N = 1 to 4 in turn. A run of N - 1 hits is
      // broken by a miss, the next N - 1 hits still leave the pin low,
      // and one more raises it.
      $display("%0.1f us: N = 1 to 4 on every stream", $realtime / 1000.0);
      for (int rotation = 0; rotation < 4; rotation++) begin
        setting = 8'h00;
        rounds = 0;
        for (int stream = 0; stream < STREAMS; stream++) begin
          needed = (stream + rotation) % 4 + 1;
          setting[2*stream +: 2] = 2'(needed - 1);
          if (2 * needed + 1 > rounds)
            rounds = 2 * needed + 1;
        end
        for (int stream = 0; stream < STREAMS; stream++) begin
          needed = (stream + rotation) % 4 + 1;
          frames[stream] = "M";
          pins[stream] = "0";
          repeat (needed - 1) begin
            frames[stream] = {frames[stream], "H"};
            pins[stream] = {pins[stream], "0"};
          end
          frames[stream] = {frames[stream], "M"};
          pins[stream] = {pins[stream], "0"};
          repeat (needed - 1) begin
            frames[stream] = {frames[stream], "H"};
            pins[stream] = {pins[stream], "0"};
          end
          frames[stream] = {frames[stream], "H"};
          pins[stream] = {pins[stream], "1"};
          while (frames[stream].len() < rounds) begin
            frames[stream] = {frames[stream], "-"};
            pins[stream] = {pins[stream], "1"};
          end
        end
        confirm_write(setting);
        play_rounds($sformatf("WAKE_CONFIRM 0x%02h, one frame short", setting), frames, pins);
        wake_clear(4'hF);
      end

      // The run goes on after the pin has risen, so every later frame of
      // an unbroken run sets the pin again once it has been cleared. Ten
      // frames take a run past any short counter.
      $display("%0.1f us: pin cleared in unbroken runs", $realtime / 1000.0);
      confirm_write(8'b10_00_01_11);
      frames = '{"MHHHHHHHHHH", "MHHHHMHHHHH", "MHHMHHMHHMH", "MHHHHHHHHHH"};
      pins   = '{"0000CCCCCCC", "00CCC00CCCC", "0CC0CC0CC0C", "000CCCCCCCC"};
      play_rounds("cleared in an unbroken run", frames, pins);

      // A write of WAKE while a frame is processed. Below N the write
      // clears the bit and the frame still counts in the run, at N the
      // frame sets the bit again. New features make the frames long
      // enough for the write and a STATUS read to fall inside them.
      $display("%0.1f us: WAKE written in a frame", $realtime / 1000.0);
      confirm_write(8'b00_00_00_01);
      frames = '{"MHH", "M--", "M--", "M--"};
      pins   = '{"001", "000", "000", "000"};
      play_rounds("before WAKE is written in a frame", frames, pins);
      confirm_write(8'b00_00_00_11);
      check_pins_hold("N of stream 0 raised to 4 with its pin high");
      write_features(0, 11);
      commit_frames(4'h1, 4'h1);
      wake_clear(4'h1);
      expect_byte(REG_STATUS, STATUS_BUSY, STATUS_BUSY, "frame in progress after the write of WAKE, run 3 of 4");
      finish_frames(4'h1, 4'h1, "WAKE written in a frame below N");
      check_value("pin cleared in a frame below N", wake[0], 1'b0);
      write_features(0, 12);
      commit_frames(4'h1, 4'h1);
      finish_frames(4'h1, 4'h1, "frame after a clear below N");
      check_value("pin after the frame that reaches N", wake[0], 1'b1);
      write_features(0, 13);
      commit_frames(4'h1, 4'h1);
      wake_clear(4'h1);
      expect_byte(REG_STATUS, STATUS_BUSY, STATUS_BUSY, "frame in progress after the write of WAKE, run 5 of 4");
      finish_frames(4'h1, 4'h1, "WAKE written in a frame at N");
      check_value("pin set again by the frame at N", wake[0], 1'b1);
      wake_clear(4'hF);
      confirm_step(CONFIRM_SWEEP);

      // No pin moves at the write, and the next frame of each stream is
      // judged against the new N with the run counted so far
      $display("%0.1f us: N lowered and raised in runs", $realtime / 1000.0);
      confirm_write(8'b00_01_11_11);
      frames = '{"MHHH", "MHHH", "M-MH", "M-H-"};
      pins   = '{"0000", "0000", "0000", "0011"};
      play_rounds("before N changes", frames, pins);
      confirm_write(8'b10_11_00_01);
      check_pins_hold("WAKE_CONFIRM changed in the runs");
      check_value("pins after WAKE_CONFIRM changed in the runs", wake, 4'b1000);
      wake_clear(4'h8);
      frames = '{"HMH", "MHH", "HHH", "HH-"};
      pins   = '{"C00", "0C1", "001", "011"};
      play_rounds("after N changes", frames, pins);
      wake_clear(4'hF);

      // The frames committed in the clear wait for its end, and then
      // start new runs
      $display("%0.1f us: CONTROL.CLEAR between frames", $realtime / 1000.0);
      confirm_write(8'hAA);
      frames = '{"MHH", "MHH", "MHH", "MHH"};
      pins   = '{"000", "000", "000", "000"};
      play_rounds("before CONTROL.CLEAR", frames, pins);
      spi_write_byte(REG_CONTROL, CONTROL_RUN | CONTROL_CLEAR);
      model_clear();
      commit_frames(4'hF, 4'hF);
      spi_read(REG_CHIP_ID, 8, data);
      check_byte("STATUS with frames committed in a clear", data[3], STATUS_CLEARING, STATUS_CLEARING | STATUS_BUSY);
      check_byte("PENDING with frames committed in a clear", data[5], 8'h0F);
      finish_frames(4'hF, 4'hF, "first frames after CONTROL.CLEAR");
      expect_byte(REG_WAKE_CONFIRM, 8'hAA, 8'hFF, "WAKE_CONFIRM after CONTROL.CLEAR");
      frames = '{"HH", "HH", "HH", "HH"};
      pins   = '{"01", "01", "01", "01"};
      play_rounds("after CONTROL.CLEAR", frames, pins);
      wake_clear(4'hF);

      // The frame in progress makes its decision, then the clear ends
      // the runs
      $display("%0.1f us: CONTROL.CLEAR in a frame", $realtime / 1000.0);
      confirm_write(8'b00_00_00_01);
      frames = '{"MH", "--", "--", "--"};
      pins   = '{"00", "00", "00", "00"};
      play_rounds("before CONTROL.CLEAR in a frame", frames, pins);
      write_features(0, 14);
      commit_frames(4'h1, 4'h1);
      spi_write_byte(REG_CONTROL, CONTROL_RUN | CONTROL_CLEAR);
      spi_read(REG_CHIP_ID, 8, data);
      check_byte("STATUS after CONTROL.CLEAR in a frame", data[3], STATUS_CLEARING | STATUS_BUSY,
                 STATUS_CLEARING | STATUS_BUSY);
      finish_frames(4'h1, 4'h1, "frame with CONTROL.CLEAR");
      model_clear();
      check_value("pin set by the frame that CONTROL.CLEAR waited for", wake[0], 1'b1);
      wait_clear_done("CONTROL.CLEAR in a frame");
      wake_clear(4'h1);
      frames = '{"HH", "--", "--", "--"};
      pins   = '{"01", "00", "00", "00"};
      play_rounds("after CONTROL.CLEAR in a frame", frames, pins);
      wake_clear(4'hF);

      // RUN cleared in a frame and with frames pending. The runs are kept.
      $display("%0.1f us: RUN cleared in runs", $realtime / 1000.0);
      confirm_write(8'b00_00_01_11);
      frames = '{"MH", "MH", "--", "--"};
      pins   = '{"00", "00", "00", "00"};
      play_rounds("before RUN is cleared", frames, pins);
      write_features(0, 15);
      commit_frames(4'h1, 4'h1);
      spi_write_byte(REG_CONTROL, 8'h00);
      expect_byte(REG_STATUS, STATUS_BUSY, STATUS_BUSY, "frame in progress after RUN was cleared");
      finish_frames(4'h1, 4'h1, "frame in which RUN was cleared");
      commit_frames(4'h3, 4'h3);
      wait_cycles(3000);
      spi_read(REG_CHIP_ID, 8, data);
      check_byte("STATUS with RUN cleared", data[3], 8'h00, STATUS_BUSY);
      check_byte("PENDING with RUN cleared", data[5], 8'h03);
      check_value("pins with frames pending and RUN cleared", wake, 4'h0);
      spi_write_byte(REG_CONTROL, CONTROL_RUN);
      finish_frames(4'h3, 4'h3, "frames after RUN is set again");
      frames = '{"H", "-", "-", "-"};
      pins   = '{"1", "1", "0", "0"};
      play_rounds("after RUN is set again", frames, pins);
      wake_clear(4'hF);

      // The pending frame of stream 0 would reach N. The test drops it
      // without a decision and its clear ends every run, while WAKE,
      // WAKE_HITS and WAKE_CONFIRM keep their values.
      $display("%0.1f us: memory test in runs", $realtime / 1000.0);
      confirm_write(8'b11_00_01_10);
      frames = '{"MHH", "MHH", "MHM", "MHH"};
      pins   = '{"000", "001", "0C0", "000"};
      play_rounds("before the memory test", frames, pins);
      spi_write_byte(REG_CONTROL, 8'h00);
      commit_frames(4'h1, 4'h1);
      expect_byte(REG_PENDING, 8'h01, 8'hFF, "PENDING before the memory test");
      bist_run("memory test in runs", bist_cycles);
      wake_may_rise = 4'h0;
      model_clear();
      wait_clear_done("memory test in runs");
      expect_byte(REG_PENDING, 8'h00, 8'hFF, "PENDING after the memory test");
      expect_byte(REG_WAKE_CONFIRM, 8'b11_00_01_10, 8'hFF, "WAKE_CONFIRM after the memory test");
      check_wake("after the memory test");
      confirm_setup("after the memory test");
      wake_clear(4'hF);
      frames = '{"HHHH", "HH--", "H---", "HHHH"};
      pins   = '{"0011", "0111", "1111", "0001"};
      play_rounds("after the memory test", frames, pins);
      wake_clear(4'hF);
      confirm_step(CONFIRM_LATE_TEST);

      // The first access starts in the cycle in which the chip leaves
      // reset, two clk edges after rst_n rises
      $display("%0.1f us: rst_n in runs", $realtime / 1000.0);
      confirm_write(8'b11_01_00_10);
      frames = '{"MHH", "MH-", "MHH", "MHH"};
      pins   = '{"000", "011", "001", "000"};
      play_rounds("before rst_n", frames, pins);
      rst_n = 1'b0;
      #(RST_MIN_NS);
      check_value("pins in rst_n", wake, 4'h0);
      rst_n = 1'b1;
      @(posedge clk);
      @(posedge clk);
      model_reset();
      check_value("pins after rst_n", wake, 4'h0);
      spi_read(REG_CHIP_ID, 16, data);
      foreach (data[i])
        if (reset_value(8'(i), value))
          check_byte($sformatf("register 0x%02h first after rst_n in runs", i), data[i], value);
      check_byte("WAKE_CONFIRM first after rst_n in runs", data[13], 8'h00);
      spi_read(REG_WAKE_MASK, 16, data);
      foreach (data[i])
        check_byte($sformatf("register 0x%02h after rst_n in runs", 8'h18 + i), data[i], 8'h00);
      confirm_setup("rst_n in runs");
      confirm_write(8'b00_00_00_10);
      frames = '{"HHH", "H--", "MH-", "---"};
      pins   = '{"001", "111", "011", "000"};
      play_rounds("after rst_n", frames, pins);
      wake_clear(4'hF);
      wake_watch = 1'b0;

      // The decisions of the 1.1 case file with N back at 1
      $display("%0.1f us: events with WAKE_CONFIRM written back to 0", $realtime / 1000.0);
      restore_registers();
      expect_byte(REG_WAKE_CONFIRM, 8'h00, 8'hFF, "WAKE_CONFIRM restored");
      run_scenario("events", 1'b0, 0, 6);

      finish_run();
    end
  end
