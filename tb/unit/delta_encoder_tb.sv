// ------------------------------------------------------------------
// delta_encoder_tb.sv    Unit bench of the encoder's pass sequence
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module delta_encoder_tb;

  import kws_pkg::*;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b1;
  logic                  start = 1'b0;
  logic [1:0]            stream = '0;
  logic [2:0]            layer = '0;
  logic [4:0]            slot = '0;
  logic                  replay1_enable = 1'b0;
  logic                  replay2_enable = 1'b0;
  logic                  compare_enable = 1'b0;
  logic                  copy_only = 1'b0;
  logic [39:0]           thresholds = '0;
  logic                  busy;
  logic                  tap0_sent;
  logic                  compare_done;
  logic [2:0]            input_group;
  logic [63:0]           activation_word;
  logic                  push;
  logic [2:0]            push_layer;
  logic [ENTRY_BITS-1:0] push_data;
  logic                  clear_start = 1'b0;
  logic                  clearing;
  logic                  host_rsp_valid;
  logic [7:0]            host_rsp_data;
  logic                  hist_men;
  logic                  hist_wen;
  logic                  hist_ren;
  logic [9:0]            hist_addr;
  logic [63:0]           hist_din;
  logic [63:0]           hist_bm;
  logic [63:0]           hist_dout;

  // Layer input (features for L0, the activation for the others):
  // channel 8g+j in frame t is
  // 3 * (8g+j) + 1 + 17t, and channels 8g+2 keep 9 in every frame
  int frame = 0;

  function automatic logic [7:0] input_value(input int t, input int channel);
    return (channel % 8 == 2) ? 8'd9 : 8'(3 * channel + 1 + 17 * t);
  endfunction

  always_comb
    for (int j = 0; j < 8; j++)
      activation_word[8*j +: 8] = input_value(frame, 8 * input_group + j);

  delta_encoder dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .abort           (1'b0),
    .start           (start),
    .stream          (stream),
    .layer           (layer),
    .slot            (slot),
    .replay1_enable  (replay1_enable),
    .replay2_enable  (replay2_enable),
    .compare_enable  (compare_enable),
    .copy_only       (copy_only),
    .thresholds      (thresholds),
    .busy            (busy),
    .tap0_sent       (tap0_sent),
    .compare_done    (compare_done),
    .input_group     (input_group),
    .feature_word    (activation_word),
    .activation_word (activation_word),
    .push            (push),
    .push_layer      (push_layer),
    .push_data       (push_data),
    .queue_full      (1'b0),
    .clear_start     (clear_start),
    .clearing        (clearing),
    .host_req        (1'b0),
    .host_we         (1'b0),
    .host_addr       (13'd0),
    .host_wdata      (8'd0),
    .host_rsp_valid  (host_rsp_valid),
    .host_rsp_data   (host_rsp_data),
    .hist_men        (hist_men),
    .hist_wen        (hist_wen),
    .hist_ren        (hist_ren),
    .hist_addr       (hist_addr),
    .hist_din        (hist_din),
    .hist_bm         (hist_bm),
    .hist_dout       (hist_dout)
  );

  kws_sram_1p1024x64 u_hist (
    .clk       (clk),
    .men       (hist_men),
    .wen       (hist_wen),
    .ren       (hist_ren),
    .addr      (hist_addr),
    .din       (hist_din),
    .bm        (hist_bm),
    .bist_en   (1'b0),
    .bist_men  (1'b0),
    .bist_wen  (1'b0),
    .bist_ren  (1'b0),
    .bist_addr (10'd0),
    .bist_data (1'b0),
    .dout_q    (hist_dout)
  );

  always #5 clk = ~clk;

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("UNIT ERROR at %0t: %s", $time, message);
    end
  endtask

  // ================================================================
  // Port and push monitor
  // ================================================================

  typedef struct {
    bit         write;
    int         address;
  } access_t;

  access_t     accesses[$];
  logic [18:0] pushes[$];
  int          done_pulses = 0;
  logic [63:0] ring [1024];

  always @(posedge clk) begin
    if (hist_men === 1'b1 && !clearing)
      accesses.push_back('{write: hist_wen === 1'b1, address: int'(hist_addr)});
    if (hist_men === 1'b1 && hist_wen === 1'b1)
      ring[hist_addr] <= (ring[hist_addr] & ~hist_bm) | (hist_din & hist_bm);
    if (push === 1'b1)
      pushes.push_back(push_data);
    if (compare_done === 1'b1)
      done_pulses++;
  end

  // ================================================================
  // Jobs
  // ================================================================

  function automatic int ring_word(input int s, input int l, input int t, input int g);
    int slots;
    int groups;
    int index;
    int base;

    slots = ring_slots(3'(l));
    groups = input_groups(3'(l));
    base = ring_base(3'(l));
    index = t % slots;
    if (index < 0)
      index += slots;
    return 256 * s + base + index * groups + g;
  endfunction

  // Expected port use and pushes of one pass (spec 2.5 and 4.4)
  task automatic expect_pass(input int s, input int l, input int t, input int tap, input bit compare,
                             inout access_t want[$], inout logic [18:0] want_push[$]);
    int   d;
    int   first;
    int   second;
    logic [7:0] x;
    logic [7:0] x_hat;
    logic [8:0] delta;
    int   base;

    d = dilation(3'(l));
    base = tap_word(3'(l), 2'(tap));
    for (int g = 0; g < input_groups(3'(l)); g++) begin
      if (compare) begin
        first = ring_word(s, l, t - 1, g);
        second = ring_word(s, l, t, g);
        want.push_back('{write: 1'b0, address: first});
        want.push_back('{write: 1'b1, address: second});
        for (int j = 0; j < 8; j++) begin
          x = input_value(t, 8 * g + j);
          x_hat = ring[first][8*j +: 8];
          delta = {1'b0, x} - {1'b0, x_hat};
          if (x != x_hat)
            want_push.push_back({10'(base + (8 * g + j) * column_beats(3'(l))), delta});
        end
      end else begin
        first = ring_word(s, l, t - tap * d, g);
        second = ring_word(s, l, t - tap * d - 1, g);
        want.push_back('{write: 1'b0, address: first});
        want.push_back('{write: 1'b0, address: second});
        for (int j = 0; j < 8; j++) begin
          delta = {1'b0, ring[first][8*j +: 8]} - {1'b0, ring[second][8*j +: 8]};
          if (delta != 9'd0)
            want_push.push_back({10'(base + (8 * g + j) * column_beats(3'(l))), delta});
        end
      end
    end
  endtask

  task automatic run_job(input int s, input int l, input int t, input bit r1, input bit r2, input bit compare,
                         input string what);
    access_t     want[$];
    logic [18:0] want_push[$];
    int          done_before;
    int          guard;

    want = {};
    want_push = {};
    if (r1)
      expect_pass(s, l, t, 1, 1'b0, want, want_push);
    if (r2)
      expect_pass(s, l, t, 2, 1'b0, want, want_push);
    if (compare)
      expect_pass(s, l, t, 0, 1'b1, want, want_push);

    accesses = {};
    pushes = {};
    done_before = done_pulses;
    @(negedge clk);
    frame = t;
    stream = 2'(s);
    layer = 3'(l);
    slot = 5'(t % ring_slots(3'(l)));
    replay1_enable = r1;
    replay2_enable = r2;
    compare_enable = compare;
    copy_only = 1'b0;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    guard = 0;
    while ((busy === 1'b1 || guard < 2) && guard < 2000) begin
      @(negedge clk);
      guard++;
    end
    repeat (4)
      @(negedge clk);

    check(accesses.size() == want.size(), $sformatf("%s: %0d history accesses, %0d expected", what,
                                                    accesses.size(), want.size()));
    foreach (want[i])
      if (i < accesses.size())
        check(accesses[i].write == want[i].write && accesses[i].address == want[i].address,
              $sformatf("%s: access %0d %s of word %0d, expected %s of word %0d", what, i,
                        accesses[i].write ? "write" : "read", accesses[i].address,
                        want[i].write ? "write" : "read", want[i].address));
    check(pushes.size() == want_push.size(), $sformatf("%s: %0d deltas pushed, %0d expected", what, pushes.size(),
                                                       want_push.size()));
    foreach (want_push[i])
      if (i < pushes.size())
        check(pushes[i] == want_push[i], $sformatf("%s: push %0d is %h, expected %h", what, i, pushes[i],
                                                   want_push[i]));
    check(done_pulses - done_before == (compare ? 1 : 0),
          $sformatf("%s: compare_done pulsed %0d times", what, done_pulses - done_before));
    $display("%s: %0d accesses, %0d deltas", what, accesses.size(), pushes.size());
  endtask

  // ================================================================
  // Run
  // ================================================================

  initial begin
    for (int w = 0; w < 1024; w++)
      ring[w] = '0;
    // rst_n falls after the start so that the flops see its edge
    #2;
    rst_n = 1'b0;
    repeat (2)
      @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // All history to 0
    clear_start = 1'b1;
    @(negedge clk);
    clear_start = 1'b0;
    while (clearing === 1'b1)
      @(negedge clk);
    repeat (4)
      @(negedge clk);

    // Frames 0 to 5 of L1, stream 2: compares build the ring, then a
    // job with a replay of tap 1 and the compare, and replay-only jobs.
    for (int t = 0; t < 3; t++)
      run_job(2, 1, t, 1'b0, 1'b0, 1'b1, $sformatf("L1 frame %0d compare", t));
    run_job(2, 1, 3, 1'b1, 1'b0, 1'b0, "L1 frame 3 replay of tap 1 alone");
    run_job(2, 1, 4, 1'b1, 1'b1, 1'b1, "L1 frame 4 replays of taps 1 and 2 and the compare in one job");
    run_job(2, 1, 5, 1'b0, 1'b1, 1'b1, "L1 frame 5 replay of tap 2 and the compare in one job");
    run_job(1, 0, 0, 1'b0, 1'b0, 1'b1, "L0 frame 0 compare");
    run_job(1, 0, 1, 1'b1, 1'b0, 1'b1, "L0 frame 1 replay of tap 1 and the compare in one job");

    $display("%0d checks, %0d failed", checks, errors);
    if (errors == 0 && checks > 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  end

  initial begin
    #1000000;
    $display("UNIT ERROR: watchdog");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
