// ------------------------------------------------------------------
// kws_tb_host.svh    Pin drivers and monitors of the chip benches
// ------------------------------------------------------------------

  // ================================================================
  // Pins
  // ================================================================

  logic       clk;
  logic       rst_n;
  logic       spi_sck;
  logic       spi_cs_n;
  logic       spi_mosi;
  wire        spi_miso;
  wire  [3:0] wake;
  logic       jtag_tck;
  logic       jtag_trst_n;
  logic       jtag_tms;
  logic       jtag_tdi;
  wire        jtag_tdo;
  logic [7:0] scan_in;
  logic       scan_en;
  logic       test_mode;
  wire  [7:0] scan_out;

  kws_chip dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .spi_sck     (spi_sck),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .wake        (wake),
    .jtag_tck    (jtag_tck),
    .jtag_trst_n (jtag_trst_n),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_tdo    (jtag_tdo),
    .scan_in     (scan_in),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_out    (scan_out)
  );

  // A comparison with z only works in continuous assignments in the
  // two-state simulator, so the tristate pins are judged here once.
  wire miso_z      = (spi_miso === 1'bz);
  wire miso_driven = !miso_z && !$isunknown(spi_miso);
  wire tdo_z       = (jtag_tdo === 1'bz);
  wire tdo_driven  = !tdo_z && !$isunknown(jtag_tdo);

  // ================================================================
  // Timing
  // ================================================================

  localparam realtime SCK_HALF_NS      = 20.0;
  localparam realtime SPI_INPUT_NS     = 18.0;
  localparam realtime SPI_CS_LEAD_NS   = 40.0;
  localparam realtime SPI_CS_LAG_NS    = 40.0;
  localparam realtime SPI_CS_GAP_NS    = 100.0;
  localparam realtime TCK_PERIOD_NS    = 100.0;
  localparam realtime TAP_INPUT_NS     = 40.0;
  localparam realtime RST_MIN_NS       = 50.0;
  localparam realtime TRST_MIN_NS      = 100.0;

  real     period_ns;
  longint  cycle_count;

  initial begin
    period_ns = 10.0;
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("clk period %0.3f ns", period_ns);
    cycle_count = 0;
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk)
    cycle_count <= cycle_count + 1;

  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  // ================================================================
  // Verdict
  // ================================================================

  int error_count = 0;
  int check_count = 0;
  int error_limit = 25;

  initial
    void'($value$plusargs("error_limit=%d", error_limit));

  task automatic finish_run();
    pins_final_check();
    if (error_count == 0 && check_count == 0) begin
      error_count++;
      $error("run made no comparison");
    end
    $display("%0d checks, %0d failed, %0.1f us simulated", check_count, error_count, $realtime / 1000.0);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fail(input string message);
    error_count++;
    $error("at %0.1f ns: %s", $realtime, message);
    if (error_count >= error_limit) begin
      $display("error limit reached");
      finish_run();
    end
  endtask

  task automatic check_byte(input string what, input logic [7:0] seen, input logic [7:0] expected,
                            input logic [7:0] mask = 8'hFF);
    check_count++;
    if ((seen & mask) !== (expected & mask))
      fail($sformatf("%s: read 0x%02h, expected 0x%02h (mask 0x%02h)", what, seen, expected, mask));
  endtask

  task automatic check_value(input string what, input logic [127:0] seen, input logic [127:0] expected);
    check_count++;
    if (seen !== expected)
      fail($sformatf("%s: 0x%0h, expected 0x%0h", what, seen, expected));
  endtask

  task automatic check_true(input string what, input bit condition);
    check_count++;
    if (!condition)
      fail(what);
  endtask

  task automatic start_watchdog(input realtime limit_us);
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run still busy after %0.0f us", limit_us));
        finish_run();
      end
    join_none
  endtask

  // ================================================================
  // Pin start values and resets
  // ================================================================

  bit      chip_reset_done = 1'b0;
  realtime cs_rise_time    = 0.0;
  realtime cs_fall_time    = 0.0;

  initial begin
    rst_n       = 1'b1;
    spi_sck     = 1'b0;
    spi_cs_n    = 1'b1;
    spi_mosi    = 1'b0;
    jtag_tck    = 1'b0;
    jtag_trst_n = 1'b1;
    jtag_tms    = 1'b1;
    jtag_tdi    = 1'b0;
    scan_in     = 8'h00;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
  end

  // The chip leaves reset two clk edges after rst_n rises.
  task automatic chip_reset(input realtime length_ns = RST_MIN_NS);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    @(posedge clk);
    @(posedge clk);
    chip_reset_done = 1'b1;
  endtask

  // The resets fall after the pins have settled at their idle levels, so
  // that every asynchronous reset sees an edge in a two-state simulation.
  task automatic power_up();
    #(2.0 * period_ns);
    fork
      tap_reset(4.0 * TRST_MIN_NS);
      chip_reset(4.0 * RST_MIN_NS);
    join
    tap_idle(1);
  endtask

  // ================================================================
  // Always-on pin checks
  // ================================================================

  // Pins judged once rst_n has acted, and not while it is low
  always @(negedge clk) begin
    if (chip_reset_done && rst_n) begin
      if ($isunknown(wake))
        fail($sformatf("wake is unknown: %b", wake));
      if ($isunknown(scan_out) || scan_out !== 8'h00)
        fail($sformatf("scan_out is %b with test_mode low", scan_out));
    end
  end

  always @(negedge clk) begin
    if (chip_reset_done && spi_cs_n && $realtime - cs_rise_time >= 1.0 && !miso_z)
      fail("spi_miso is driven while spi_cs_n is high");
  end

  // The release of chip select is timed with a second SCK cycle on the
  // strength of this lead, so every transaction is held to it.
  always @(posedge spi_sck) begin
    if (!spi_cs_n && $realtime - cs_fall_time < SPI_CS_LEAD_NS)
      fail($sformatf("spi_sck rose %.1f ns after spi_cs_n fell, %.1f ns at least",
                     $realtime - cs_fall_time, SPI_CS_LEAD_NS));
  end

  // Set by a test from an rst_n assertion inside a transaction until
  // spi_cs_n rises, where the rest of the transaction must be ignored.
  bit miso_must_be_z = 1'b0;

  always @(negedge clk) begin
    if (miso_must_be_z && !miso_z)
      fail("spi_miso driven in a transaction that rst_n cut");
  end

  // ================================================================
  // SPI host
  // ================================================================

  typedef enum int {
    SPI_WRITE,
    SPI_READ,
    SPI_IGNORED,
    SPI_UNCHECKED
  } spi_kind_t;

  localparam int WAKE_SLOTS = 64;

  int         spi_byte_slot = -1;
  logic [3:0] wake_any [WAKE_SLOTS];
  logic [3:0] wake_all [WAKE_SLOTS];

  always @(posedge clk) begin
    if (spi_byte_slot >= 0) begin
      wake_any[spi_byte_slot] = wake_any[spi_byte_slot] | wake;
      wake_all[spi_byte_slot] = wake_all[spi_byte_slot] & wake;
    end
  end

  // Byte data check common to every read: reserved bits, constant
  // registers and the wake pins against the WAKE register.
  task automatic check_read_data(input logic [23:0] address, input logic [7:0] value, input int index);
    logic [3:0] any_seen;
    logic [3:0] all_seen;
    int         previous;
    int         earlier;

    if ((value & zero_bits(address)) != 8'h00)
      fail($sformatf("read of 0x%06h gave 0x%02h, bits 0x%02h must be 0", address, value, zero_bits(address)));
    if (address == REG_CHIP_ID)
      check_byte("CHIP_ID", value, CHIP_ID_VALUE);
    if (address == REG_REVISION)
      check_byte("REVISION", value, REVISION_VALUE);

    if (address == REG_WAKE) begin
      previous = (index - 1) % WAKE_SLOTS;
      earlier  = (index - 2) % WAKE_SLOTS;
      any_seen = wake_any[previous] | wake_any[earlier];
      all_seen = wake_all[previous] & wake_all[earlier];
      check_count++;
      if ((value[3:0] & ~any_seen) != 4'h0 || (~value[3:0] & all_seen) != 4'h0)
        fail($sformatf("WAKE read 0x%02h while the wake pins were %b (all) / %b (any)",
                       value, all_seen, any_seen));
    end
  endtask

  // One transaction in mode 0. The host changes spi_mosi 18 ns after the
  // falling edge, lowers spi_cs_n one SCK period before the first rising
  // edge and raises it one period after the last falling edge, which are
  // the latest and earliest times the interface allows. last_bits below
  // 8 cuts the last byte short. One process drives every transaction,
  // which keeps the simulator from copying the driver into each caller.
  logic [7:0]  spi_request_tx[$];
  logic [7:0]  spi_request_rx[$];
  spi_kind_t   spi_request_kind;
  int          spi_request_bits;
  bit          spi_request_built;
  logic [23:0] spi_request_address;
  logic [7:0]  spi_request_data[$];
  logic [7:0]  spi_request_mask[$];
  int          spi_request_count;
  string       spi_request_what;
  bit          spi_request_busy = 1'b0;

  // Raw transaction of the given bytes.
  task automatic spi_transfer(input logic [7:0] tx[$], input spi_kind_t kind, output logic [7:0] rx[$],
                              input int last_bits = 8);
    wait (!spi_request_busy);
    spi_request_tx    = tx;
    spi_request_kind  = kind;
    spi_request_bits  = last_bits;
    spi_request_built = 1'b0;
    spi_request_mask  = {};
    spi_request_busy  = 1'b1;
    wait (!spi_request_busy);
    rx = spi_request_rx;
  endtask

  // Write of data, or read of count bytes compared with data under mask
  // when mask is not empty. A read returns the data bytes alone.
  task automatic spi_access(input spi_kind_t kind, input logic [23:0] address, input logic [7:0] data[$],
                            input logic [7:0] mask[$], input int count, input string what);
    wait (!spi_request_busy);
    spi_request_kind    = kind;
    spi_request_bits    = 8;
    spi_request_built   = 1'b1;
    spi_request_address = address;
    spi_request_data    = data;
    spi_request_mask    = mask;
    spi_request_count   = count;
    spi_request_what    = what;
    spi_request_busy    = 1'b1;
    wait (!spi_request_busy);
  endtask

  // Expected HOST_SLOTS: one for each weight or accumulator byte written
  // or fetched, read-ahead included. Unknown from rst_n, a raw transaction
  // or a memory test until the next write of 0x80.
  longint host_slots_expected       = 0;
  bit     host_slots_known          = 1'b0;
  longint host_slots_at_snapshot    = 0;
  bit     host_slots_snapshot_known = 1'b0;
  int     chip_reset_count          = 0;

  always @(negedge rst_n) begin
    chip_reset_count++;
    host_slots_known = 1'b0;
  end

  // A wake pin falls only in rst_n, or in a transaction that can write
  // WAKE and up to WAKE_FALL_CYCLES after it, which covers the hand-over
  // of its last byte to clk.
  localparam int WAKE_FALL_CYCLES = 8;

  bit         wake_write_open  = 1'b0;
  longint     wake_write_until = -1;
  logic [3:0] wake_last        = 4'h0;
  int         wake_resets_seen = 0;

  always @(negedge clk) begin
    if (chip_reset_done && rst_n && chip_reset_count == wake_resets_seen && !wake_write_open
        && cycle_count > wake_write_until && (wake_last & ~wake) != 4'h0)
      fail($sformatf("wake fell from %b to %b without a write of WAKE or rst_n", wake_last, wake));
    wake_last = wake;
    wake_resets_seen = chip_reset_count;
  end

  // Host traffic that can take engine slots, for the macro pin checks
  bit     spi_engine_traffic = 1'b0;
  longint spi_engine_traffic_end = -1000;

  // Whether bytes from address on, count of them, touch a weight or
  // accumulator memory, whose host accesses take engine slots.
  function automatic bit spi_range_engine(input logic [23:0] address, input int count);
    longint first;
    longint last;

    first = longint'(address);
    last = first + longint'(count) - 1;
    if (count <= 0)
      return 1'b0;
    if (last >= longint'(WEIGHT_BASE) && first < longint'(WEIGHT_BASE + 4 * WEIGHT_BANK_BYTES))
      return 1'b1;
    return last >= longint'(ACCUMULATOR_BASE) && first < longint'(ACCUMULATOR_BASE) + 24'h2000;
  endfunction

  initial begin : spi_engine
    logic [23:0] address;
    logic [7:0]  shift_in;
    int          bits;
    int          count;
    int          resets_at_start;
    realtime     gap;
    bit          engine_traffic;

    forever begin
      wait (spi_request_busy);
      if (spi_request_built) begin
        address = spi_request_address;
        if (spi_request_kind == SPI_WRITE) begin
          spi_request_tx = {8'h02, address[23:16], address[15:8], address[7:0]};
          foreach (spi_request_data[i])
            spi_request_tx.push_back(spi_request_data[i]);
        end
        else begin
          spi_request_tx = {8'h03, address[23:16], address[15:8], address[7:0], 8'h00};
          repeat (spi_request_count)
            spi_request_tx.push_back(8'h00);
        end
      end
      spi_request_rx = {};
      count = spi_request_tx.size();
      address = (count >= 4) ? {spi_request_tx[1], spi_request_tx[2], spi_request_tx[3]} : 24'h0;
      resets_at_start = chip_reset_count;
      if (spi_request_built && spi_request_kind == SPI_READ && REG_FRAMES >= address
          && REG_FRAMES <= address + 24'(spi_request_count + 1)) begin
        host_slots_at_snapshot    = host_slots_expected;
        host_slots_snapshot_known = host_slots_known;
      end

      gap = cs_rise_time + SPI_CS_GAP_NS - $realtime;
      if (gap > 0.0)
        #(gap);

      // Whether the transaction can take engine slots (macro pin checks)
      if (!spi_request_built)
        engine_traffic = 1'b1;
      else if (spi_request_kind == SPI_WRITE)
        engine_traffic = spi_range_engine(address, spi_request_data.size());
      else
        engine_traffic = spi_range_engine(address, spi_request_count + 2);
      if (engine_traffic)
        spi_engine_traffic = 1'b1;

      if (!spi_request_built || (spi_request_kind == SPI_WRITE && address <= REG_WAKE
                                 && longint'(REG_WAKE) < longint'(address) + spi_request_data.size()))
        wake_write_open = 1'b1;

      spi_byte_slot = 0;
      wake_any[0] = wake;
      wake_all[0] = wake;
      spi_cs_n = 1'b0;
      cs_fall_time = $realtime;
      spi_mosi = spi_request_tx[0][7];
      #(SPI_CS_LEAD_NS);

      for (int index = 0; index < count; index++) begin
        bits = (index == count - 1) ? spi_request_bits : 8;
        shift_in = 8'h00;

        for (int bit_index = 7; bit_index >= 8 - bits; bit_index--) begin
          check_count++;
          case (spi_request_kind)
            SPI_WRITE, SPI_IGNORED: begin
              if (!miso_z)
                fail($sformatf("spi_miso driven in byte %0d of a %s transaction", index, spi_request_kind.name()));
            end
            SPI_READ: begin
              if (index == 0 && !miso_z)
                fail("spi_miso driven during the command byte of a read");
              if (index >= 1 && !miso_driven)
                fail($sformatf("spi_miso not driven at the sampling edge of bit %0d of byte %0d of a read from 0x%06h",
                               bit_index, index, address));
              if (index >= 1 && index <= 4 && spi_miso !== 1'b0)
                fail($sformatf("spi_miso not 0 in address or dummy byte %0d of a read", index));
            end
            default: ;
          endcase
          shift_in[bit_index] = spi_miso;

          spi_sck = 1'b1;
          #(SCK_HALF_NS);
          spi_sck = 1'b0;

          if (bit_index > 8 - bits) begin
            #(SPI_INPUT_NS);
            spi_mosi = spi_request_tx[index][bit_index - 1];
            #(SCK_HALF_NS - SPI_INPUT_NS);
          end
        end

        if (bits == 8) begin
          spi_request_rx.push_back(shift_in);
          if (spi_request_kind == SPI_READ && index >= 5)
            check_read_data(address + 24'(index - 5), shift_in, index);
        end

        spi_byte_slot = (index + 1) % WAKE_SLOTS;
        wake_any[spi_byte_slot] = wake;
        wake_all[spi_byte_slot] = wake;

        if (index < count - 1) begin
          #(SPI_INPUT_NS);
          spi_mosi = spi_request_tx[index + 1][7];
          #(SCK_HALF_NS - SPI_INPUT_NS);
        end
      end

      #(SPI_CS_LAG_NS);
      spi_cs_n = 1'b1;
      spi_byte_slot = -1;
      cs_rise_time = $realtime;
      if (wake_write_open) begin
        wake_write_open = 1'b0;
        wake_write_until = cycle_count + WAKE_FALL_CYCLES;
      end
      if (engine_traffic) begin
        spi_engine_traffic = 1'b0;
        spi_engine_traffic_end = cycle_count;
      end

      if (!spi_request_built || chip_reset_count != resets_at_start) begin
        host_slots_known = 1'b0;
        host_slots_snapshot_known = 1'b0;
      end
      else if (spi_request_kind == SPI_WRITE) begin
        foreach (spi_request_data[i]) begin
          if (address + 24'(i) == REG_FRAMES) begin
            host_slots_expected = 0;
            host_slots_known = 1'b1;
          end
          else if (engine_address(address + 24'(i))) begin
            host_slots_expected++;
          end
        end
      end
      else begin
        for (int i = 0; i < spi_request_count + 2; i++)
          if (engine_address(address + 24'(i)))
            host_slots_expected++;
      end

      if (spi_request_built && spi_request_kind == SPI_READ) begin
        spi_request_rx = spi_request_rx[5:$];
        foreach (spi_request_mask[i])
          check_byte($sformatf("%s byte 0x%06h", spi_request_what, spi_request_address + 24'(i)),
                     spi_request_rx[i], spi_request_data[i], spi_request_mask[i]);
      end
      spi_request_busy = 1'b0;
    end
  end

  logic [7:0] no_bytes[$];

  task automatic spi_write(input logic [23:0] address, input logic [7:0] data[$]);
    spi_access(SPI_WRITE, address, data, no_bytes, 0, "");
  endtask

  task automatic spi_write_byte(input logic [23:0] address, input logic [7:0] value);
    spi_access(SPI_WRITE, address, {value}, no_bytes, 0, "");
  endtask

  task automatic spi_read(input logic [23:0] address, input int count, output logic [7:0] data[$]);
    spi_access(SPI_READ, address, no_bytes, no_bytes, count, "");
    data = spi_request_rx;
  endtask

  task automatic spi_read_byte(input logic [23:0] address, output logic [7:0] value);
    spi_access(SPI_READ, address, no_bytes, no_bytes, 1, "");
    value = spi_request_rx[0];
  endtask

  task automatic spi_expect(input logic [23:0] address, input logic [7:0] expected[$], input logic [7:0] mask[$],
                            input string what);
    spi_access(SPI_READ, address, expected, mask, expected.size(), what);
  endtask

  task automatic expect_byte(input logic [23:0] address, input logic [7:0] expected, input logic [7:0] mask = 8'hFF,
                             input string what = "");
    spi_access(SPI_READ, address, {expected}, {mask}, 1, what);
  endtask

  task automatic poll_byte(input logic [23:0] address, input logic [7:0] mask, input logic [7:0] expected,
                           input longint limit_cycles, input string what);
    logic [7:0] value;
    longint     start;

    start = cycle_count;
    forever begin
      spi_read_byte(address, value);
      if ((value & mask) == (expected & mask)) begin
        check_count++;
        break;
      end
      if (cycle_count - start > limit_cycles) begin
        fail($sformatf("%s: 0x%06h still reads 0x%02h after %0d cycles", what, address, value, limit_cycles));
        break;
      end
    end
  endtask

  // ================================================================
  // TAP host
  // ================================================================

  tap_state_t tap_state       = TAP_RESET;
  bit         tap_state_known = 1'b0;

  // TCK cycles that start with jtag_tck low. jtag_tms and jtag_tdi change
  // 40 ns after the previous falling edge, and jtag_tdo is sampled at the
  // rising edge, 50 ns after the falling edge. One process runs every
  // sequence of cycles, for the same reason as the SPI host.
  typedef enum int {
    TAP_CYCLES,
    TAP_IR_SCAN,
    TAP_DR_SCAN,
    TAP_DR_ENTER
  } tap_kind_t;

  localparam int TAP_VECTOR_BITS = 160;

  tap_kind_t                  tap_request_kind;
  int                         tap_request_length;
  logic [127:0]               tap_request_data;
  logic [127:0]               tap_request_result;
  logic                       tap_request_tms;
  realtime                    tap_request_capture;
  realtime                    tap_request_update;
  bit                         tap_request_busy = 1'b0;

  task automatic tap_request(input tap_kind_t kind, input int length, input logic [127:0] data,
                             input logic tms = 1'b0);
    wait (!tap_request_busy);
    tap_request_kind   = kind;
    tap_request_length = length;
    tap_request_data   = data;
    tap_request_tms    = tms;
    tap_request_busy   = 1'b1;
    wait (!tap_request_busy);
  endtask

  // Between scans jtag_tck stands still outside the Shift states.
  always @(negedge clk) begin
    if (tap_state_known && !tap_request_busy && jtag_trst_n
        && tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR && !tdo_z)
      fail($sformatf("jtag_tdo driven in %s with jtag_tck stopped", tap_state.name()));
  end

  initial begin : tap_engine
    logic [TAP_VECTOR_BITS-1:0] tms;
    logic [TAP_VECTOR_BITS-1:0] tdi;
    logic [TAP_VECTOR_BITS-1:0] tdo;
    realtime                    rise [TAP_VECTOR_BITS];
    int                         first;
    int                         cycles;
    int                         length;

    forever begin
      wait (tap_request_busy);
      length = tap_request_length;
      first = (tap_state == TAP_RESET) ? 1 : 0;
      tms = '0;
      tdi = '0;

      // Idle or reset cycles, IR scan from Run-Test/Idle back to it, or DR scan
      case (tap_request_kind)
        TAP_CYCLES: begin
          tms = tap_request_tms ? '1 : '0;
          cycles = length;
        end
        TAP_IR_SCAN: begin
          tms[first +: 4] = 4'b0011;
          for (int i = 0; i < length; i++)
            tdi[first + 4 + i] = tap_request_data[i];
          tms[first + 3 + length] = 1'b1;
          tms[first + 4 + length] = 1'b1;
          cycles = first + length + 6;
        end
        TAP_DR_ENTER: begin
          tms[first] = 1'b1;
          for (int i = 0; i < length; i++)
            tdi[first + 3 + i] = tap_request_data[i];
          cycles = first + length + 3;
        end
        default: begin
          tms[first] = 1'b1;
          for (int i = 0; i < length; i++)
            tdi[first + 3 + i] = tap_request_data[i];
          tms[first + 2 + length] = 1'b1;
          tms[first + 3 + length] = 1'b1;
          cycles = first + length + 5;
        end
      endcase

      tdo = '0;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        jtag_tms = tms[cycle];
        jtag_tdi = tdi[cycle];
        #(TCK_PERIOD_NS / 2.0 - TAP_INPUT_NS);

        if (tap_state_known) begin
          check_count++;
          if (tap_state == TAP_SHIFT_DR || tap_state == TAP_SHIFT_IR) begin
            if (!tdo_driven)
              fail($sformatf("jtag_tdo not driven in %s", tap_state.name()));
          end
          else if (!tdo_z) begin
            fail($sformatf("jtag_tdo driven in %s", tap_state.name()));
          end
        end
        tdo[cycle] = jtag_tdo;
        jtag_tck = 1'b1;
        rise[cycle] = $realtime;
        if (tap_state_known)
          tap_state = tap_next(tap_state, tms[cycle]);
        #(TCK_PERIOD_NS / 2.0);

        jtag_tck = 1'b0;
        #(TAP_INPUT_NS);
      end

      tap_request_result = '0;
      case (tap_request_kind)
        TAP_IR_SCAN: begin
          for (int i = 0; i < length; i++)
            tap_request_result[i] = tdo[first + 4 + i];
        end
        TAP_DR_SCAN: begin
          for (int i = 0; i < length; i++)
            tap_request_result[i] = tdo[first + 3 + i];
          tap_request_capture = rise[first + 2];
          tap_request_update = rise[first + length + 3] + TCK_PERIOD_NS / 2.0;
        end
        default: ;
      endcase
      tap_request_busy = 1'b0;
    end
  end

  task automatic tap_reset(input realtime length_ns = TRST_MIN_NS);
    jtag_trst_n = 1'b0;
    tap_state = TAP_RESET;
    tap_state_known = 1'b1;
    #(length_ns);
    jtag_trst_n = 1'b1;
    check_true("jtag_tdo high impedance after jtag_trst_n", tdo_z);
  endtask

  task automatic tap_reset_by_tms();
    tap_request(TAP_CYCLES, 5, '0, 1'b1);
    tap_state = TAP_RESET;
    tap_state_known = 1'b1;
  endtask

  // Into Shift-DR and length shifts, staying there.
  task automatic tap_dr_enter(input int length, input logic [127:0] data_in);
    tap_request(TAP_DR_ENTER, length, data_in);
  endtask

  task automatic tap_idle(input int count = 1);
    tap_request(TAP_CYCLES, count, '0);
  endtask

  task automatic tap_ir(input logic [3:0] instruction, output logic [3:0] captured);
    tap_request(TAP_IR_SCAN, 4, 128'(instruction));
    captured = tap_request_result[3:0];
  endtask

  task automatic tap_load_ir(input logic [3:0] instruction);
    logic [3:0] captured;

    tap_ir(instruction, captured);
    check_value("IR capture", captured, IR_CAPTURE);
  endtask

  // Data scan of length bits, bit 0 first. capture_time is the rising
  // edge that leaves Capture-DR, update_time the falling edge in Update-DR.
  task automatic tap_dr(input int length, input logic [127:0] data_in, output logic [127:0] data_out,
                        output realtime capture_time, output realtime update_time);
    tap_request(TAP_DR_SCAN, length, data_in);
    data_out = tap_request_result;
    capture_time = tap_request_capture;
    update_time = tap_request_update;
  endtask

  task automatic tap_scan(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    realtime capture_time;
    realtime update_time;

    tap_dr(length, data_in, data_out, capture_time, update_time);
  endtask

  // ================================================================
  // Memory test through the TAP
  // ================================================================

  typedef struct packed {
    logic [109:0] address;
    logic [10:0]  failed;
    logic         running;
    logic         done;
  } bist_result_t;

  task automatic setup_write(input logic [10:0] value, output logic [10:0] previous);
    logic [127:0] data_out;

    tap_load_ir(IR_SETUP);
    tap_scan(SETUP_BITS, 128'(value), data_out);
    previous = data_out[10:0];
  endtask

  task automatic bist_start(output realtime update_time);
    logic [127:0] data_out;
    realtime      capture_time;

    host_slots_known = 1'b0;
    tap_load_ir(IR_BIST);
    tap_dr(BIST_BITS, 128'h1, data_out, capture_time, update_time);
  endtask

  task automatic bist_read(output bist_result_t result);
    logic [127:0] data_out;

    tap_load_ir(IR_BIST);
    tap_scan(BIST_BITS, 128'h0, data_out);
    result = data_out[BIST_BITS-1:0];
  endtask

  // Short scans of DONE and RUNNING. Two bits are shifted, so the update
  // loads the captured FAIL bit of macro 0 into the start bit, which can
  // only start a test when macro 0 has failed one that has ended.
  task automatic bist_poll(input realtime start_time, input longint limit_cycles, output bit done,
                           output longint cycles_after, output longint cycles_before);
    logic [127:0] data_out;
    realtime      capture_time;
    realtime      update_time;
    realtime      previous_capture;

    tap_load_ir(IR_BIST);
    previous_capture = start_time;
    done = 1'b0;
    forever begin
      tap_dr(2, 128'h0, data_out, capture_time, update_time);
      if (data_out[0] === 1'b1) begin
        done = 1'b1;
        break;
      end
      if ((capture_time - start_time) / period_ns > limit_cycles)
        break;
      previous_capture = capture_time;
    end
    cycles_after  = longint'((capture_time - start_time) / period_ns);
    cycles_before = longint'((previous_capture - start_time) / period_ns);
  endtask

  // Between update_time and a captured DONE lie the update edge, the
  // request synchronizer, a start cycle, the run and the DONE synchronizer.
  function automatic longint bist_sync_cycles();
    return longint'((TCK_PERIOD_NS / 2.0 + 3.0 * TCK_PERIOD_NS) / period_ns) + 5;
  endfunction

  task automatic check_bist_length(input longint cycles_before, input longint cycles_after, input string what);
    longint stages;

    stages = bist_sync_cycles();
    check_true($sformatf("%s: DONE seen %0d cycles after the start, before the %0d cycles of the run",
                         what, cycles_after, BIST_RUN_CYCLES), cycles_after >= BIST_RUN_CYCLES);
    check_true($sformatf("%s: DONE still 0 %0d cycles after the start, over the %0d cycles of the run",
                         what, cycles_before, BIST_RUN_CYCLES), cycles_before <= BIST_RUN_CYCLES + stages);
  endtask

  task automatic check_bist_pass(input bist_result_t result, input string what);
    check_value({what, ": DONE"}, result.done, 1);
    check_value({what, ": RUNNING"}, result.running, 0);
    check_value({what, ": FAIL bits"}, result.failed, 0);
    check_value({what, ": failing addresses"}, result.address, 0);
  endtask

  // Full memory test with every macro selected.
  task automatic bist_run(input string what, output longint cycles);
    logic [10:0]  previous;
    realtime      start_time;
    bit           done;
    longint       cycles_before;
    bist_result_t result;

    setup_write(11'h7FF, previous);
    bist_start(start_time);
    bist_poll(start_time, 3 * BIST_CYCLE_LIMIT, done, cycles, cycles_before);
    check_true($sformatf("%s: memory test finished", what), done);
    check_bist_length(cycles_before, cycles, what);
    bist_read(result);
    check_bist_pass(result, what);
  endtask

  // ================================================================
  // Macro pins
  // ================================================================

  `include "kws_tb_pins.svh"
