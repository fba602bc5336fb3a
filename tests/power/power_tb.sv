// ------------------------------------------------------------------
// power_tb.sv    Chip workloads for switching activity
// ------------------------------------------------------------------

`timescale 1ns / 1ps

// The host drives the chip's pins and is left out of the trace,
// which holds the chip alone.
/* verilator tracing_off */

module power_host (
  output logic       clk,
  output logic       rst_n,
  output logic       spi_sck,
  output logic       spi_cs_n,
  output logic       spi_mosi,
  input  wire        spi_miso,
  output logic       jtag_tck,
  output logic       jtag_trst_n,
  output logic       jtag_tms,
  output logic       jtag_tdi,
  input  wire        jtag_tdo,
  output logic       scan_en,
  output logic       test_mode,
  output logic [7:0] scan_in,
  input  wire  [7:0] scan_out,
  input  wire  [3:0] wake
);
  /* verilator no_inline_module */

  localparam real SHIFT_HALF_NS = 20.0;
  localparam real SCK_HALF_NS   = 20.0;
  localparam real TCK_HALF_NS   = 50.0;

  localparam logic [7:0]  OP_END      = 8'h00;
  localparam logic [7:0]  OP_WRITE    = 8'h01;
  localparam logic [7:0]  OP_POLL     = 8'h03;
  localparam logic [7:0]  OP_BIST     = 8'h04;
  localparam logic [23:0] REG_STATUS  = 24'h000003;
  localparam logic [23:0] REG_COMMIT  = 24'h000004;
  localparam logic [23:0] REG_PENDING = 24'h000005;
  localparam logic [7:0]  STATUS_BIST = 8'h04;

  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    jtag_tck = 1'b0;
    jtag_trst_n = 1'b0;
    jtag_tms = 1'b1;
    jtag_tdi = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h00;
  end


  // ================================================================
  // Run settings
  // ================================================================

  string  mode;
  string  activity_file;
  real    clk_period_ns;
  real    window_ns;
  int     window_commit;
  real    bist_offset_ns;
  int     shift_cycles;
  real    limit_ns;
  int     frame;
  int     frame_marks;
  bit     mirror;
  realtime window_start = 0.0;
  bit     shifting = 1'b0;

  // Time of work that the chip does in clk cycles
  function automatic real cycles_ns(input real cycles);
    return cycles * clk_period_ns;
  endfunction

  // Windows and bounds on the chip's work are counted in clk cycles and
  // follow the period, while SCK, TCK and the shift clock keep theirs.
  // The dense window is counted in cycles too, although the host paces
  // that traffic. The timing tool weighs the macros' clock energy by
  // their enable duties as if these were independent, so in a window of
  // fixed length their figure would fall with the period at equal
  // accesses.
  initial begin
    if (!$value$plusargs("mode=%s", mode))
      mode = "dense";
    if (!$value$plusargs("activity=%s", activity_file))
      activity_file = "activity.saif";
    if (!$value$plusargs("clk_period_ns=%f", clk_period_ns))
      clk_period_ns = 10.0;
    if (clk_period_ns <= 0.0)
      $fatal(1, "clk period %0.6f ns", clk_period_ns);
    if (!$value$plusargs("window_ns=%f", window_ns))
      window_ns = cycles_ns(2000.0);
    if (!$value$plusargs("window_commit=%d", window_commit))
      window_commit = 4;
    if (!$value$plusargs("bist_offset_ns=%f", bist_offset_ns))
      bist_offset_ns = cycles_ns(4000.0);
    if (!$value$plusargs("shift_cycles=%d", shift_cycles))
      shift_cycles = 200;
    if (!$value$plusargs("limit_ns=%f", limit_ns))
      limit_ns = 5.0e6;
    if (!$value$plusargs("frame=%d", frame))
      frame = 4;
    if (!$value$plusargs("frame_marks=%d", frame_marks))
      frame_marks = 4;
    mirror = $test$plusargs("mirror");
    $display("clk period %0.6f ns, shift %0.1f ns", clk_period_ns, 2.0 * SHIFT_HALF_NS);
  end

  // ================================================================
  // Clocks and watchdog
  // ================================================================

  // In scan shift CLK runs at the tester's 25 MHz, in phase with SCK
  initial begin
    #1;
    forever begin
      if (shifting) begin
        #(SHIFT_HALF_NS) clk = 1'b1;
        spi_sck = 1'b1;
        #(SHIFT_HALF_NS) clk = 1'b0;
        spi_sck = 1'b0;
      end
      else begin
        #(clk_period_ns / 2.0) clk = ~clk;
      end
    end
  end

  initial begin
    #1;
    #(limit_ns);
    $display("POWER FAIL watchdog at %0t ns, window not reached", $realtime);
    $fatal(1, "watchdog");
  end

  // ================================================================
  // Activity window
  // ================================================================

  bit window_opened = 1'b0;

  task automatic open_window(input string what);
    window_start = $realtime;
    $display("window %s opens at %0.1f ns", what, $realtime);
    window_opened = 1'b1;
  endtask

  initial begin
    wait (window_opened);
    $dumpfile(activity_file);
    $dumpvars;
  end

  task automatic close_window();
    $display("window closes at %0.1f ns, %0.1f ns long", $realtime, $realtime - window_start);
    $display("POWER DONE");
    $finish;
  endtask

  // ================================================================
  // SPI host, mode 0 at 25 MHz
  // ================================================================

  // The byte read last; tasks with delays hand values back through
  // module variables, which Verilator traces safely.
  logic [7:0] spi_in;

  task automatic spi_byte(input logic [7:0] out);
    for (int i = 7; i >= 0; i--) begin
      spi_mosi = out[i];
      #(SCK_HALF_NS) spi_sck = 1'b1;
      spi_in[i] = spi_miso;
      #(SCK_HALF_NS) spi_sck = 1'b0;
    end
  endtask

  task automatic spi_start(input logic [7:0] command, input logic [23:0] address);
    #100 spi_cs_n = 1'b0;
    #(SCK_HALF_NS);
    spi_byte(command);
    spi_byte(address[23:16]);
    spi_byte(address[15:8]);
    spi_byte(address[7:0]);
  endtask

  task automatic spi_stop();
    #(SCK_HALF_NS) spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  endtask

  task automatic spi_write(input logic [23:0] address, input logic [7:0] data[$]);
    spi_start(8'h02, address);
    foreach (data[i])
      spi_byte(data[i]);
    spi_stop();
  endtask

  task automatic spi_read_byte(input logic [23:0] address);
    spi_start(8'h03, address);
    spi_byte(8'h00);
    spi_byte(8'h00);
    spi_stop();
  endtask

  task automatic spi_poll(input logic [23:0] address, input logic [7:0] mask, input logic [7:0] expected,
                          input real timeout_ns);
    realtime start;

    start = $realtime;
    forever begin
      spi_read_byte(address);
      if ((spi_in & mask) == expected)
        break;
      if ($realtime - start > timeout_ns) begin
        $display("POWER FAIL 0x%06h reads 0x%02h, waited for 0x%02h under 0x%02h", address, spi_in, expected, mask);
        $fatal(1, "poll");
      end
    end
  endtask

  // ================================================================
  // JTAG host at 10 MHz
  // ================================================================

  task automatic tck_cycle(input logic tms, input logic tdi);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TCK_HALF_NS) jtag_tck = 1'b1;
    #(TCK_HALF_NS) jtag_tck = 1'b0;
  endtask

  // From Run-Test/Idle through a register scan back to Run-Test/Idle
  task automatic tap_scan(input bit instruction, input logic [127:0] bits, input int count);
    tck_cycle(1'b1, 1'b0);
    if (instruction)
      tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
    tck_cycle(1'b0, 1'b0);
    for (int i = 0; i < count; i++)
      tck_cycle(i == count - 1, bits[i]);
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
  endtask

  task automatic bist_start();
    repeat (5)
      tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
    tck_cycle(1'b0, 1'b0);
    tap_scan(1'b1, 128'b1000, 4);
    tap_scan(1'b0, 128'b1, 123);
    $display("memory test started at %0.1f ns", $realtime);
  endtask

  // ================================================================
  // Set-up
  // ================================================================

  // jtag_trst_n is driven here alone: assigned inside the tasks it
  // stopped Verilator's trace build. Its pulse sets SETUP to all macros.
  initial begin
    #200 jtag_trst_n = 1'b1;
  end

  task automatic power_up();
    rst_n = 1'b0;
    #200;
    @(negedge clk) rst_n = 1'b1;
    #1000;
    spi_poll(REG_STATUS, 8'h01, 8'h00, cycles_ns(10000.0));
    $display("out of reset and clear at %0.1f ns", $realtime);
  endtask

  // ================================================================
  // Dense traffic: the scenario's writes, polls and memory test
  // ================================================================

  // Host reads that only check data are left out: they add SPI traffic
  // but no work for the engine.
  logic [63:0] scenario [65536];

  task automatic dense_traffic();
    string       path;
    logic [7:0]  op;
    logic [23:0] address;
    logic [31:0] argument;
    logic [7:0]  data[$];
    int          pc;
    int          count;
    int          commits;

    if (!$value$plusargs("scenario=%s", path))
      path = "tests/cases/dense.hex";
    foreach (scenario[i])
      scenario[i] = '0;
    $readmemh(path, scenario);
    commits = 0;
    pc = 0;
    power_up();
    while (pc < 65536) begin
      op       = scenario[pc][63:56];
      address  = scenario[pc][55:32];
      argument = scenario[pc][31:0];
      if (op == OP_END)
        break;
      case (op)
        OP_WRITE: begin
          data = {argument[7:0]};
          count = 1;
          while (count < 256 && scenario[pc+count][63:56] == OP_WRITE
                 && scenario[pc+count][55:32] == address + 24'(count) && address != REG_COMMIT
                 && address + 24'(count) != REG_COMMIT) begin
            data.push_back(scenario[pc+count][7:0]);
            count++;
          end
          spi_write(address, data);
          pc += count;
          if (address == REG_COMMIT) begin
            commits += $countones(argument[3:0]);
            if (commits >= window_commit && window_start == 0.0) begin
              open_window($sformatf("after commit %0d", commits));
              fork
                begin
                  #(window_ns);
                  close_window();
                end
              join_none
            end
          end
        end
        OP_POLL: begin
          spi_poll(address, argument[15:8], argument[7:0], cycles_ns(real'(argument[31:16]) * 1000.0));
          if (address == REG_PENDING)
            $display("frames done at %0.1f ns", $realtime);
          pc++;
        end
        OP_BIST: begin
          bist_start();
          spi_poll(REG_STATUS, STATUS_BIST, STATUS_BIST, cycles_ns(1000.0));
          spi_poll(REG_STATUS, STATUS_BIST, 8'h00, cycles_ns(20000.0));
          spi_poll(REG_STATUS, 8'h01, 8'h00, cycles_ns(10000.0));
          $display("memory test done at %0.1f ns", $realtime);
          pc++;
        end
        default: pc++;
      endcase
    end
    $display("POWER FAIL scenario ended before the window closed");
    $fatal(1, "scenario");
  endtask

  // ================================================================
  // Memory test of all eleven macros
  // ================================================================

  task automatic memory_test();
    power_up();
    bist_start();
    #(bist_offset_ns);
    spi_read_byte(REG_STATUS);
    if (!(spi_in & STATUS_BIST)) begin
      $display("POWER FAIL no memory test running, STATUS 0x%02h", spi_in);
      $fatal(1, "bist");
    end
    open_window("inside the memory test");
    #(window_ns);
    close_window();
  endtask

  // ================================================================
  // Scan shift on all eight chains
  // ================================================================

  task automatic scan_shift();
    test_mode = 1'b1;
    scan_en = 1'b1;
    power_up_test();
    for (int cycle = 0; cycle < 20 + shift_cycles; cycle++) begin
      @(posedge clk);
      if (cycle == 20)
        open_window($sformatf("for %0d shift cycles", shift_cycles));
      #10 scan_in = 8'($urandom);
    end
    @(posedge clk);
    close_window();
  endtask

  // Test mode passes rst_n straight to the flops, so the chains are
  // released before shifting starts.
  task automatic power_up_test();
    rst_n = 1'b0;
    #200;
    rst_n = 1'b1;
    shifting = 1'b1;
    #400;
  endtask

  // ================================================================
  // Use-rate workloads: idle after set-up, and one frame per stream
  // ================================================================

  localparam logic [7:0]  OP_EXPECT     = 8'h02;
  localparam logic [7:0]  OP_MARK       = 8'h05;
  localparam logic [23:0] REG_OVERRUN   = 24'h000006;
  localparam logic [23:0] REG_WAKE      = 24'h000007;
  localparam logic [7:0]  STATUS_BUSY   = 8'h02;

  // The events scenario drives stream 0 alone. With +mirror every write
  // and read of stream 0 is repeated on streams 1 to 3 and every commit
  // takes all four, so that the four streams carry the same events.
  function automatic int mirror_address(input logic [23:0] address, input int stream);
    if (address >= 24'h010000 && address < 24'h010040)
      return int'(address) + 64 * stream;
    if (address >= 24'h040000 && address < 24'h040400)
      return int'(address) + 24'h400 * stream;
    if (address == 24'h000018 || address == 24'h000019 || address == 24'h000020 || address == 24'h000021)
      return int'(address) + 2 * stream;
    return -1;
  endfunction

  function automatic bit other_stream(input logic [23:0] address, input logic [7:0] data);
    if (address >= 24'h010040 && address < 24'h010100)
      return 1'b1;
    if (address >= 24'h040400 && address < 24'h042000)
      return 1'b1;
    if (address >= 24'h00001A && address < 24'h000020)
      return 1'b1;
    if ((address == REG_COMMIT || address == REG_OVERRUN || address == REG_WAKE) && data[3:1] != 3'b000)
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [7:0] all_streams(input logic [7:0] bits);
    return bits[0] ? (bits | 8'h0F) : bits;
  endfunction

  // Bytes of one burst that belong to stream s, written again as runs
  // of consecutive addresses
  task automatic mirror_write(input logic [23:0] address, input logic [7:0] data[$]);
    logic [7:0]  run[$];
    logic [23:0] run_start;
    int          mapped;
    int          next;

    for (int stream = 1; stream < 4; stream++) begin
      run = {};
      next = -1;
      foreach (data[i]) begin
        mapped = mirror_address(address + 24'(i), stream);
        if (mapped < 0)
          continue;
        if (mapped != next && run.size() > 0) begin
          spi_write(run_start, run);
          run = {};
        end
        if (run.size() == 0)
          run_start = 24'(mapped);
        run.push_back(data[i]);
        next = mapped + 1;
      end
      if (run.size() > 0)
        spi_write(run_start, run);
    end
  endtask

  int         commits_seen;
  int         read_errors;
  logic [7:0] burst_in[$];

  task automatic spi_read_burst(input logic [23:0] address, input int count);
    spi_start(8'h03, address);
    spi_byte(8'h00);
    burst_in = {};
    repeat (count) begin
      spi_byte(8'h00);
      burst_in.push_back(spi_in);
    end
    spi_stop();
  endtask

  task automatic checked_read(input logic [23:0] address, input logic [7:0] expected[$], input logic [7:0] masks[$]);
    spi_read_burst(address, expected.size());
    foreach (expected[i])
      if ((burst_in[i] & masks[i]) != (expected[i] & masks[i])) begin
        $display("POWER FAIL 0x%06h reads 0x%02h, expected 0x%02h under 0x%02h", address + 24'(i), burst_in[i],
                 expected[i], masks[i]);
        read_errors++;
      end
  endtask

  task automatic wait_idle();
    spi_poll(REG_PENDING, 8'h0F, 8'h00, cycles_ns(100000.0));
    spi_poll(REG_STATUS, STATUS_BUSY | 8'h01, 8'h00, cycles_ns(100000.0));
  endtask

  // Replays the scenario up to its first mark (idle) or through one frame
  // of every stream (frame). Reads that only check data are made inside
  // the window alone. Before the frame the chip is let go idle, and the
  // window closes when the host, after the last commit of the frame, has
  // seen PENDING and BUSY at 0, so after the wake decision.
  task automatic use_traffic(input bit idle);
    string       path;
    logic [7:0]  op;
    logic [23:0] address;
    logic [31:0] argument;
    logic [7:0]  data[$];
    logic [7:0]  expected[$];
    logic [7:0]  masks[$];
    int          pc;
    int          count;
    int          mark;
    bit          armed;
    bit          in_window;

    if (!$value$plusargs("scenario=%s", path))
      path = "tests/cases/events.hex";
    foreach (scenario[i])
      scenario[i] = '0;
    $readmemh(path, scenario);
    if (idle)
      $display("idle scenario %s, set-up only%s", path, mirror ? ", mirrored" : "");
    else
      $display("frame scenario %s, frame %0d, %0d marks a frame%s", path, frame, frame_marks, mirror ? ", mirrored" : "");
    commits_seen = 0;
    read_errors = 0;
    armed = 1'b0;
    in_window = 1'b0;
    mark = -1;
    pc = 0;
    power_up();
    while (pc < 65536) begin
      op       = scenario[pc][63:56];
      address  = scenario[pc][55:32];
      argument = scenario[pc][31:0];

      if (in_window && commits_seen >= 4) begin
        wait_idle();
        if (read_errors != 0) begin
          $display("POWER FAIL %0d reads in the window differ from the scenario", read_errors);
          $fatal(1, "reads");
        end
        $display("frame done, wake pins 0x%01h, last mark %0d", wake, mark);
        close_window();
      end
      if (op == OP_END)
        break;

      case (op)
        OP_MARK: begin
          mark = argument;
          if (idle) begin
            wait_idle();
            if (spi_cs_n !== 1'b1) begin
              $display("POWER FAIL spi_cs_n low at idle");
              $fatal(1, "idle");
            end
            #1000;
            open_window("idle after set-up");
            #(window_ns);
            $display("idle done, wake pins 0x%01h", wake);
            close_window();
          end
          if (mark == frame * frame_marks) begin
            wait_idle();
            $display("frame %0d starts at mark %0d at %0.1f ns", frame, mark, $realtime);
            armed = 1'b1;
          end
          pc++;
        end
        OP_WRITE: begin
          data = {argument[7:0]};
          count = 1;
          while (count < 256 && scenario[pc+count][63:56] == OP_WRITE
                 && scenario[pc+count][55:32] == address + 24'(count) && address != REG_COMMIT
                 && address + 24'(count) != REG_COMMIT) begin
            data.push_back(scenario[pc+count][7:0]);
            count++;
          end
          if (mirror) begin
            foreach (data[i]) begin
              if (other_stream(address + 24'(i), data[i])) begin
                $display("POWER FAIL mirrored scenario writes 0x%06h, which belongs to stream 1 to 3",
                         address + 24'(i));
                $fatal(1, "mirror");
              end
              if (address + 24'(i) == REG_COMMIT || address + 24'(i) == REG_OVERRUN
                  || address + 24'(i) == REG_WAKE)
                data[i] = all_streams(data[i]);
            end
          end
          if (armed && !in_window) begin
            open_window($sformatf("frame %0d at its first write to 0x%06h", frame, address));
            in_window = 1'b1;
          end
          spi_write(address, data);
          if (mirror)
            mirror_write(address, data);
          if (in_window && address == REG_COMMIT)
            commits_seen += $countones(data[0][3:0]);
          pc += count;
        end
        OP_EXPECT: begin
          masks = {argument[15:8]};
          expected = {argument[7:0]};
          count = 1;
          while (count < 256 && scenario[pc+count][63:56] == OP_EXPECT
                 && scenario[pc+count][55:32] == address + 24'(count)) begin
            masks.push_back(scenario[pc+count][15:8]);
            expected.push_back(scenario[pc+count][7:0]);
            count++;
          end
          if (in_window) begin
            if (mirror && address == REG_WAKE)
              masks[0] = all_streams(masks[0]);
            if (mirror && address == REG_WAKE)
              expected[0] = all_streams(expected[0]);
            checked_read(address, expected, masks);
            if (mirror)
              for (int stream = 1; stream < 4; stream++)
                if (mirror_address(address, stream) >= 0)
                  checked_read(24'(mirror_address(address, stream)), expected, masks);
          end
          pc += count;
        end
        OP_POLL: begin
          if (mirror && address == REG_PENDING)
            spi_poll(address, all_streams(argument[15:8]), all_streams(argument[7:0]),
                     cycles_ns(real'(argument[31:16]) * 1000.0));
          else
            spi_poll(address, argument[15:8], argument[7:0], cycles_ns(real'(argument[31:16]) * 1000.0));
          pc++;
        end
        OP_BIST: begin
          bist_start();
          spi_poll(REG_STATUS, STATUS_BIST, STATUS_BIST, cycles_ns(1000.0));
          spi_poll(REG_STATUS, STATUS_BIST, 8'h00, cycles_ns(20000.0));
          spi_poll(REG_STATUS, 8'h01, 8'h00, cycles_ns(10000.0));
          $display("memory test done at %0.1f ns", $realtime);
          pc++;
        end
        default: pc++;
      endcase
    end
    $display("POWER FAIL scenario ended before the window closed");
    $fatal(1, "scenario");
  endtask

  // ================================================================
  // Run selection
  // ================================================================

  initial begin
    #1;
    $display("mode %s", mode);
    case (mode)
      "dense":   dense_traffic();
      "bist":    memory_test();
      "shift":   scan_shift();
      "idle":    use_traffic(1'b1);
      "frame":   use_traffic(1'b0);
      default:   $fatal(1, "unknown mode %s", mode);
    endcase
  end

endmodule

/* verilator tracing_on */

module power_tb;

  // ================================================================
  // Chip pins
  // ================================================================

  wire        clk;
  wire        rst_n;
  wire        spi_sck;
  wire        spi_cs_n;
  wire        spi_mosi;
  wire        spi_miso;
  wire        jtag_tck;
  wire        jtag_trst_n;
  wire        jtag_tms;
  wire        jtag_tdi;
  wire        jtag_tdo;
  wire        scan_en;
  wire        test_mode;
  wire  [7:0] scan_in;
  wire  [7:0] scan_out;
  wire  [3:0] wake;

  kws_chip dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .spi_sck     (spi_sck),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .jtag_tck    (jtag_tck),
    .jtag_trst_n (jtag_trst_n),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_tdo    (jtag_tdo),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .wake        (wake)
  );

  power_host host (.*);

endmodule
