// ------------------------------------------------------------------
// host_regs_tb.sv    Unit bench of staging and missed-wake registers
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module host_regs_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        bus_req = 1'b0;
  logic        bus_we = 1'b0;
  logic [23:0] bus_addr = '0;
  logic [7:0]  bus_wdata = '0;
  logic        bus_ack;
  logic [7:0]  bus_rdata;
  logic [1:0]  feature_stream = '0;
  logic [2:0]  feature_group = '0;
  logic [63:0] feature_word;
  logic        run;
  logic        clear_request;
  logic        mark_all;
  logic [3:0]  pending;
  logic [39:0] thresholds;
  logic [31:0] scales;
  logic [19:0] shifts;
  logic        engine_req;
  logic        engine_acc;
  logic        history_req;
  logic        memory_we;
  logic [14:0] memory_addr;
  logic [7:0]  memory_wdata;
  logic        wake_reg_we;
  logic [7:0]  wake_reg_addr;
  logic [7:0]  wake_reg_wdata;
  logic        decision = 1'b0;
  logic [3:0]  wake_again = '0;

  host_regs dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (1'b0),
    .bus_req            (bus_req),
    .bus_we             (bus_we),
    .bus_addr           (bus_addr),
    .bus_wdata          (bus_wdata),
    .bus_ack            (bus_ack),
    .bus_rdata          (bus_rdata),
    .busy               (1'b0),
    .clearing           (1'b0),
    .bist_running       (1'b0),
    .bist_active        (1'b0),
    .take               (1'b0),
    .take_stream        (2'd0),
    .run                (run),
    .clear_request      (clear_request),
    .mark_all           (mark_all),
    .pending            (pending),
    .thresholds         (thresholds),
    .scales             (scales),
    .shifts             (shifts),
    .feature_stream     (feature_stream),
    .feature_group      (feature_group),
    .feature_word       (feature_word),
    .engine_req         (engine_req),
    .engine_acc         (engine_acc),
    .history_req        (history_req),
    .memory_we          (memory_we),
    .memory_addr        (memory_addr),
    .memory_wdata       (memory_wdata),
    .engine_rsp_valid   (1'b0),
    .engine_rsp_data    (8'd0),
    .history_rsp_valid  (1'b0),
    .history_rsp_data   (8'd0),
    .wake_reg_we        (wake_reg_we),
    .wake_reg_addr      (wake_reg_addr),
    .wake_reg_wdata     (wake_reg_wdata),
    .wake_reg_rdata     (8'd0),
    .decision           (decision),
    .wake_again         (wake_again),
    .event_frame        (1'b0),
    .event_column       (1'b0),
    .event_column_cycle (1'b0),
    .event_beat         (1'b0),
    .event_host_slot    (1'b0),
    .event_skip         (1'b0)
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

  // One bus request, driven 1 ns after a rising edge for one cycle
  task automatic bus_access(input bit we, input logic [23:0] address, input logic [7:0] data,
                            output logic [7:0] read_data);
    @(posedge clk);
    #1;
    bus_req = 1'b1;
    bus_we = we;
    bus_addr = address;
    bus_wdata = data;
    @(posedge clk);
    #1;
    bus_req = 1'b0;
    bus_we = 1'b0;
    read_data = bus_rdata;
  endtask

  logic [63:0] words [4][5];

  task automatic staging_write(input int stream, input int feature, input logic [7:0] value);
    logic [63:0] old_word;
    logic [7:0]  unused;
    int          group;

    group = feature / 8;
    feature_stream = 2'(stream);
    feature_group = 3'(group);
    @(posedge clk);
    #1;
    old_word = feature_word;
    check(old_word === words[stream][group], $sformatf("stream %0d group %0d reads %h before the write, holds %h",
                                                     stream, group, old_word, words[stream][group]));
    bus_req = 1'b1;
    bus_we = 1'b1;
    bus_addr = 24'h010000 + 24'(64 * stream + feature);
    bus_wdata = value;
    // Through the request cycle up to its closing rising edge
    @(negedge clk);
    #1;
    check(feature_word === old_word, $sformatf("stream %0d feature %0d: staging changed at the falling edge (%h to %h)",
                                             stream, feature, old_word, feature_word));
    @(posedge clk);
    #1;
    bus_req = 1'b0;
    bus_we = 1'b0;
    words[stream][group][8 * (feature % 8) +: 8] = value;
    check(feature_word === words[stream][group],
          $sformatf("stream %0d feature %0d: %h after the rising edge, expected %h", stream, feature, feature_word,
                    words[stream][group]));
  endtask

  // One cycle with a decision that finds the given WAKE bits set, and a
  // write of WAKE_MISSED in the same cycle when write is 1
  task automatic missed_cycle(input logic [3:0] again, input bit write, input logic [7:0] data);
    @(posedge clk);
    #1;
    decision = 1'b1;
    wake_again = again;
    bus_req = write;
    bus_we = write;
    bus_addr = 24'h00000E;
    bus_wdata = data;
    @(posedge clk);
    #1;
    decision = 1'b0;
    wake_again = '0;
    bus_req = 1'b0;
    bus_we = 1'b0;
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [7:0] expected, input string what);
    logic [7:0] value;

    bus_access(1'b0, 24'(address), 8'h00, value);
    @(posedge clk);
    #1;
    check(bus_rdata === expected, $sformatf("%s: %h, expected %h", what, bus_rdata, expected));
  endtask

  task automatic expect_missed(input logic [7:0] expected, input string what);
    expect_register(8'h0E, expected, {"WAKE_MISSED ", what});
  endtask

  initial begin
    logic [7:0] value;

    foreach (words[s, g])
      words[s][g] = '0;
    // rst_n falls after the start so that the flops see its edge
    #2;
    rst_n = 1'b0;
    #10;
    rst_n = 1'b1;
    repeat (2)
      @(posedge clk);

    for (int round = 0; round < 2; round++)
      for (int s = 0; s < 4; s++)
        for (int f = 0; f < 40; f += 7)
          staging_write(s, f + round, 8'(16 * s + f + 3 * round + 1));

    // Every word of every stream, and readback through the bus
    for (int s = 0; s < 4; s++)
      for (int g = 0; g < 5; g++) begin
        feature_stream = 2'(s);
        feature_group = 3'(g);
        #1;
        check(feature_word === words[s][g], $sformatf("stream %0d group %0d reads %h, holds %h", s, g, feature_word,
                                                      words[s][g]));
        bus_access(1'b0, 24'h010000 + 24'(64 * s + 8 * g + 1), 8'h00, value);
        @(posedge clk);
        #1;
        check(bus_rdata === words[s][g][15:8], $sformatf("bus read of stream %0d feature %0d: %h, holds %h", s,
                                                         8 * g + 1, bus_rdata, words[s][g][15:8]));
      end

    // Missed-wake flags
    expect_missed(8'h00, "after rst_n");
    missed_cycle(4'b0101, 1'b0, 8'h00);
    expect_missed(8'h05, "after wakes of streams 0 and 2");
    missed_cycle(4'b0000, 1'b0, 8'h00);
    expect_missed(8'h05, "after a decision with no missed wake");
    missed_cycle(4'b1010, 1'b0, 8'h00);
    expect_missed(8'h0F, "after wakes of streams 1 and 3");
    bus_access(1'b1, 24'h00000E, 8'h04, value);
    expect_missed(8'h0B, "after a write of 0x04");
    bus_access(1'b1, 24'h00000E, 8'hF0, value);
    expect_missed(8'h0B, "after a write of 0xF0");
    bus_access(1'b1, 24'h00000D, 8'hFF, value);
    bus_access(1'b1, 24'h00000F, 8'hFF, value);
    expect_missed(8'h0B, "after writes of its neighbours");

    // Revision and spare codes
    expect_register(8'h01, 8'h06, "REVISION");
    expect_register(8'h0F, 8'h00, "SPARE after a write of 0xFF");

    // The new flag wins over a write of 1 to its bit in the same cycle,
    // and the write clears the other bits
    missed_cycle(4'b0001, 1'b1, 8'h0F);
    expect_missed(8'h01, "after a write of 0x0F beside a wake of stream 0");
    missed_cycle(4'b1000, 1'b0, 8'h00);
    missed_cycle(4'b0100, 1'b1, 8'h0C);
    expect_missed(8'h05, "after a write of 0x0C beside a wake of stream 2");
    missed_cycle(4'b0000, 1'b1, 8'h01);
    expect_missed(8'h04, "after a write of 0x01 in a decision cycle");

    rst_n = 1'b0;
    #10;
    rst_n = 1'b1;
    repeat (2)
      @(posedge clk);
    expect_missed(8'h00, "after a second rst_n");

    $display("%0d checks, %0d failed", checks, errors);
    if (errors == 0 && checks > 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  end

  initial begin
    #200000;
    $display("UNIT ERROR: watchdog");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
