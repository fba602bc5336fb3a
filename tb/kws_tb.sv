// ------------------------------------------------------------------
// kws_tb.sv    Self-checking chip testbench
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module kws_tb;

  import kws_tb_pkg::*;

  `include "kws_tb_host.svh"

  string test_name;
  bit    test_chosen = 1'b0;

  // ================================================================
  // Host-side knowledge of the chip
  // ================================================================

  // Weights are only changed by the host and by the memory test, so the
  // bench can predict every weight byte.
  logic [7:0]       weight_shadow [4 * 8192];
  int               commits_written = 0;
  bit               scenario_bist_done = 1'b0;

  task automatic clear_weight_shadow();
    foreach (weight_shadow[i])
      weight_shadow[i] = 8'h00;
  endtask

  task automatic note_write(input logic [23:0] address, input logic [7:0] value);
    if (address >= WEIGHT_BASE && address < WEIGHT_BASE + 4 * WEIGHT_BANK_BYTES)
      weight_shadow[address - WEIGHT_BASE] = value;
    if (address == REG_COMMIT)
      commits_written += $countones(value[3:0]);
  endtask

  task automatic host_write(input logic [23:0] address, input logic [7:0] data[$]);
    foreach (data[i])
      note_write(address + 24'(i), data[i]);
    spi_write(address, data);
  endtask

  task automatic host_write_byte(input logic [23:0] address, input logic [7:0] value);
    logic [7:0] data[$];

    data = {value};
    host_write(address, data);
  endtask

  task automatic expect_weight_word(input int bank, input int word, input string what);
    logic [7:0] data[$];
    int         index;

    spi_read(weight_address(bank, word, 0), 8, data);
    for (int lane = 0; lane < 8; lane++) begin
      index = bank * 8192 + word * 8 + lane;
      check_byte($sformatf("%s weight bank %0d word %0d byte %0d", what, bank, word, lane),
                 data[lane], weight_shadow[index]);
    end
  endtask

  // ================================================================
  // Counters
  // ================================================================

  typedef logic [5:0][31:0] counters_t;

  localparam int FRAMES_INDEX        = 0;
  localparam int COLUMNS_INDEX       = 1;
  localparam int COLUMN_CYCLES_INDEX = 2;
  localparam int BEATS_INDEX         = 3;
  localparam int HOST_SLOTS_INDEX    = 4;
  localparam int SKIPS_INDEX         = 5;

  task automatic read_counters(output counters_t counters);
    logic [7:0] data[$];

    spi_read(REG_FRAMES, COUNTER_BYTES, data);
    for (int i = 0; i < 6; i++)
      counters[i] = {data[4*i+3], data[4*i+2], data[4*i+1], data[4*i]};
    if (host_slots_snapshot_known)
      check_value("HOST_SLOTS against the host's weight and accumulator bytes", counters[HOST_SLOTS_INDEX],
                  128'(host_slots_at_snapshot));
  endtask

  task automatic print_counters(input counters_t counters);
    $display("counters: frames %0d, columns %0d, column cycles %0d, beats %0d, host slots %0d, skips %0d",
             counters[FRAMES_INDEX], counters[COLUMNS_INDEX], counters[COLUMN_CYCLES_INDEX],
             counters[BEATS_INDEX], counters[HOST_SLOTS_INDEX], counters[SKIPS_INDEX]);
  endtask

  // A column of layers 0 to 3 is six beats issued in six cycles, and the
  // column may be counted before its last beat.
  task automatic check_counter_bounds(input counters_t counters, input string what);
    longint columns;
    longint column_cycles;

    columns = counters[COLUMNS_INDEX];
    column_cycles = counters[COLUMN_CYCLES_INDEX];
    check_true($sformatf("%s: COLUMN_CYCLES %0d below six per column (%0d columns)", what, column_cycles, columns),
               column_cycles + 6 >= 6 * columns);
    check_true($sformatf("%s: FRAMES %0d above the %0d frames committed", what, counters[FRAMES_INDEX],
                         commits_written), counters[FRAMES_INDEX] <= commits_written);
  endtask

  // With no frame in progress every counted column has taken its six
  // cycles, and the rate may not exceed its limit of 6.0.
  task automatic report_column_rate();
    logic [7:0] data[$];
    counters_t  counters;
    longint     column_cycles;
    longint     beat_cycles;
    real        rate;
    bit         at_rest;

    spi_read(REG_CHIP_ID, 8, data);
    at_rest = (data[3] & STATUS_BUSY) == 8'h00 && data[5][3:0] == 4'h0;
    read_counters(counters);
    print_counters(counters);
    check_counter_bounds(counters, "COUNTERS");
    check_true("COUNTERS: no column was issued", counters[COLUMNS_INDEX] != 0);
    column_cycles = counters[COLUMN_CYCLES_INDEX];
    beat_cycles = COLUMN_BEATS * longint'(counters[COLUMNS_INDEX]);
    check_true($sformatf("COUNTERS: COLUMN_CYCLES %0d over six a column (%0d columns), rate above 6.0",
                         column_cycles, counters[COLUMNS_INDEX]), column_cycles <= beat_cycles);
    if (at_rest)
      check_true($sformatf("COUNTERS: COLUMN_CYCLES %0d at rest, not six a column (%0d columns)",
                           column_cycles, counters[COLUMNS_INDEX]), column_cycles >= beat_cycles);
    if (counters[COLUMNS_INDEX] != 0) begin
      rate = real'(counters[COLUMN_CYCLES_INDEX]) / real'(counters[COLUMNS_INDEX]);
      $display("FIGURE column_cycles %0.3f", rate);
    end
  endtask

  // ================================================================
  // Reads beside a running engine
  // ================================================================

  bit        background_enabled = 1'b0;
  int        background_step    = 0;
  int        background_busy    = 0;
  int        background_kinds [8];
  counters_t background_counters;
  bit        background_counters_valid = 1'b0;

  task automatic background_read();
    logic [7:0] data[$];
    logic [7:0] status;
    counters_t  counters;
    int         kind;
    int         word;
    int         row;

    kind = background_step % 8;
    background_step++;
    background_kinds[kind]++;

    case (kind)
      0, 1, 2, 3: begin
        word = $urandom_range(0, 1023);
        expect_weight_word(kind, word, "engine running:");
      end
      4: begin
        word = $urandom_range(0, 1023);
        spi_read(history_address(word, 0), 8, data);
      end
      5: begin
        row = $urandom_range(0, 255);
        spi_read(accumulator_address(row, 0, 0), 32, data);
      end
      6: begin
        read_counters(counters);
        if (background_counters_valid)
          for (int i = 0; i < 6; i++)
            check_true($sformatf("counter %0d went back from %0d to %0d", i, background_counters[i], counters[i]),
                       counters[i] >= background_counters[i]);
        check_counter_bounds(counters, "engine running");
        background_counters = counters;
        background_counters_valid = 1'b1;
      end
      default: begin
        spi_read(REG_CHIP_ID, 8, data);
      end
    endcase

    spi_read_byte(REG_STATUS, status);
    if (status & STATUS_BUSY)
      background_busy++;
  endtask

  // ================================================================
  // Scenario files
  // ================================================================

  logic [63:0] scenario [SCENARIO_DEPTH];

  // Case files of the reference model; +cases=DIR reads them from
  // elsewhere
  string cases_dir = "tests/cases";

  initial
    void'($value$plusargs("cases=%s", cases_dir));

  // Runs CASES/NAME.hex. skip_bist leaves out the leading memory
  // test when the bench has just run one; stop_commits and stop_marks end
  // the scenario early after that many commits or MARK operations.
  string scenario_request_name;
  bit    scenario_request_skip_bist;
  int    scenario_request_stop_commits;
  int    scenario_request_stop_marks;
  bit    scenario_request_busy = 1'b0;

  task automatic run_scenario(input string name, input bit skip_bist = 1'b0, input int stop_commits = 0,
                              input int stop_marks = 0);
    wait (!scenario_request_busy);
    scenario_request_name         = name;
    scenario_request_skip_bist    = skip_bist;
    scenario_request_stop_commits = stop_commits;
    scenario_request_stop_marks   = stop_marks;
    scenario_request_busy         = 1'b1;
    wait (!scenario_request_busy);
  endtask

  initial begin : scenario_engine
    forever begin
      wait (scenario_request_busy);
      play_scenario(scenario_request_name, scenario_request_skip_bist, scenario_request_stop_commits,
                    scenario_request_stop_marks);
      scenario_request_busy = 1'b0;
    end
  end

  task automatic play_scenario(input string name, input bit skip_bist, input int stop_commits, input int stop_marks);
    string       path;
    logic [7:0]  op;
    logic [23:0] address;
    logic [31:0] argument;
    logic [7:0]  data[$];
    logic [7:0]  read_data[$];
    logic [7:0]  masks[$];
    logic [7:0]  expected[$];
    logic [7:0]  value;
    longint      start;
    longint      bist_cycles;
    int          pc;
    int          count;
    int          marks;
    int          mark;
    int          commits_at_start;
    bit          bist_skipped;

    path = {cases_dir, "/", name, ".hex"};
    foreach (scenario[i])
      scenario[i] = '0;
    $readmemh(path, scenario);
    if (scenario[0][63:56] == OP_END) begin
      fail($sformatf("scenario %s is empty or missing", path));
      return;
    end
    $display("scenario %s", path);

    commits_at_start = commits_written;
    bist_skipped = 1'b0;
    marks = 0;
    mark = -1;
    pc = 0;

    while (pc < SCENARIO_DEPTH) begin
      op       = scenario[pc][63:56];
      address  = scenario[pc][55:32];
      argument = scenario[pc][31:0];

      case (op)
        OP_END: begin
          break;
        end

        OP_WRITE: begin
          data = {argument[7:0]};
          count = 1;
          while (pc + count < SCENARIO_DEPTH && count < 256
                 && scenario[pc+count][63:56] == OP_WRITE
                 && scenario[pc+count][55:32] == address + 24'(count)
                 && address + 24'(count) != REG_COMMIT) begin
            data.push_back(scenario[pc+count][7:0]);
            count++;
          end
          host_write(address, data);
          pc += count;
          if (stop_commits != 0 && commits_written - commits_at_start >= stop_commits)
            break;
        end

        OP_EXPECT: begin
          masks = {argument[15:8]};
          expected = {argument[7:0]};
          count = 1;
          while (pc + count < SCENARIO_DEPTH && count < 256
                 && scenario[pc+count][63:56] == OP_EXPECT
                 && scenario[pc+count][55:32] == address + 24'(count)) begin
            masks.push_back(scenario[pc+count][15:8]);
            expected.push_back(scenario[pc+count][7:0]);
            count++;
          end
          spi_expect(address, expected, masks, $sformatf("%s op %0d (after mark %0d)", name, pc, mark));
          pc += count;
        end

        OP_POLL: begin
          start = cycle_count;
          forever begin
            if (background_enabled)
              background_read();
            spi_read_byte(address, value);
            if ((value & argument[15:8]) == argument[7:0]) begin
              check_count++;
              break;
            end
            if (cycle_count - start > longint'(argument[31:16]) * 1000) begin
              fail($sformatf("%s op %0d (after mark %0d): 0x%06h reads 0x%02h, waited for 0x%02h under mask 0x%02h",
                             name, pc, mark, address, value, argument[7:0], argument[15:8]));
              break;
            end
          end
          pc++;
        end

        OP_BIST: begin
          if (skip_bist && !bist_skipped) begin
            bist_skipped = 1'b1;
          end
          else begin
            bist_run($sformatf("%s memory test", name), bist_cycles);
            clear_weight_shadow();
          end
          scenario_bist_done = 1'b1;
          pc++;
        end

        OP_MARK: begin
          mark = argument;
          marks++;
          pc++;
          if (stop_marks != 0 && marks > stop_marks)
            break;
        end

        OP_COUNTERS: begin
          report_column_rate();
          pc++;
        end

        OP_RESET: begin
          chip_reset(RST_MIN_NS);
          pc++;
        end

        default: begin
          fail($sformatf("%s op %0d: unknown operation 0x%02h", name, pc, op));
          break;
        end
      endcase
    end

    $display("scenario %s: %0d operations, last mark %0d, %0d cycles so far", name, pc, mark, cycle_count);
  endtask

  // ================================================================
  // Shared steps
  // ================================================================

  task automatic wait_clear_done(input string what);
    poll_byte(REG_STATUS, STATUS_CLEARING, 8'h00, 2000, {what, ": clear after reset"});
  endtask

  // Every register that the host can set, back to its reset value.
  task automatic restore_registers();
    logic [7:0] zeros[$];

    zeros = {};
    repeat (24)
      zeros.push_back(8'h00);
    spi_write(REG_THRESHOLD, zeros);
    zeros = {};
    repeat (64)
      zeros.push_back(8'h00);
    spi_write(REG_CLASS_THRESHOLD, zeros);
    spi_write_byte(REG_CONTROL, 8'h00);
    spi_write_byte(REG_OVERRUN, 8'h0F);
    spi_write_byte(REG_WAKE, 8'h0F);
    spi_write_byte(REG_WAKE_MISSED, 8'h0F);
    spi_write_byte(REG_FRAMES, 8'h00);
  endtask

  task automatic write_features(input int stream, input int seed);
    logic [7:0] data[$];

    data = {};
    for (int feature = 0; feature < FEATURES; feature++)
      data.push_back(8'((feature * 7 + seed * 13) & 8'h7F));
    host_write(staging_address(stream, 0), data);
  endtask

  task automatic check_register_reset_values(input string what);
    logic [7:0] data[$];
    logic [7:0] value;

    spi_read(REG_CHIP_ID, 256, data);
    for (int offset = 0; offset < 256; offset++)
      if (reset_value(8'(offset), value))
        check_byte($sformatf("%s: register 0x%02h", what, offset), data[offset], value);
  endtask

  // ================================================================
  // Test: sustained dense workload
  // ================================================================

  initial begin : test_workload
    wait (test_chosen);
    if (test_name == "workload") begin
      start_watchdog(60000.0);
      // Every layer of the dense scenario ends on its queue (spec 4.3)
      pin_require_exact = 1'b1;
      power_up();
      run_scenario("dense");

      finish_run();
    end
  end

  // ================================================================
  // Test: isolated event and silent frames
  // ================================================================

  initial begin : test_events
    wait (test_chosen);
    if (test_name == "events") begin
      start_watchdog(60000.0);
      power_up();
      run_scenario("events");

      finish_run();
    end
  end

  // ================================================================
  // Test: random sparse traffic on all streams
  // ================================================================

  initial begin : test_multi
    wait (test_chosen);
    if (test_name == "multi") begin
      start_watchdog(60000.0);
      power_up();
      run_scenario("multi");

      finish_run();
    end
  end

  // ================================================================
  // Test: host memory access, also beside a dense load
  // ================================================================

  // Waits from a CONTROL.CLEAR write to a one-byte history read, whose
  // fetch then lands 1,020 to 1,045 cycles after the clear request, at
  // the end of a clear of about 1,030 cycles.
  localparam realtime CLEAR_SWEEP_START_NS = 8800.0;
  localparam int      CLEAR_SWEEP_STEPS    = 25;

  initial begin : test_hostmem
    logic [7:0] data[$];
    logic [7:0] value;

    wait (test_chosen);
    if (test_name == "hostmem") begin
      start_watchdog(90000.0);
      power_up();
      run_scenario("hostmem");

      chip_reset(4.0 * RST_MIN_NS);
      for (int i = 0; i < 8; i++)
        background_kinds[i] = 0;
      background_enabled = 1'b1;
      run_scenario("dense");
      background_enabled = 1'b0;

      $display("reads beside the engine: %0d, with STATUS.BUSY after them: %0d", background_step, background_busy);
      for (int i = 0; i < 8; i++)
        check_true($sformatf("read kind %0d beside the engine ran %0d times", i, background_kinds[i]),
                   background_kinds[i] >= 2);
      check_true("no read beside the engine saw BUSY", background_busy > 0);

      // history reads beside a clear of the filled rings
      spi_write_byte(REG_CONTROL, CONTROL_CLEAR);
      spi_read(history_address(0, 0), 40, data);
      wait_clear_done("clear beside history reads");
      spi_read(history_address(0, 0), 8 * 256, data);
      foreach (data[i])
        check_byte($sformatf("history word %0d byte %0d after a clear beside reads", i / 8, i % 8), data[i], 8'h00);

      // one history read a clk cycle later at each step across the end of a clear
      for (int step = 0; step < CLEAR_SWEEP_STEPS; step++) begin
        spi_write_byte(history_address(1023, 7), 8'hA5);
        spi_write_byte(REG_CONTROL, CONTROL_CLEAR);
        #(CLEAR_SWEEP_START_NS + step * period_ns);
        spi_read_byte(history_address(1023, 7), value);
        wait_clear_done("clear with a read near its end");
        expect_byte(history_address(1023, 7), 8'h00, 8'hFF,
                    $sformatf("history word 1023 after a clear with a read at step %0d", step));
      end

      finish_run();
    end
  end

  // ================================================================
  // Test: SPI protocol corners
  // ================================================================

  initial begin : test_spi
    logic [7:0]  data[$];
    logic [7:0]  old_bytes[$];
    logic [7:0]  pattern[$];
    logic [7:0]  rx[$];
    logic [7:0]  tx[$];
    logic [7:0]  commands[$];
    logic [23:0] address;
    longint      bist_cycles;
    counters_t   counters;

    wait (test_chosen);
    if (test_name == "spi") begin
      start_watchdog(20000.0);
      power_up();

      // reset values and the clear after rst_n
      check_register_reset_values("after rst_n");
      wait_clear_done("spi");
      expect_byte(REG_STATUS, 8'h00, 8'hFF, "STATUS after the clear");

      // memories to known contents
      bist_run("spi memory test", bist_cycles);
      wait_clear_done("spi memory test");

      // read-write registers, and WAKE_MISSED among them with no bit set
      pattern = {};
      for (int offset = 'h08; offset < 'h20; offset++)
        pattern.push_back(8'(offset * 37 + 5));
      spi_write(REG_THRESHOLD, pattern);
      spi_read(REG_THRESHOLD, 24, data);
      for (int i = 0; i < 24; i++) begin
        address = REG_THRESHOLD + 24'(i);
        if (address == REG_WAKE_MISSED)
          check_byte("WAKE_MISSED after a write of ones", data[i], 8'h00);
        else
          check_byte($sformatf("register 0x%02h", address), data[i], pattern[i], ~zero_bits(address));
      end

      pattern = {};
      for (int offset = 'h40; offset < 'h80; offset++)
        pattern.push_back(8'(offset * 11 + 3));
      spi_write(REG_CLASS_THRESHOLD, pattern);
      spi_read(REG_CLASS_THRESHOLD, 64, data);
      for (int i = 0; i < 64; i++) begin
        address = REG_CLASS_THRESHOLD + 24'(i);
        check_byte($sformatf("register 0x%02h", address), data[i], pattern[i], ~zero_bits(address));
      end

      spi_write_byte(REG_CONTROL, 8'h00);
      expect_byte(REG_CONTROL, 8'h00, 8'hFF, "CONTROL");

      // SPARE reads 0 and a write to it changes no register
      expect_byte(REG_SPARE, 8'h00, 8'hFF, "SPARE");
      spi_read(REG_CHIP_ID, 128, old_bytes);
      spi_write_byte(REG_SPARE, 8'hFF);
      spi_read(REG_CHIP_ID, 128, data);
      check_byte("SPARE after a write of 0xFF", data[REG_SPARE[7:0]], 8'h00);
      check_byte("WAKE_CONFIRM beside SPARE", data[REG_WAKE_CONFIRM[7:0]], 8'(REG_WAKE_CONFIRM * 37 + 5));
      check_byte("SCALE0 beside SPARE", data[REG_SCALE[7:0]], 8'(REG_SCALE * 37 + 5));
      for (int offset = 0; offset < 128; offset++)
        check_byte($sformatf("register 0x%02h after a write of SPARE", offset), data[offset],
                   old_bytes[offset]);

      // WAKE_MISSED bits 7 to 4 read 0
      spi_write_byte(REG_WAKE_MISSED, 8'hFF);
      expect_byte(REG_WAKE_MISSED, 8'h00, 8'hFF, "WAKE_MISSED after a write of 0xFF");

      // read-only registers ignore writes
      pattern = {8'h00, 8'hFE};
      spi_write(REG_CHIP_ID, pattern);
      spi_write_byte(REG_STATUS, 8'hFF);
      spi_write_byte(REG_PENDING, 8'hFF);
      pattern = {};
      repeat (8)
        pattern.push_back(8'hFF);
      spi_write(REG_WAKE_HITS, pattern);
      spi_write_byte(REG_FRAMES, 8'h00);
      pattern = {};
      repeat (23)
        pattern.push_back(8'hFF);
      spi_write(REG_FRAMES + 24'd1, pattern);
      spi_read(REG_CHIP_ID, 8, data);
      check_byte("STATUS after a write", data[3], 8'h00);
      check_byte("PENDING after a write", data[5], 8'h00);
      spi_read(REG_WAKE_HITS, 8, data);
      foreach (data[i])
        check_byte($sformatf("WAKE_HITS byte %0d after a write", i), data[i], 8'h00);
      read_counters(counters);
      for (int i = 0; i < 6; i++)
        check_value($sformatf("counter %0d after writes to its bytes", i), counters[i], 0);

      // odd-length writes and reads after an odd number of reads
      spi_write_byte(REG_THRESHOLD, 8'h3C);
      pattern = {8'h11, 8'h22, 8'h33};
      spi_write(REG_THRESHOLD + 24'd1, pattern);
      expect_byte(REG_THRESHOLD, 8'h3C, 8'hFF, "odd write");
      pattern = {8'h91, 8'h92, 8'h93, 8'h94, 8'h95};
      spi_write(REG_WAKE_MASK, pattern);
      expect_byte(REG_THRESHOLD + 24'd1, 8'h11, 8'hFF, "odd write");
      expect_byte(REG_THRESHOLD + 24'd2, 8'h22, 8'hFF, "odd write");
      spi_read(REG_WAKE_MASK, 5, data);
      foreach (data[i])
        check_byte($sformatf("WAKE_MASK byte %0d", i), data[i], pattern[i]);
      spi_read(REG_THRESHOLD + 24'd3, 1, data);
      check_byte("THRESHOLD3 after three single reads", data[0], 8'h33);

      // odd-length writes to every memory kind
      pattern = {8'hA1, 8'hB2, 8'hC3};
      for (int bank = 0; bank < 4; bank++) begin
        host_write(weight_address(bank, 1023, 5), pattern);
        host_write_byte(weight_address(bank, 0, 0), 8'(8'h5A + bank));
      end
      for (int bank = 0; bank < 4; bank++) begin
        expect_weight_word(bank, 1023, "odd write");
        expect_weight_word(bank, 0, "odd write");
      end

      pattern = {8'h01, 8'h80, 8'h7F, 8'hFF, 8'h10};
      spi_write(accumulator_address(255, 7, 0), pattern);
      spi_read(accumulator_address(255, 7, 0), 4, data);
      for (int part = 0; part < 4; part++)
        check_byte($sformatf("accumulator row 255 lane 7 byte %0d", part), data[part],
                   part == 3 ? 8'h00 : pattern[part]);
      spi_read(accumulator_address(255, 6, 0), 4, data);
      for (int part = 0; part < 3; part++)
        check_byte($sformatf("accumulator row 255 lane 6 byte %0d", part), data[part], 8'h00);
      pattern = {8'h21, 8'h43, 8'h65};
      spi_write(accumulator_address(0, 0, 0), pattern);
      spi_read(accumulator_address(0, 0, 0), 32, data);
      for (int part = 0; part < 32; part++)
        check_byte($sformatf("accumulator row 0 byte %0d", part), data[part], part < 3 ? pattern[part] : 8'h00);

      pattern = {8'h0F};
      spi_write(history_address(1023, 7), pattern);
      pattern = {8'hE1, 8'hE2, 8'hE3};
      spi_write(history_address(0, 0), pattern);
      spi_read(history_address(0, 0), 8, data);
      for (int lane = 0; lane < 8; lane++)
        check_byte($sformatf("history word 0 byte %0d", lane), data[lane], lane < 3 ? pattern[lane] : 8'h00);
      expect_byte(history_address(1023, 7), 8'h0F, 8'hFF, "history word 1023");

      // a write changes only its own byte
      pattern = {8'h10, 8'h20, 8'h30, 8'h40, 8'h50, 8'h60, 8'h70, 8'h80};
      host_write(weight_address(2, 500, 0), pattern);
      host_write_byte(weight_address(2, 500, 3), 8'hC4);
      expect_weight_word(2, 500, "single byte write");

      // staging bytes of every stream
      for (int stream = 0; stream < STREAMS; stream++) begin
        pattern = {8'(stream + 1), 8'(stream + 2), 8'(stream + 3)};
        spi_write(staging_address(stream, 37), pattern);
        spi_read(staging_address(stream, 37), 3, data);
        foreach (data[i])
          check_byte($sformatf("staging stream %0d feature %0d", stream, 37 + i), data[i], pattern[i]);
      end

      // back-to-back transactions at the minimum spi_cs_n high time
      for (int i = 0; i < 6; i++) begin
        spi_write_byte(REG_SCALE + 24'(i % 4), 8'(i * 29 + 1));
        expect_byte(REG_SCALE + 24'(i % 4), 8'(i * 29 + 1), 8'hFF, "back-to-back");
      end

      // burst across the end of the register window
      spi_read(24'h0000FC, 8, data);
      for (int i = 4; i < 8; i++)
        check_byte($sformatf("unmapped byte 0x%06h", 24'h0000FC + 24'(i)), data[i], 8'h00);
      pattern = {8'hAA, 8'hBB, 8'hCC};
      spi_write(24'h0000FF, pattern);
      spi_read(24'h0000FF, 3, data);
      foreach (data[i])
        check_byte("unmapped byte after a write", data[i], 8'h00);

      // unknown commands are ignored to the end of the transaction
      commands = {8'h00, 8'h01, 8'h04, 8'h06, 8'h0B, 8'h12, 8'h42, 8'h82, 8'h83, 8'hFF};
      foreach (commands[c]) begin
        tx = {commands[c], 8'h00, 8'h00, REG_THRESHOLD[7:0], 8'hE7, 8'hE7, 8'hE7};
        spi_transfer(tx, SPI_IGNORED, rx);
        address = weight_address(1, 7, 0);
        tx = {commands[c], address[23:16], address[15:8], address[7:0], 8'hE7, 8'hE7};
        spi_transfer(tx, SPI_IGNORED, rx);
      end
      expect_byte(REG_THRESHOLD, 8'h3C, 8'hFF, "THRESHOLD0 after unknown commands");
      expect_byte(REG_THRESHOLD + 24'd1, 8'h11, 8'hFF, "THRESHOLD1 after unknown commands");
      expect_weight_word(1, 7, "after unknown commands");

      // a byte cut short by spi_cs_n is dropped
      for (int bits = 1; bits < 8; bits++) begin
        tx = {8'h02, 8'h00, 8'h00, REG_THRESHOLD[7:0] + 8'd2, 8'(8'h40 + bits), 8'hFF};
        spi_transfer(tx, SPI_WRITE, rx, bits);
        expect_byte(REG_THRESHOLD + 24'd2, 8'(8'h40 + bits), 8'hFF, $sformatf("byte before a cut after %0d bits", bits));
        expect_byte(REG_THRESHOLD + 24'd3, 8'h33, 8'hFF, $sformatf("byte cut after %0d bits", bits));

        address = weight_address(3, 64, 0);
        tx = {8'h02, address[23:16], address[15:8], address[7:0], 8'h00};
        spi_transfer(tx, SPI_WRITE, rx, bits);
        expect_weight_word(3, 64, $sformatf("byte cut after %0d bits", bits));

        tx = {8'h02, 8'h00, 8'h00};
        spi_transfer(tx, SPI_IGNORED, rx, bits);
        tx = {8'h03, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
        spi_transfer(tx, SPI_READ, rx, bits);
        expect_byte(REG_THRESHOLD, 8'h3C, 8'hFF, $sformatf("read after a read cut after %0d bits", bits));
      end

      // commit, pending and overrun
      for (int stream = 0; stream < STREAMS; stream++)
        write_features(stream, stream);
      spi_write_byte(REG_COMMIT, 8'h02);
      commits_written += 1;
      expect_byte(REG_PENDING, 8'h02, 8'hFF, "PENDING after a commit");
      spi_write_byte(staging_address(1, 0), 8'hEE);
      expect_byte(staging_address(1, 0), 8'((0 * 7 + 1 * 13) & 8'h7F), 8'hFF, "refused staging write");
      expect_byte(REG_OVERRUN, 8'h02, 8'hFF, "OVERRUN after a refused staging write");
      spi_write_byte(REG_OVERRUN, 8'h02);
      expect_byte(REG_OVERRUN, 8'h00, 8'hFF, "OVERRUN after W1C");
      spi_write_byte(REG_COMMIT, 8'h02);
      expect_byte(REG_OVERRUN, 8'h02, 8'hFF, "OVERRUN after a second commit");
      expect_byte(REG_PENDING, 8'h02, 8'hFF, "PENDING after a second commit");
      spi_write_byte(staging_address(2, 5), 8'h44);
      expect_byte(staging_address(2, 5), 8'h44, 8'hFF, "staging write of another stream");
      expect_byte(REG_OVERRUN, 8'h02, 8'hFF, "OVERRUN after a write of another stream");
      spi_write_byte(REG_COMMIT, 8'h05);
      commits_written += 2;
      expect_byte(REG_PENDING, 8'h07, 8'hFF, "PENDING after three commits");
      spi_write_byte(REG_OVERRUN, 8'h0F);

      // frames with zero weights complete and wake nothing
      spi_write_byte(REG_FRAMES, 8'h00);
      restore_registers();
      spi_write_byte(REG_CONTROL, CONTROL_RUN);
      poll_byte(REG_PENDING, 8'h0F, 8'h00, 200000, "frames taken");
      poll_byte(REG_STATUS, STATUS_BUSY, 8'h00, 200000, "frames done");
      read_counters(counters);
      check_value("FRAMES after three frames", counters[FRAMES_INDEX], 3);
      expect_byte(REG_WAKE, 8'h00, 8'hFF, "WAKE after frames with zero weights");
      expect_byte(REG_OVERRUN, 8'h00, 8'hFF, "OVERRUN");
      expect_byte(REG_CONTROL, CONTROL_RUN, 8'hFF, "CONTROL with RUN");

      // counters clear on a write of 0x80
      spi_write_byte(REG_FRAMES, 8'h5A);
      read_counters(counters);
      for (int i = 0; i < 6; i++)
        check_value($sformatf("counter %0d after a clear", i), counters[i], 0);

      // CONTROL.CLEAR clears the history and reads 0
      spi_write_byte(REG_CONTROL, 8'h00);
      spi_write_byte(history_address(300, 2), 8'h99);
      expect_byte(history_address(300, 2), 8'h99, 8'hFF, "history before CLEAR");
      spi_write_byte(REG_CONTROL, CONTROL_CLEAR);
      expect_byte(REG_STATUS, STATUS_CLEARING, STATUS_CLEARING, "STATUS.CLEARING after CLEAR");
      expect_byte(REG_CONTROL, 8'h00, 8'hFF, "CONTROL after CLEAR");
      wait_clear_done("CONTROL.CLEAR");
      expect_byte(history_address(300, 2), 8'h00, 8'hFF, "history after CLEAR");
      expect_byte(history_address(1023, 7), 8'h00, 8'hFF, "history after CLEAR");
      expect_weight_word(2, 500, "after CLEAR");

      finish_run();
    end
  end

  // ================================================================
  // Test: resets
  // ================================================================

  // rst_n pulse at a time counted from the fall of spi_cs_n, with a flag
  // that makes the monitor require a silent spi_miso until spi_cs_n rises.
  task automatic reset_in_transaction(input realtime offset_ns, input realtime length_ns);
    wait (spi_cs_n == 1'b0);
    if (cs_fall_time + offset_ns > $realtime)
      #(cs_fall_time + offset_ns - $realtime);
    rst_n = 1'b0;
    #1;
    if (!spi_cs_n)
      miso_must_be_z = 1'b1;
    fork
      begin
        #(length_ns - 1.0);
        rst_n = 1'b1;
      end
      begin
        wait (spi_cs_n);
        miso_must_be_z = 1'b0;
      end
    join
  endtask

  task automatic spi_read_unchecked(input logic [23:0] address, input int count);
    logic [7:0] tx[$];
    logic [7:0] rx[$];

    tx = {8'h03, address[23:16], address[15:8], address[7:0], 8'h00};
    repeat (count)
      tx.push_back(8'h00);
    spi_transfer(tx, SPI_UNCHECKED, rx);
  endtask

  task automatic read_weight_bytes(input int bank, input int word, input int count, output logic [7:0] data[$]);
    spi_read(weight_address(bank, word, 0), count, data);
  endtask

  // ================================================================
  // First access after rst_n
  // ================================================================

  localparam int FIRST_REGISTER_BYTES = 128;
  localparam int FIRST_WEIGHT_WORD    = 200;
  localparam int FIRST_WEIGHT_BYTES   = 32;

  // Value of a settable register byte that differs from its reset value,
  // or 0 where the host cannot set the byte
  function automatic logic [7:0] first_register_value(input int offset, input int round);
    logic [7:0] value;

    value = 8'(offset * 29 + round * 71 + 17) | 8'h01;
    if (offset >= REG_THRESHOLD[7:0] && offset <= REG_WAKE_CONFIRM[7:0])
      return value;
    if (offset >= REG_SCALE[7:0] && offset < REG_WAKE_HITS[7:0])
      return value & ~zero_bits(24'(offset));
    if (offset >= REG_CLASS_THRESHOLD[7:0] && offset < FIRST_REGISTER_BYTES)
      return value & ~zero_bits(24'(offset));
    return 8'h00;
  endfunction

  function automatic logic [7:0] first_weight_value(input int index);
    return 8'(8'hA1 + 7 * index) | 8'h01;
  endfunction

  // rst_n at its minimum length with spi_cs_n high, up to the second clk
  // edge after it rises, where the chip leaves reset and the caller's
  // access starts
  task automatic first_access_reset();
    #(SPI_CS_GAP_NS);
    rst_n = 1'b0;
    #(RST_MIN_NS);
    rst_n = 1'b1;
    @(posedge clk);
    @(posedge clk);
  endtask

  // Registers, the frame flags and weights hold values other than their
  // reset values before each reset. A first read that returns stale
  // register bytes, or reset or dropped bytes in place of weights that
  // rst_n keeps, fails, and so does a first write that is lost.
  task automatic check_first_access_after_reset();
    logic [7:0] data[$];
    logic [7:0] pattern[$];
    logic [7:0] value;

    // settable registers, PENDING and OVERRUN away from reset
    pattern = {};
    for (int offset = 0; offset < FIRST_REGISTER_BYTES; offset++)
      pattern.push_back(first_register_value(offset, 0));
    spi_write(REG_THRESHOLD, pattern['h08:'h0D]);
    spi_write(REG_SCALE, pattern['h10:'h1F]);
    spi_write(REG_CLASS_THRESHOLD, pattern['h40:FIRST_REGISTER_BYTES - 1]);
    for (int stream = 0; stream < STREAMS; stream++)
      write_features(stream, stream + 5);
    host_write_byte(REG_COMMIT, 8'h0F);
    host_write_byte(REG_COMMIT, 8'h0F);
    spi_read(REG_CHIP_ID, FIRST_REGISTER_BYTES, data);
    check_byte("PENDING before the first read after rst_n", data[REG_PENDING[7:0]], 8'h0F);
    check_byte("OVERRUN before the first read after rst_n", data[REG_OVERRUN[7:0]], 8'h0F);
    for (int offset = 0; offset < FIRST_REGISTER_BYTES; offset++)
      if (pattern[offset] != 8'h00)
        check_byte($sformatf("register 0x%02h before the first read after rst_n", offset), data[offset],
                   pattern[offset]);

    // first read of the registers
    first_access_reset();
    spi_read(REG_CHIP_ID, FIRST_REGISTER_BYTES, data);
    for (int offset = 0; offset < FIRST_REGISTER_BYTES; offset++)
      if (reset_value(8'(offset), value))
        check_byte($sformatf("first read after rst_n: register 0x%02h", offset), data[offset], value);

    // first read of weights, which rst_n keeps
    pattern = {};
    for (int i = 0; i < FIRST_WEIGHT_BYTES; i++)
      pattern.push_back(first_weight_value(i));
    host_write(weight_address(0, FIRST_WEIGHT_WORD, 0), pattern);
    first_access_reset();
    spi_read(weight_address(0, FIRST_WEIGHT_WORD, 0), FIRST_WEIGHT_BYTES, data);
    for (int i = 0; i < FIRST_WEIGHT_BYTES; i++)
      check_byte($sformatf("first read after rst_n: weight bank 0 word %0d byte %0d", FIRST_WEIGHT_WORD + i / 8,
                           i % 8), data[i], pattern[i]);

    // first write, then its read-back
    pattern = {};
    for (int offset = REG_THRESHOLD[7:0]; offset <= REG_WAKE_CONFIRM[7:0]; offset++)
      pattern.push_back(first_register_value(offset, 1));
    first_access_reset();
    spi_write(REG_THRESHOLD, pattern);
    spi_read(REG_THRESHOLD, pattern.size(), data);
    foreach (pattern[i])
      check_byte($sformatf("register 0x%02h written first after rst_n", REG_THRESHOLD[7:0] + i), data[i],
                 pattern[i]);

    restore_registers();
    wait_clear_done("first accesses after rst_n");
  endtask

  initial begin : test_resets
    logic [7:0]   data[$];
    logic [7:0]   old_bytes[$];
    logic [7:0]   new_bytes[$];
    logic [7:0]   pattern[$];
    logic [7:0]   tx[$];
    logic [7:0]   rx[$];
    logic [7:0]   value;
    logic [127:0] shifted;
    logic [10:0]  previous;
    logic [23:0]  address;
    longint       bist_cycles;
    longint       start;
    counters_t    counters;
    bit           busy_seen;
    int           written;
    int           kept;

    wait (test_chosen);
    if (test_name == "resets") begin
      start_watchdog(40000.0);
      $display("%0.1f us: rst_n alone at its minimum length from an uninitialised start", $realtime / 1000.0);
      wait_cycles(3);
      rst_n = 1'b0;
      #(RST_MIN_NS);
      rst_n = 1'b1;
      chip_reset_done = 1'b1;
      #1;
      expect_byte(REG_STATUS, STATUS_CLEARING, 8'hFF, "STATUS first after rst_n");
      check_register_reset_values("rst_n alone");

      $display("%0.1f us: jtag_trst_n alone at its minimum length, with the TAP never reset before", $realtime / 1000.0);
      tap_reset(TRST_MIN_NS);
      tap_scan(32, 128'h0, shifted);
      check_value("IDCODE first after jtag_trst_n", shifted[31:0], IDCODE_VALUE);
      setup_write(11'h7FF, previous);
      check_value("SETUP after jtag_trst_n", previous, 11'h7FF);

      wait_clear_done("resets");
      bist_run("resets memory test", bist_cycles);
      wait_clear_done("resets memory test");

      $display("%0.1f us: the first access after rst_n, a read of registers, of weights and a write", $realtime / 1000.0);
      check_first_access_after_reset();

      $display("%0.1f us: jtag_trst_n in the middle of a SETUP scan, beside SPI traffic", $realtime / 1000.0);
      spi_write_byte(REG_THRESHOLD, 8'h5C);
      fork
        begin
          tap_load_ir(IR_SETUP);
          tap_dr_enter(5, 128'h0);
          tap_reset(TRST_MIN_NS);
          tap_scan(32, 128'h0, shifted);
          check_value("IDCODE first after jtag_trst_n in a scan", shifted[31:0], IDCODE_VALUE);
          setup_write(11'h7FF, previous);
          check_value("SETUP after jtag_trst_n in a scan", previous, 11'h7FF);
        end
        begin
          for (int i = 0; i < 12; i++) begin
            spi_write_byte(REG_SCALE, 8'(i + 1));
            expect_byte(REG_SCALE, 8'(i + 1), 8'hFF, "SPI beside jtag_trst_n");
          end
        end
      join
      expect_byte(REG_THRESHOLD, 8'h5C, 8'hFF, "THRESHOLD0 after jtag_trst_n");

      $display("%0.1f us: spi_cs_n high in the middle of a byte, then the next transaction at once", $realtime / 1000.0);
      pattern = {8'h71, 8'h72, 8'h73, 8'h74};
      address = weight_address(0, 20, 0);
      tx = {8'h02, address[23:16], address[15:8], address[7:0], 8'h71, 8'h72, 8'h73, 8'h74};
      spi_transfer(tx, SPI_WRITE, rx, 3);
      read_weight_bytes(0, 20, 4, data);
      for (int i = 0; i < 3; i++)
        check_byte($sformatf("weight byte %0d before a cut byte", i), data[i], pattern[i]);
      check_byte("weight byte cut by spi_cs_n", data[3], 8'h00);

      $display("%0.1f us: rst_n in the middle of a write burst, released before spi_cs_n rises", $realtime / 1000.0);
      read_weight_bytes(1, 40, 16, old_bytes);
      address = weight_address(1, 40, 0);
      tx = {8'h02, address[23:16], address[15:8], address[7:0]};
      for (int i = 0; i < 16; i++)
        tx.push_back(8'(8'hB0 + i));
      fork
        spi_transfer(tx, SPI_UNCHECKED, rx);
        reset_in_transaction(SPI_CS_LEAD_NS + (4 + 8) * 8 * 2 * SCK_HALF_NS + 4 * 2 * SCK_HALF_NS, RST_MIN_NS);
      join
      read_weight_bytes(1, 40, 16, new_bytes);
      for (int i = 0; i < 16; i++) begin
        if (i <= 6)
          check_byte($sformatf("burst byte %0d written before rst_n", i), new_bytes[i], 8'(8'hB0 + i));
        else if (i >= 8)
          check_byte($sformatf("burst byte %0d after rst_n", i), new_bytes[i], old_bytes[i]);
        else
          check_true($sformatf("burst byte %0d at rst_n is 0x%02h", i, new_bytes[i]),
                     new_bytes[i] == old_bytes[i] || new_bytes[i] == 8'(8'hB0 + i));
      end
      expect_byte(REG_THRESHOLD, 8'h00, 8'hFF, "THRESHOLD0 after rst_n");

      $display("%0.1f us: rst_n released in the address of a read, and a write that begins in rst_n", $realtime / 1000.0);
      fork
        spi_read_unchecked(REG_CHIP_ID, 4);
        reset_in_transaction(SPI_CS_LEAD_NS + 12 * 2 * SCK_HALF_NS, RST_MIN_NS);
      join
      expect_byte(REG_CHIP_ID, CHIP_ID_VALUE, 8'hFF, "first read after a read cut by rst_n");

      read_weight_bytes(2, 9, 4, old_bytes);
      address = weight_address(2, 9, 0);
      tx = {8'h02, address[23:16], address[15:8], address[7:0], 8'h61, 8'h62, 8'h63, 8'h64};
      fork
        begin
          #(SPI_CS_GAP_NS);
          rst_n = 1'b0;
          miso_must_be_z = 1'b1;
          #(SPI_CS_GAP_NS + SPI_CS_LEAD_NS + 4 * 2 * SCK_HALF_NS);
          rst_n = 1'b1;
          @(posedge spi_cs_n);
          miso_must_be_z = 1'b0;
        end
        begin
          #(SPI_CS_GAP_NS + RST_MIN_NS);
          spi_transfer(tx, SPI_UNCHECKED, rx);
        end
      join
      read_weight_bytes(2, 9, 4, new_bytes);
      for (int i = 0; i < 4; i++)
        check_byte($sformatf("weight byte %0d of a write begun in rst_n", i), new_bytes[i], old_bytes[i]);

      $display("%0.1f us: rst_n while a frame is processed", $realtime / 1000.0);
      wait_clear_done("rst_n in a frame");
      for (int stream = 0; stream < STREAMS; stream++)
        write_features(stream, 3 * stream + 1);
      spi_write_byte(REG_COMMIT, 8'h0F);
      spi_write_byte(REG_CONTROL, CONTROL_RUN);
      busy_seen = 1'b0;
      start = cycle_count;
      while (!busy_seen && cycle_count - start < 100000) begin
        spi_read_byte(REG_STATUS, value);
        busy_seen = (value & STATUS_BUSY) != 0;
      end
      check_true("a frame was seen busy before rst_n", busy_seen);
      rst_n = 1'b0;
      #(RST_MIN_NS);
      rst_n = 1'b1;
      #1;
      expect_byte(REG_STATUS, STATUS_CLEARING, 8'hFF, "STATUS first after rst_n in a frame");
      spi_read(REG_CHIP_ID, 8, data);
      check_byte("CONTROL after rst_n in a frame", data[2], 8'h00);
      check_byte("PENDING after rst_n in a frame", data[5], 8'h00);
      check_byte("WAKE after rst_n in a frame", data[7], 8'h00);
      read_counters(counters);
      for (int i = 0; i < 6; i++)
        check_value($sformatf("counter %0d after rst_n in a frame", i), counters[i], 0);
      wait_clear_done("rst_n in a frame");
      for (int word = 0; word < 1024; word += 97) begin
        spi_read(history_address(word, 0), 8, data);
        foreach (data[i])
          check_byte($sformatf("history word %0d after the clear", word), data[i], 8'h00);
      end

      $display("%0.1f us: rst_n swept across the hand-over of a written byte to clk", $realtime / 1000.0);
      written = 0;
      kept = 0;
      for (int step = -4; step < 16; step++) begin
        pattern = {8'h00, 8'h5A, 8'h6B};
        spi_write(weight_address(3, 100 + step + 4, 0), pattern);
        address = weight_address(3, 100 + step + 4, 0);
        tx = {8'h02, address[23:16], address[15:8], address[7:0], 8'(8'hC0 + step + 4)};
        fork
          spi_transfer(tx, SPI_UNCHECKED, rx);
          reset_in_transaction(SPI_CS_LEAD_NS + (5 * 8 - 1) * 2 * SCK_HALF_NS + step * period_ns, RST_MIN_NS);
        join
        #1;
        read_weight_bytes(3, 100 + step + 4, 3, new_bytes);
        if (new_bytes[0] == 8'(8'hC0 + step + 4))
          written++;
        else
          kept++;
        check_true($sformatf("byte written with rst_n %0d cycles after its last edge reads 0x%02h", step, new_bytes[0]),
                   new_bytes[0] == 8'h00 || new_bytes[0] == 8'(8'hC0 + step + 4));
        check_byte($sformatf("next byte after rst_n at step %0d", step), new_bytes[1], 8'h5A);
        check_byte($sformatf("second byte after rst_n at step %0d", step), new_bytes[2], 8'h6B);
        spi_write_byte(weight_address(3, 100 + step + 4, 2), 8'h3D);
        expect_byte(weight_address(3, 100 + step + 4, 2), 8'h3D, 8'hFF, $sformatf("write after rst_n at step %0d", step));
      end
      $display("rst_n sweep over a written byte: %0d took the byte, %0d dropped it", written, kept);

      $display("%0.1f us: rst_n swept across the fetch of a read", $realtime / 1000.0);
      for (int step = -4; step < 28; step++) begin
        fork
          spi_read_unchecked(REG_REVISION, 2);
          reset_in_transaction(SPI_CS_LEAD_NS + (4 * 8 - 1) * 2 * SCK_HALF_NS + step * period_ns, RST_MIN_NS);
        join
        #1;
        spi_read(REG_CHIP_ID, 2, data);
        check_byte($sformatf("first read after rst_n at step %0d", step), data[0], CHIP_ID_VALUE);
        check_byte($sformatf("first read after rst_n at step %0d", step), data[1], REVISION_VALUE);
      end

      $display("%0.1f us: all three resets together at their minimum lengths", $realtime / 1000.0);
      fork
        begin
          rst_n = 1'b0;
          #(RST_MIN_NS);
          rst_n = 1'b1;
        end
        tap_reset(TRST_MIN_NS);
        begin
          spi_cs_n = 1'b1;
          #(SPI_CS_GAP_NS);
        end
      join
      check_register_reset_values("all resets together");
      tap_scan(32, 128'h0, shifted);
      check_value("IDCODE after all resets", shifted[31:0], IDCODE_VALUE);
      setup_write(11'h7FF, previous);
      check_value("SETUP after all resets", previous, 11'h7FF);

      $display("%0.1f us: the chip works again", $realtime / 1000.0);
      run_scenario("events", 1'b0, 0, 6);

      finish_run();
    end
  end

  // ================================================================
  // Test: test access port
  // ================================================================

  task automatic check_bypass(input logic [3:0] instruction);
    logic [3:0]   captured;
    logic [127:0] shifted;
    logic [127:0] pattern;

    tap_ir(instruction, captured);
    check_value($sformatf("IR capture loading %b", instruction), captured, IR_CAPTURE);
    pattern = 128'h0B5;
    tap_scan(9, pattern, shifted);
    check_value($sformatf("bypass capture with IR %b", instruction), shifted[0], 0);
    check_value($sformatf("bypass path with IR %b", instruction), shifted[8:1], pattern[7:0]);
  endtask

  initial begin : test_tap
    logic [127:0] shifted;
    logic [127:0] pattern;
    logic [10:0]  previous;
    logic [7:0]   data[$];
    logic [7:0]   value;
    logic [3:0]   captured;
    longint       bist_cycles;
    bist_result_t result;
    bit           bist_seen;

    wait (test_chosen);
    if (test_name == "tap") begin
      start_watchdog(40000.0);
      power_up();

      // IDCODE selected after reset, register length 32
      pattern = 128'hA5;
      tap_scan(40, pattern, shifted);
      check_value("IDCODE after reset", shifted[31:0], IDCODE_VALUE);
      check_value("bits after IDCODE", shifted[39:32], pattern[7:0]);

      tap_ir(IR_IDCODE, captured);
      check_value("IR capture", captured, IR_CAPTURE);
      tap_scan(32, 128'h0, shifted);
      check_value("IDCODE instruction", shifted[31:0], IDCODE_VALUE);

      // SETUP resets to all ones, reads back, 11 bits
      setup_write(11'h7FF, previous);
      check_value("SETUP after jtag_trst_n", previous, 11'h7FF);
      setup_write(11'h2A5, previous);
      check_value("SETUP read again", previous, 11'h7FF);
      tap_load_ir(IR_SETUP);
      pattern = (128'h2A5 << 5) | 128'h1B;
      tap_scan(16, pattern, shifted);
      check_value("SETUP read back", shifted[10:0], 11'h2A5);
      check_value("bits after SETUP", shifted[15:11], 5'h1B);

      // BYPASS and every unused code
      for (int code = 0; code < 16; code++)
        if (4'(code) != IR_IDCODE && 4'(code) != IR_BIST && 4'(code) != IR_SETUP)
          check_bypass(4'(code));
      setup_write(11'h2A5, previous);
      check_value("SETUP after scans of other registers", previous, 11'h2A5);

      // Test-Logic-Reset by jtag_tms selects IDCODE again
      tap_reset_by_tms();
      tap_scan(32, 128'h0, shifted);
      check_value("IDCODE after the jtag_tms reset", shifted[31:0], IDCODE_VALUE);
      setup_write(11'h7FF, previous);
      check_true($sformatf("SETUP reads 0x%03h after the jtag_tms reset, neither kept nor reset", previous),
                 previous == 11'h2A5 || previous == 11'h7FF);

      // BIST register before any test, 123 bits
      tap_load_ir(IR_BIST);
      pattern = 128'h15;
      tap_scan(128, pattern, shifted);
      check_value("BIST register before a test", shifted[122:0], 0);
      check_value("bits after the BIST register", shifted[127:123], 5'h15);
      tap_scan(BIST_BITS, 128'h0, shifted);
      check_value("BIST register after a scan with the start bit 0", shifted[122:0], 0);
      expect_byte(REG_STATUS, 8'h00, STATUS_BIST, "STATUS.BIST without a start");

      // jtag_trst_n and TAP use do not disturb a running chip
      scenario_bist_done = 1'b0;
      fork
        run_scenario("events", 1'b0, 0, 12);
        begin
          wait (scenario_request_busy);
          wait (scenario_bist_done || !scenario_request_busy);
          while (scenario_request_busy) begin
            tap_reset(TRST_MIN_NS);
            tap_scan(32, 128'h0, shifted);
            check_value("IDCODE beside frames", shifted[31:0], IDCODE_VALUE);
            check_bypass(IR_BYPASS);
            setup_write(11'h155, previous);
            check_value("SETUP beside frames", previous, 11'h7FF);
            tap_idle(20);
          end
        end
      join

      // a finished memory test is not started again by jtag_trst_n or rst_n
      bist_run("tap memory test", bist_cycles);
      wait_clear_done("tap memory test");
      for (int bank = 0; bank < 4; bank++)
        host_write_byte(weight_address(bank, 33, 4), 8'(8'h90 + bank));
      spi_write_byte(history_address(77, 1), 8'h5E);
      spi_write_byte(accumulator_address(200, 5, 1), 8'h6F);
      spi_write_byte(REG_THRESHOLD + 24'd4, 8'h27);

      tap_reset(TRST_MIN_NS);
      bist_seen = 1'b0;
      repeat (8) begin
        spi_read_byte(REG_STATUS, value);
        if (value & STATUS_BIST)
          bist_seen = 1'b1;
        wait_cycles(2000);
      end
      check_true("no memory test after jtag_trst_n", !bist_seen);
      bist_read(result);
      check_bist_pass(result, "result kept over jtag_trst_n");
      for (int bank = 0; bank < 4; bank++)
        expect_weight_word(bank, 33, "after jtag_trst_n");
      expect_byte(history_address(77, 1), 8'h5E, 8'hFF, "history after jtag_trst_n");
      expect_byte(accumulator_address(200, 5, 1), 8'h6F, 8'hFF, "accumulator after jtag_trst_n");
      expect_byte(REG_THRESHOLD + 24'd4, 8'h27, 8'hFF, "THRESHOLD4 after jtag_trst_n");

      chip_reset(RST_MIN_NS);
      bist_read(result);
      check_value("DONE after rst_n", result.done, 0);
      check_value("RUNNING after rst_n", result.running, 0);
      bist_seen = 1'b0;
      repeat (8) begin
        spi_read_byte(REG_STATUS, value);
        if (value & STATUS_BIST)
          bist_seen = 1'b1;
        wait_cycles(2000);
      end
      check_true("no memory test after rst_n", !bist_seen);
      bist_read(result);
      check_value("DONE long after rst_n", result.done, 0);
      check_value("RUNNING long after rst_n", result.running, 0);
      for (int bank = 0; bank < 4; bank++)
        expect_weight_word(bank, 33, "after rst_n");
      expect_byte(history_address(77, 1), 8'h00, 8'hFF, "history after rst_n and its clear");
      expect_byte(accumulator_address(200, 5, 1), 8'h6F, 8'hFF, "accumulator after rst_n");

      finish_run();
    end
  end

  // ================================================================
  // Test: memory test
  // ================================================================

  task automatic check_memories_zero(input string what);
    logic [7:0] data[$];
    int         words [4];

    words = '{0, 1, 511, 1023};
    for (int bank = 0; bank < 4; bank++)
      foreach (words[w]) begin
        spi_read(weight_address(bank, words[w], 0), 8, data);
        foreach (data[i])
          check_byte($sformatf("%s: weight bank %0d word %0d", what, bank, words[w]), data[i], 8'h00);
      end
    foreach (words[w]) begin
      spi_read(history_address(words[w], 0), 8, data);
      foreach (data[i])
        check_byte($sformatf("%s: history word %0d", what, words[w]), data[i], 8'h00);
    end
    for (int row = 0; row < 256; row += 85) begin
      spi_read(accumulator_address(row, 0, 0), 32, data);
      foreach (data[i])
        check_byte($sformatf("%s: accumulator row %0d", what, row), data[i], 8'h00);
    end
  endtask

  initial begin : test_bist
    logic [7:0]   data[$];
    logic [10:0]  previous;
    realtime      start_time;
    longint       cycles_after;
    longint       cycles_before;
    bist_result_t result;
    bit           done;
    int           loaded_word;

    wait (test_chosen);
    if (test_name == "bist") begin
      start_watchdog(60000.0);
      power_up();
      wait_clear_done("bist");

      // full test with the host reading beside it
      for (int bank = 0; bank < 4; bank++)
        host_write_byte(weight_address(bank, 2, 2), 8'(8'h31 + bank));
      spi_write_byte(accumulator_address(3, 3, 0), 8'h77);

      setup_write(11'h7FF, previous);
      bist_start(start_time);
      fork
        bist_poll(start_time, 3 * BIST_CYCLE_LIMIT, done, cycles_after, cycles_before);
        begin
          expect_byte(REG_STATUS, STATUS_BIST, STATUS_BIST | STATUS_BUSY, "STATUS in the memory test");
          expect_byte(weight_address(1, 2, 2), 8'h00, 8'hFF, "weight read in the memory test");
          expect_byte(accumulator_address(3, 3, 0), 8'h00, 8'hFF, "accumulator read in the memory test");
          spi_write_byte(weight_address(0, 600, 0), 8'hD2);
          spi_write_byte(history_address(600, 0), 8'hD3);
          expect_byte(REG_CHIP_ID, CHIP_ID_VALUE, 8'hFF, "register read in the memory test");
        end
      join
      check_true("memory test finished", done);
      check_bist_length(cycles_before, cycles_after, "memory test");
      $display("memory test: DONE between %0d and %0d cycles after the start", cycles_before, cycles_after);
      $display("FIGURE bist_cycles %0d", cycles_after);
      check_true($sformatf("memory test took up to %0d cycles", cycles_after), cycles_after < BIST_CYCLE_LIMIT);

      // Power window: the test has started by the end of the request
      // synchronizer and runs for BIST_RUN_CYCLES from its start, so
      // this span lies inside it whatever the synchronizer's latency.
      $display("FIGURE bist_window_start_ns %0.1f", start_time + real'(bist_sync_cycles()) * period_ns);
      $display("FIGURE bist_window_end_ns %0.1f", start_time + real'(BIST_RUN_CYCLES) * period_ns);
      bist_read(result);
      check_bist_pass(result, "memory test");
      expect_byte(REG_STATUS, 8'h00, STATUS_BIST, "STATUS.BIST after the test");
      clear_weight_shadow();
      wait_clear_done("memory test");
      check_memories_zero("after the memory test");
      expect_byte(weight_address(0, 600, 0), 8'h00, 8'hFF, "weight written in the memory test");

      // rst_n stops a running test
      bist_start(start_time);
      wait_cycles(2000);
      expect_byte(REG_STATUS, STATUS_BIST, STATUS_BIST, "STATUS.BIST before rst_n");
      chip_reset(RST_MIN_NS);
      bist_read(result);
      check_value("DONE after rst_n in the test", result.done, 0);
      check_value("RUNNING after rst_n in the test", result.running, 0);
      expect_byte(REG_STATUS, 8'h00, STATUS_BIST, "STATUS.BIST after rst_n in the test");
      wait_cycles(3 * BIST_CYCLE_LIMIT / 2);
      bist_read(result);
      check_value("DONE long after rst_n in the test", result.done, 0);
      check_value("RUNNING long after rst_n in the test", result.running, 0);

      // jtag_trst_n lets a running test finish
      setup_write(11'h7FF, previous);
      bist_start(start_time);
      wait_cycles(2000);
      tap_reset(TRST_MIN_NS);
      bist_poll(start_time, 3 * BIST_CYCLE_LIMIT, done, cycles_after, cycles_before);
      check_true("test across jtag_trst_n finished", done);
      check_bist_length(cycles_before, cycles_after, "test across jtag_trst_n");
      bist_read(result);
      check_bist_pass(result, "test across jtag_trst_n");
      wait_clear_done("test across jtag_trst_n");

      // a test started in traffic drops the frames and holds the engine
      run_scenario("dense", 1'b0, 6);
      spi_read(REG_CHIP_ID, 8, data);
      check_true("traffic before the test in traffic", (data[3] & STATUS_BUSY) != 0 || data[5] != 8'h00);
      loaded_word = -1;
      for (int index = 0; index < 8192 && loaded_word < 0; index++)
        if (weight_shadow[index] != 8'h00)
          loaded_word = index / 8;
      check_true("dense load wrote bank 0", loaded_word >= 0);
      bist_start(start_time);
      fork
        bist_poll(start_time, 3 * BIST_CYCLE_LIMIT, done, cycles_after, cycles_before);
        begin
          spi_read(REG_CHIP_ID, 8, data);
          check_byte("STATUS in a test started in traffic", data[3], STATUS_BIST, STATUS_BIST | STATUS_BUSY);
          check_byte("PENDING in a test started in traffic", data[5], 8'h00);
          spi_read(weight_address(0, loaded_word, 0), 8, data);
          foreach (data[i])
            check_byte($sformatf("loaded weight word %0d read in a test", loaded_word), data[i], 8'h00);
          host_write_byte(weight_address(1, 5, 5), 8'hA9);
          note_write(weight_address(1, 5, 5), 8'h00);
        end
      join
      check_true("test in traffic finished", done);
      check_bist_length(cycles_before, cycles_after, "test in traffic");
      bist_read(result);
      check_bist_pass(result, "test in traffic");
      clear_weight_shadow();
      wait_clear_done("test in traffic");
      spi_read(REG_CHIP_ID, 8, data);
      check_byte("STATUS after a test in traffic", data[3], 8'h00, STATUS_BIST | STATUS_BUSY | STATUS_CLEARING);
      check_byte("PENDING after a test in traffic", data[5], 8'h00);
      check_memories_zero("after a test in traffic");
      expect_weight_word(1, 5, "after a test in traffic");

      // the chip works again without another test
      restore_registers();
      run_scenario("events", 1'b1, 0, 10);

      finish_run();
    end
  end

  // ================================================================
  // Test: history ring slots of every stream and layer
  // ================================================================

  // With zero weights every accumulator holds its bias, so with SCALE 1,
  // SHIFT 0 and zero thresholds the input of layer l + 1 is the bias of
  // layer l in every channel. Each round commits one frame of every
  // stream with new features and a new bias of layer 3. The bias write
  // marks every layer for a full compare, so every slot that a frame
  // writes holds a value that names its frame.
  //
  // The ring slots sit behind the sequencer's stream gate, which also
  // opens for every settings mark and every frame start and end, and a
  // slot may move only at the end of a frame of its own stream. Round r
  // writes THRESHOLD4 r + 1 times before its commit, so that lone marks
  // fall between the frames of a stream in odd and in even numbers.
  localparam int RING_ROUNDS = 3;

  int ring_base_word [5]  = '{0, 20, 56, 116, 224};
  int ring_slot_count [5] = '{4, 6, 10, 18, 2};

  function automatic logic [7:0] ring_bias(input int stream, input int layer, input int round);
    if (layer == 3)
      return 8'(80 + 8 * round + stream);
    return 8'(20 * (layer + 1) + stream);
  endfunction

  function automatic logic [7:0] ring_feature(input int stream, input int round, input int feature);
    return 8'((feature * 7 + (4 * round + stream) * 13) & 8'h7F);
  endfunction

  task automatic write_layer_bias(input int stream, input int layer, input logic [7:0] bias);
    logic [7:0] data[$];

    data = {};
    for (int group = 0; group < 6; group++)
      for (int lane = 0; lane < 8; lane++)
        data = {data, bias, 8'h00, 8'h00, 8'h00};
    spi_write(accumulator_address(32 * stream + 6 * layer, 0, 0), data);
  endtask

  // Slot t mod S of a layer holds the frame t that wrote it last
  task automatic check_ring_slots(input int round);
    logic [7:0] data[$];
    logic [7:0] expected;
    int         groups;
    int         slots;
    int         frame;

    for (int stream = 0; stream < STREAMS; stream++)
      for (int layer = 0; layer < 5; layer++) begin
        groups = (layer == 0) ? 5 : 6;
        slots = (round + 2 < ring_slot_count[layer]) ? round + 2 : ring_slot_count[layer];
        spi_read(history_address(256 * stream + ring_base_word[layer], 0), 8 * groups * slots, data);
        for (int slot = 0; slot < slots; slot++) begin
          frame = slot;
          while (frame + ring_slot_count[layer] <= round)
            frame += ring_slot_count[layer];
          for (int channel = 0; channel < 8 * groups; channel++) begin
            if (frame > round)
              expected = 8'h00;
            else if (layer == 0)
              expected = ring_feature(stream, frame, channel);
            else
              expected = ring_bias(stream, layer - 1, frame);
            check_byte($sformatf("round %0d: stream %0d L%0d slot %0d channel %0d (history word %0d)", round,
                                 stream, layer, slot, channel,
                                 256 * stream + ring_base_word[layer] + groups * slot + channel / 8),
                       data[8 * groups * slot + channel], expected);
          end
        end
      end
  endtask

  initial begin : test_rings
    logic [7:0] data[$];
    longint     bist_cycles;
    counters_t  counters;

    wait (test_chosen);
    if (test_name == "rings") begin
      start_watchdog(40000.0);
      power_up();
      wait_clear_done("rings");

      // zero weights and accumulators, then the clear of the memory test
      bist_run("rings memory test", bist_cycles);
      clear_weight_shadow();
      wait_clear_done("rings memory test");

      for (int layer = 0; layer < 4; layer++) begin
        spi_write_byte(REG_SCALE + 24'(layer), 8'h01);
        for (int stream = 0; stream < STREAMS; stream++)
          if (layer < 3)
            write_layer_bias(stream, layer, ring_bias(stream, layer, 0));
      end
      spi_write_byte(REG_FRAMES, 8'h00);
      spi_write_byte(REG_CONTROL, CONTROL_RUN);

      for (int round = 0; round < RING_ROUNDS; round++) begin
        for (int stream = 0; stream < STREAMS; stream++) begin
          write_layer_bias(stream, 3, ring_bias(stream, 3, round));
          data = {};
          for (int feature = 0; feature < FEATURES; feature++)
            data.push_back(ring_feature(stream, round, feature));
          host_write(staging_address(stream, 0), data);
        end
        for (int mark = 0; mark <= round; mark++)
          spi_write_byte(REG_THRESHOLD + 24'd4, 8'h00);
        host_write_byte(REG_COMMIT, 8'h0F);
        poll_byte(REG_PENDING, 8'h0F, 8'h00, 200000, $sformatf("round %0d: frames taken", round));
        poll_byte(REG_STATUS, STATUS_BUSY, 8'h00, 200000, $sformatf("round %0d: frames done", round));
        read_counters(counters);
        check_value($sformatf("round %0d: FRAMES", round), counters[FRAMES_INDEX], 4 * (round + 1));
        check_ring_slots(round);
      end
      expect_byte(REG_WAKE, 8'h00, 8'hFF, "WAKE with every wake mask clear");
      expect_byte(REG_OVERRUN, 8'h00, 8'hFF, "OVERRUN after the rounds");

      finish_run();
    end
  end

  `include "kws_tb_confirm.svh"
  `include "kws_tb_missed.svh"
  `include "kws_tb_clear.svh"

  // ================================================================
  // Run selection
  // ================================================================

  initial begin
    clear_weight_shadow();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("test %s", test_name);
    case (test_name)
      "workload", "events", "multi", "hostmem", "spi", "resets", "tap", "bist": ;
      "rings", "confirm", "missed", "clears": ;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    test_chosen = 1'b1;
  end

endmodule
