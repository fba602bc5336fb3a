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

  localparam real CLK_HALF_NS   = 5.0;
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
  real    window_ns;
  int     window_commit;
  real    bist_offset_ns;
  int     shift_cycles;
  real    limit_ns;
  realtime window_start = 0.0;
  bit     shifting = 1'b0;

  initial begin
    if (!$value$plusargs("mode=%s", mode))
      mode = "dense";
    if (!$value$plusargs("activity=%s", activity_file))
      activity_file = "activity.saif";
    if (!$value$plusargs("window_ns=%f", window_ns))
      window_ns = 20000.0;
    if (!$value$plusargs("window_commit=%d", window_commit))
      window_commit = 4;
    if (!$value$plusargs("bist_offset_ns=%f", bist_offset_ns))
      bist_offset_ns = 40000.0;
    if (!$value$plusargs("shift_cycles=%d", shift_cycles))
      shift_cycles = 200;
    if (!$value$plusargs("limit_ns=%f", limit_ns))
      limit_ns = 5.0e6;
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
        #(CLK_HALF_NS) clk = ~clk;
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
    spi_poll(REG_STATUS, 8'h01, 8'h00, 100000.0);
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
          spi_poll(address, argument[15:8], argument[7:0], real'(argument[31:16]) * 1000.0 * 2.0 * CLK_HALF_NS);
          if (address == REG_PENDING)
            $display("frames done at %0.1f ns", $realtime);
          pc++;
        end
        OP_BIST: begin
          bist_start();
          spi_poll(REG_STATUS, STATUS_BIST, STATUS_BIST, 10000.0);
          spi_poll(REG_STATUS, STATUS_BIST, 8'h00, 200000.0);
          spi_poll(REG_STATUS, 8'h01, 8'h00, 100000.0);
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
  // Run selection
  // ================================================================

  initial begin
    #1;
    $display("mode %s", mode);
    case (mode)
      "dense":   dense_traffic();
      "bist":    memory_test();
      "shift":   scan_shift();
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
