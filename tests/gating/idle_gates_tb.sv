// ------------------------------------------------------------------
// idle_gates_tb.sv    Clock gates and macro enables of the idle chip
// ------------------------------------------------------------------

`timescale 1ns / 1ps

// ==================================================================
// Probes
// ==================================================================

package idle_probe_pkg;

  bit     window_open = 1'b0;
  longint window_edges = 0;

  string  gate_names[$];
  longint gate_window_edges[$];
  longint gate_total_edges[$];

  string  pin_names[$];
  longint pin_window_edges[$];
  longint pin_total_edges[$];
  longint pin_first_edge[$];
  longint pin_window_unknown[$];

  string  macro_names[$];
  longint macro_total_edges[$];

  // Path below the bench top, without the probe's own name
  function automatic string owner_path(input string path);
    int first;
    int last;

    first = 0;
    last = path.len() - 1;
    for (int i = path.len() - 1; i >= 0; i--)
      if (path[i] == ".") begin
        last = i - 1;
        break;
      end
    for (int i = 0; i < path.len(); i++)
      if (path[i] == ".") begin
        first = i + 1;
        break;
      end
    if (path.substr(first, first + 3) == "dut.")
      first += 4;
    return path.substr(first, last);
  endfunction

  function automatic int add_gate(input string path);
    gate_names.push_back(owner_path(path));
    gate_window_edges.push_back(0);
    gate_total_edges.push_back(0);
    return gate_names.size() - 1;
  endfunction

  function automatic int add_macro(input string path);
    macro_names.push_back(owner_path(path));
    macro_total_edges.push_back(0);
    return macro_names.size() - 1;
  endfunction

  function automatic int add_pin(input string path, input string pin);
    pin_names.push_back({owner_path(path), " ", pin});
    pin_window_edges.push_back(0);
    pin_total_edges.push_back(0);
    pin_first_edge.push_back(-1);
    pin_window_unknown.push_back(0);
    return pin_names.size() - 1;
  endfunction

endpackage

// Rising edges of one gate's output
module idle_gate_probe (
  input wire gclk
);

  int index = -1;

  initial
    index = idle_probe_pkg::add_gate($sformatf("%m"));

  always @(posedge gclk) begin
    if (index >= 0) begin
      idle_probe_pkg::gate_total_edges[index]++;
      if (idle_probe_pkg::window_open)
        idle_probe_pkg::gate_window_edges[index]++;
    end
  end

endmodule

// Enable pins of one macro, judged at the edges of its clock. An
// unknown level counts as high. PINS names the bits from the most
// significant down, separated by spaces.
module idle_sram_probe #(
  parameter int    WIDTH = 1,
  parameter string PINS  = ""
) (
  input wire             clk,
  input wire [WIDTH-1:0] enables
);

  int index [WIDTH];
  int macro = -1;

  initial begin
    string names[$];
    int    start;

    macro = idle_probe_pkg::add_macro($sformatf("%m"));
    start = 0;
    for (int i = 0; i <= PINS.len(); i++)
      if (i == PINS.len() || PINS[i] == " ") begin
        if (i > start)
          names.push_back(PINS.substr(start, i - 1));
        start = i + 1;
      end
    for (int bit_index = 0; bit_index < WIDTH; bit_index++)
      index[bit_index] = idle_probe_pkg::add_pin($sformatf("%m"),
                                                 (WIDTH - 1 - bit_index < names.size())
                                                 ? names[WIDTH - 1 - bit_index] : $sformatf("bit %0d", bit_index));
  end

  always @(posedge clk) begin
    if (macro >= 0 && enables !== '0)
      idle_probe_pkg::macro_total_edges[macro]++;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++)
      if (enables[bit_index] !== 1'b0) begin
        idle_probe_pkg::pin_total_edges[index[bit_index]]++;
        if (idle_probe_pkg::window_open) begin
          idle_probe_pkg::pin_window_edges[index[bit_index]]++;
          if (enables[bit_index] !== 1'b1)
            idle_probe_pkg::pin_window_unknown[index[bit_index]]++;
          if (idle_probe_pkg::pin_first_edge[index[bit_index]] < 0)
            idle_probe_pkg::pin_first_edge[index[bit_index]] = idle_probe_pkg::window_edges;
        end
      end
  end

endmodule

// ==================================================================
// Bench
// ==================================================================

module idle_gates_tb;

  import kws_tb_pkg::*;

  `include "kws_tb_host.svh"

  bind kws_clock_gate idle_gate_probe u_idle_probe (.gclk(gclk));

  bind RM_IHPSG13_1P_1024x64_c2_bm_bist idle_sram_probe #(
    .WIDTH (7),
    .PINS  ("A_MEN A_WEN A_REN A_BIST_EN A_BIST_MEN A_BIST_WEN A_BIST_REN")
  ) u_idle_probe (
    .clk     (A_CLK),
    .enables ({A_MEN, A_WEN, A_REN, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN})
  );

  bind RM_IHPSG13_2P_256x32_c2_bm_bist idle_sram_probe #(
    .WIDTH (14),
    .PINS  ({"A_MEN A_WEN A_REN A_BIST_EN A_BIST_MEN A_BIST_WEN A_BIST_REN ",
             "B_MEN B_WEN B_REN B_BIST_EN B_BIST_MEN B_BIST_WEN B_BIST_REN"})
  ) u_idle_probe (
    .clk     (A_CLK),
    .enables ({A_MEN, A_WEN, A_REN, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
               B_MEN, B_WEN, B_REN, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN})
  );

  // ================================================================
  // Settings
  // ================================================================

  // The table of clock gates in the specification, section 5.1, lists
  // 34 gates. A run on an earlier release passes its own count.
  int min_gates = 34;

  localparam int SETTLE_CYCLES = 50;
  localparam int ACTION_CYCLES = 500;
  localparam int LONG_CYCLES   = 2000;
  localparam int FRAME_LIMIT   = 60000;

  initial
    void'($value$plusargs("min_gates=%d", min_gates));

  // ================================================================
  // Verdict
  // ================================================================

  string gating_errors[$];
  string gating_subjects[$];

  // The subject names the broken gate, pin or check in the verdict
  task automatic gating_fail(input string message, input string subject);
    bit known;

    gating_errors.push_back(message);
    known = 1'b0;
    foreach (gating_subjects[i])
      if (gating_subjects[i] == subject)
        known = 1'b1;
    if (!known)
      gating_subjects.push_back(subject);
    $display("GATING ERROR at %0.1f ns: %s", $realtime, message);
  endtask

  // ================================================================
  // Idle windows
  // ================================================================

  localparam int WINDOWS = 32;

  string  window_names[$];
  longint window_gate_edges [WINDOWS][$];

  // Every gate and macro enable over cycles edges of clk, from one
  // falling edge to another, with spi_cs_n high throughout
  task automatic idle_window(input string name, input int cycles);
    int gates_open;
    int pins_high;

    @(negedge clk);
    idle_probe_pkg::window_edges = 0;
    foreach (idle_probe_pkg::gate_window_edges[i])
      idle_probe_pkg::gate_window_edges[i] = 0;
    foreach (idle_probe_pkg::pin_window_edges[i]) begin
      idle_probe_pkg::pin_window_edges[i] = 0;
      idle_probe_pkg::pin_first_edge[i] = -1;
      idle_probe_pkg::pin_window_unknown[i] = 0;
    end
    idle_probe_pkg::window_open = 1'b1;

    repeat (cycles) begin
      @(posedge clk);
      idle_probe_pkg::window_edges++;
      if (spi_cs_n !== 1'b1 || rst_n !== 1'b1)
        gating_fail($sformatf("window %s: spi_cs_n or rst_n not high", name), "bench pins");
    end
    @(negedge clk);
    idle_probe_pkg::window_open = 1'b0;

    gates_open = 0;
    foreach (idle_probe_pkg::gate_window_edges[i])
      if (idle_probe_pkg::gate_window_edges[i] != 0) begin
        gates_open++;
        gating_fail($sformatf("window %s: gate %s passed %0d of %0d edges", name, idle_probe_pkg::gate_names[i],
                              idle_probe_pkg::gate_window_edges[i], cycles), idle_probe_pkg::gate_names[i]);
      end
    pins_high = 0;
    foreach (idle_probe_pkg::pin_window_edges[i])
      if (idle_probe_pkg::pin_window_edges[i] != 0) begin
        pins_high++;
        gating_fail($sformatf("window %s: macro %s high at %0d of %0d edges (%0d of them unknown), first at edge %0d",
                              name, idle_probe_pkg::pin_names[i], idle_probe_pkg::pin_window_edges[i], cycles,
                              idle_probe_pkg::pin_window_unknown[i], idle_probe_pkg::pin_first_edge[i]),
                    idle_probe_pkg::pin_names[i]);
      end

    if (window_names.size() < WINDOWS) begin
      window_gate_edges[window_names.size()] = idle_probe_pkg::gate_window_edges;
      window_names.push_back(name);
    end
    $display("window %s %5d cycles at %9.1f ns: %0d of %0d gates passed an edge, %0d of %0d macro enables high",
             padded(name, 18), cycles, $realtime, gates_open, idle_probe_pkg::gate_names.size(), pins_high,
             idle_probe_pkg::pin_names.size());
  endtask

  // ================================================================
  // Host steps
  // ================================================================

  // No frame pending or running and no clear, read before an action
  task automatic expect_quiet(input string what);
    expect_byte(REG_STATUS, 8'h00, STATUS_CLEARING | STATUS_BUSY | STATUS_BIST, {what, ": STATUS"});
    expect_byte(REG_PENDING, 8'h00, 8'h0F, {what, ": PENDING"});
  endtask

  task automatic settle_and_check(input string name, input int cycles = ACTION_CYCLES);
    wait_cycles(SETTLE_CYCLES);
    idle_window(name, cycles);
  endtask

  task automatic set_up();
    logic [7:0] data[$];

    spi_write_byte(REG_FRAMES, 8'h00);
    spi_write(REG_THRESHOLD, {8'h0A, 8'h04, 8'h04, 8'h04, 8'h02});
    spi_write(REG_SCALE, {8'h41, 8'h4E, 8'h5F, 8'h76});
    spi_write(REG_SHIFT, {8'h0C, 8'h0B, 8'h0B, 8'h0B});
    spi_write(REG_WAKE_MASK, {8'hFF, 8'hFF, 8'h0F, 8'h0F, 8'h01, 8'h80, 8'h00, 8'h00});
    data = {};
    for (int c = 0; c < 16; c++)
      data = {data, 8'(8'h20 + 8 * c), 8'h01, 8'h00, 8'h00};
    spi_write(REG_CLASS_THRESHOLD, data);

    // A few weights of every bank, so that a frame carries data
    for (int bank = 0; bank < 4; bank++) begin
      data = {};
      for (int i = 0; i < 48; i++)
        data.push_back(8'((i * 37 + bank * 11) % 200 + 3));
      spi_write(weight_address(bank, 0, 0), data);
    end

    // Every staging area once, so that every staging gate has opened
    for (int stream = 0; stream < STREAMS; stream++)
      write_features(stream, stream);

    spi_write_byte(REG_CONTROL, CONTROL_RUN);
  endtask

  task automatic write_features(input int stream, input int seed);
    logic [7:0] data[$];

    data = {};
    for (int feature = 0; feature < FEATURES; feature++)
      data.push_back(8'((feature * 7 + seed * 13) & 8'h7F));
    spi_write(staging_address(stream, 0), data);
  endtask

  task automatic run_frame(input int stream);
    write_features(stream, stream + 5);
    spi_write_byte(REG_COMMIT, 8'(1 << stream));
    poll_byte(REG_PENDING, 8'(1 << stream), 8'h00, FRAME_LIMIT, $sformatf("frame of stream %0d: PENDING", stream));
    poll_byte(REG_STATUS, STATUS_BUSY, 8'h00, FRAME_LIMIT, $sformatf("frame of stream %0d: STATUS.BUSY", stream));
  endtask

  // ================================================================
  // Full-compare marks
  // ================================================================

  // A settings or accumulator write marks every layer of every stream
  // through the pulse register mark_all. A frame start clears its own
  // stream's marks, so the bench looks at a stream whose frame has just
  // run, to see the write set them again.
  function automatic logic [4:0] stream_marks(input int stream);
    return dut.u_core.u_sequencer.mark[stream];
  endfunction

  task automatic expect_marks_clear(input int stream);
    check_count++;
    if (stream_marks(stream) !== 5'b00000)
      gating_fail($sformatf("marks of stream %0d are %b after its frame, so the mark check below cannot fail",
                            stream, stream_marks(stream)), "marks cleared by a frame");
  endtask

  task automatic expect_marks_set(input string what);
    for (int stream = 0; stream < STREAMS; stream++) begin
      check_count++;
      if (stream_marks(stream) !== 5'b11111)
        gating_fail($sformatf("%s: full-compare marks of stream %0d are %b, all five layers expected", what,
                              stream, stream_marks(stream)), $sformatf("marks of stream %0d", stream));
    end
  endtask

  // ================================================================
  // Report
  // ================================================================

  function automatic string padded(input string text, input int width);
    padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
  endfunction

  task automatic report_gates();
    string line;

    $display("windows:");
    foreach (window_names[w])
      $display("  W%0d  %s", w + 1, window_names[w]);
    line = {padded("gate", 44), "     run"};
    foreach (window_names[w])
      line = {line, $sformatf(" %4s", $sformatf("W%0d", w + 1))};
    $display("%s", line);
    foreach (idle_probe_pkg::gate_names[i]) begin
      line = {padded(idle_probe_pkg::gate_names[i], 44), $sformatf(" %7d", idle_probe_pkg::gate_total_edges[i])};
      foreach (window_names[w])
        line = {line, $sformatf(" %4d", window_gate_edges[w][i])};
      $display("%s", line);
    end
  endtask

  task automatic finish_gating();
    string  subjects;
    int     never_open;
    int     never_enabled;
    longint gate_edges;

    report_gates();

    // The probes must be seen to work
    check_count++;
    if (idle_probe_pkg::gate_names.size() == 0)
      gating_fail("no clock gate found in the design", "gate count");
    else if (idle_probe_pkg::gate_names.size() < min_gates)
      gating_fail($sformatf("%0d clock gates found, %0d at least", idle_probe_pkg::gate_names.size(), min_gates),
                  "gate count");
    gate_edges = 0;
    never_open = 0;
    foreach (idle_probe_pkg::gate_total_edges[i]) begin
      gate_edges += idle_probe_pkg::gate_total_edges[i];
      if (idle_probe_pkg::gate_total_edges[i] == 0) begin
        never_open++;
        $display("note: gate %s passed no edge in the whole run", idle_probe_pkg::gate_names[i]);
      end
    end
    check_count++;
    if (gate_edges == 0)
      gating_fail("no gate passed an edge in the whole run, so the gate probes see nothing", "gate probes");
    never_enabled = 0;
    foreach (idle_probe_pkg::pin_names[i])
      if (idle_probe_pkg::pin_total_edges[i] == 0)
        never_enabled++;
    check_count++;
    if (idle_probe_pkg::pin_names.size() != 5 * 7 + 6 * 14)
      gating_fail($sformatf("%0d macro enable pins probed, %0d expected (11 macros)", idle_probe_pkg::pin_names.size(),
                            5 * 7 + 6 * 14), "macro probes");
    check_count++;
    if (idle_probe_pkg::macro_names.size() != 11)
      gating_fail($sformatf("%0d macros probed, 11 expected", idle_probe_pkg::macro_names.size()), "macro probes");
    foreach (idle_probe_pkg::macro_names[i]) begin
      check_count++;
      if (idle_probe_pkg::macro_total_edges[i] == 0)
        gating_fail($sformatf("macro %s never enabled in the whole run, so its probe sees nothing",
                              idle_probe_pkg::macro_names[i]), "macro probes");
    end

    $display("%0d clock gates (%0d at least), %0d passed no edge in the run; %0d macro enable pins, %0d never high",
             idle_probe_pkg::gate_names.size(), min_gates, never_open, idle_probe_pkg::pin_names.size(),
             never_enabled);
    $display("%0d idle windows, %0d checks, %0d gating errors, %0d bench errors, %0.1f us simulated",
             window_names.size(), check_count, gating_errors.size(), error_count, $realtime / 1000.0);

    if (gating_errors.size() == 0 && error_count == 0) begin
      $display("GATING PASS");
      $finish;
    end

    subjects = "";
    foreach (gating_subjects[i])
      subjects = {subjects, (i == 0) ? "" : ", ", gating_subjects[i]};
    if (error_count != 0)
      subjects = {subjects, (subjects == "") ? "" : ", ", $sformatf("%0d bench errors", error_count)};
    $display("GATING FAIL %0d errors: %s", gating_errors.size() + error_count, subjects);
    $fatal(1, "idle gating check failed");
  endtask

  // ================================================================
  // Sequence
  // ================================================================

  initial begin : idle_sequence
    logic [7:0] value;
    longint     bist_cycles;

    error_limit = 1000;
    start_watchdog(5000.0);
    power_up();
    poll_byte(REG_STATUS, STATUS_CLEARING, 8'h00, 2000, "clear after reset");
    expect_quiet("after reset");
    settle_and_check("reset");

    // The memory test leaves every memory at 0, and a clear follows it
    bist_run("memory test", bist_cycles);
    poll_byte(REG_STATUS, STATUS_CLEARING, 8'h00, 2000, "clear after the memory test");
    settle_and_check("memory test");

    set_up();
    expect_quiet("set-up");
    settle_and_check("set-up", LONG_CYCLES);

    run_frame(0);
    settle_and_check("frame stream 0", LONG_CYCLES);
    expect_marks_clear(0);

    expect_quiet("threshold write");
    spi_write_byte(REG_THRESHOLD + 1, 8'h05);
    wait_cycles(SETTLE_CYCLES);
    expect_marks_set("threshold write");
    idle_window("threshold write", ACTION_CYCLES);

    expect_quiet("register read");
    expect_byte(REG_THRESHOLD + 1, 8'h05, 8'hFF, "THRESHOLD1");
    settle_and_check("register read");

    expect_quiet("counter snapshot");
    spi_read_byte(REG_FRAMES, value);
    check_byte("FRAMES after one frame", value, 8'h01);
    settle_and_check("counter snapshot");

    expect_quiet("history write");
    spi_write_byte(history_address(17, 3), 8'hA5);
    settle_and_check("history write");

    expect_quiet("history read");
    expect_byte(history_address(17, 3), 8'hA5, 8'hFF, "history byte");
    settle_and_check("history read");

    expect_quiet("weight read");
    expect_byte(weight_address(2, 1, 4), 8'((12 * 37 + 2 * 11) % 200 + 3), 8'hFF, "weight byte");
    settle_and_check("weight read");

    expect_quiet("weight write");
    spi_write_byte(weight_address(3, 700, 5), 8'h5A);
    settle_and_check("weight write");

    expect_quiet("wake settings");
    spi_write(REG_CLASS_THRESHOLD + 4 * 3, {8'h44, 8'h02, 8'h00});
    settle_and_check("wake settings");

    expect_quiet("counter clear");
    spi_write_byte(REG_FRAMES, 8'h00);
    settle_and_check("counter clear");

    expect_quiet("frame stream 1");
    run_frame(1);
    settle_and_check("frame stream 1");
    expect_marks_clear(1);

    expect_quiet("accumulator write");
    spi_write(accumulator_address(40, 3, 0), {8'h12, 8'h34, 8'h56});
    wait_cycles(SETTLE_CYCLES);
    expect_marks_set("accumulator write");
    idle_window("accumulator write", ACTION_CYCLES);

    expect_quiet("accumulator read");
    spi_expect(accumulator_address(40, 3, 0), {8'h12, 8'h34, 8'h56}, {8'hFF, 8'hFF, 8'hFF}, "accumulator");
    settle_and_check("accumulator read");

    expect_quiet("staging write");
    spi_write_byte(staging_address(2, 7), 8'h3C);
    settle_and_check("staging write");

    expect_quiet("clear");
    spi_write_byte(REG_CONTROL, CONTROL_RUN | CONTROL_CLEAR);
    poll_byte(REG_STATUS, STATUS_CLEARING, 8'h00, 2000, "CONTROL.CLEAR");
    settle_and_check("clear");
    expect_marks_set("clear");

    finish_gating();
  end

endmodule
