// ------------------------------------------------------------------
// mac_engine_tb.sv    Unit bench of the engine: queue to port B
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module mac_engine_tb;

  import kws_pkg::*;

  localparam int LATENCY = 5;

  // ================================================================
  // Engine and memories
  // ================================================================

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b1;
  logic                  abort = 1'b0;
  logic [1:0]            stream = '0;
  logic [2:0]            layer = '0;
  logic                  columns_enable = 1'b0;
  logic                  column_busy;
  logic                  queue_empty = 1'b1;
  logic [ENTRY_BITS-1:0] queue_head = '0;
  logic                  queue_pop;
  logic                  row_read_start = 1'b0;
  logic [7:0]            row_read_first = '0;
  logic [2:0]            row_read_count = '0;
  logic                  row_read_wake = 1'b0;
  logic [2:0]            row_read_spacing = '0;
  logic                  row_valid;
  logic                  row_wake;
  logic [2:0]            row_index;
  logic [ROW_BITS-1:0]   row_data;
  logic                  host_req = 1'b0;
  logic                  host_we = 1'b0;
  logic                  host_acc = 1'b0;
  logic [14:0]           host_addr = '0;
  logic [7:0]            host_wdata = '0;
  logic                  host_rsp_valid;
  logic [7:0]            host_rsp_data;
  logic                  event_beat;
  logic                  event_column;
  logic                  event_column_cycle;
  logic                  event_host_slot;
  logic [3:0]            wgt_men;
  logic [3:0]            wgt_wen;
  logic [3:0]            wgt_ren;
  logic [9:0]            wgt_addr;
  logic [63:0]           wgt_din;
  logic [63:0]           wgt_bm;
  logic [255:0]          wgt_dout;
  logic                  acc_a_men;
  logic [7:0]            acc_a_addr;
  logic                  acc_b_men;
  logic [7:0]            acc_b_addr;
  logic [ROW_BITS-1:0]   acc_b_din;
  logic [ROW_BITS-1:0]   acc_b_bm;
  logic [ROW_BITS-1:0]   acc_dout;

  mac_engine dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .abort              (abort),
    .stream             (stream),
    .layer              (layer),
    .columns_enable     (columns_enable),
    .column_busy        (column_busy),
    .queue_empty        (queue_empty),
    .queue_head         (queue_head),
    .queue_pop          (queue_pop),
    .row_read_start     (row_read_start),
    .row_read_first     (row_read_first),
    .row_read_count     (row_read_count),
    .row_read_wake      (row_read_wake),
    .row_read_spacing   (row_read_spacing),
    .row_valid          (row_valid),
    .row_wake           (row_wake),
    .row_index          (row_index),
    .row_data           (row_data),
    .host_req           (host_req),
    .host_we            (host_we),
    .host_acc           (host_acc),
    .host_addr          (host_addr),
    .host_wdata         (host_wdata),
    .host_rsp_valid     (host_rsp_valid),
    .host_rsp_data      (host_rsp_data),
    .event_beat         (event_beat),
    .event_column       (event_column),
    .event_column_cycle (event_column_cycle),
    .event_host_slot    (event_host_slot),
    .wgt_men            (wgt_men),
    .wgt_wen            (wgt_wen),
    .wgt_ren            (wgt_ren),
    .wgt_addr           (wgt_addr),
    .wgt_din            (wgt_din),
    .wgt_bm             (wgt_bm),
    .wgt_dout           (wgt_dout),
    .acc_a_men          (acc_a_men),
    .acc_a_addr         (acc_a_addr),
    .acc_b_men          (acc_b_men),
    .acc_b_addr         (acc_b_addr),
    .acc_b_din          (acc_b_din),
    .acc_b_bm           (acc_b_bm),
    .acc_dout           (acc_dout)
  );

  for (genvar b = 0; b < 4; b++) begin : gen_wgt
    kws_sram_1p1024x64 u_wgt (
      .clk       (clk),
      .men       (wgt_men[b]),
      .wen       (wgt_wen[b]),
      .ren       (wgt_ren[b]),
      .addr      (wgt_addr),
      .din       (wgt_din),
      .bm        (wgt_bm),
      .bist_en   (1'b0),
      .bist_men  (1'b0),
      .bist_wen  (1'b0),
      .bist_ren  (1'b0),
      .bist_addr (10'd0),
      .bist_data (1'b0),
      .dout_q    (wgt_dout[64*b +: 64])
    );
  end

  for (genvar m = 0; m < 6; m++) begin : gen_acc
    kws_sram_2p256x32 u_acc (
      .clk         (clk),
      .a_men       (acc_a_men),
      .a_ren       (acc_a_men),
      .a_addr      (acc_a_addr),
      .b_men       (acc_b_men),
      .b_wen       (acc_b_men),
      .b_addr      (acc_b_addr),
      .b_din       (acc_b_din[32*m +: 32]),
      .b_bm        (acc_b_bm[32*m +: 32]),
      .bist_en     (1'b0),
      .bist_a_ren  (1'b0),
      .bist_a_addr (8'd0),
      .bist_b_wen  (1'b0),
      .bist_b_addr (8'd0),
      .bist_data   (1'b0),
      .dout_q      (acc_dout[32*m +: 32])
    );
  end

  always #5 clk = ~clk;

  // ================================================================
  // Verdict
  // ================================================================

  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    $display("UNIT ERROR at %0t: %s", $time, message);
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition)
      fail(message);
  endtask

  // ================================================================
  // Pin monitor
  // ================================================================
  // Sampled at each rising edge before the registers move, so every
  // record holds the pins as the macros see them at that edge. Edge
  // numbers count from the start of the run.

  typedef struct {
    longint     edge_no;
    bit         pop;
    bit         row_start;
    bit         wgt_read;
    logic [1:0] wgt_bank;
    logic [9:0] wgt_word;
    bit         a_read;
    logic [7:0] a_row;
    bit         b_write;
    logic [7:0] b_row;
    logic [ROW_BITS-1:0] b_din;
    logic [ROW_BITS-1:0] b_bm;
    bit         row_valid;
    logic [2:0] row_index;
    bit         row_wake;
    logic [ROW_BITS-1:0] row_data;
    bit         rsp;
  } sample_t;

  longint  edge_count = 0;
  sample_t trace[$];
  bit      tracing = 1'b0;
  longint  rsp_count = 0;

  always @(posedge clk) begin
    sample_t s;

    edge_count++;
    if (host_rsp_valid === 1'b1)
      rsp_count++;
    if (tracing) begin
      s.edge_no   = edge_count;
      s.pop       = (queue_pop === 1'b1);
      s.row_start = (row_read_start === 1'b1);
      s.wgt_read  = 1'b0;
      s.wgt_bank  = '0;
      for (int b = 0; b < 4; b++)
        if (wgt_men[b] === 1'b1 && wgt_ren[b] === 1'b1 && wgt_wen[b] !== 1'b1) begin
          s.wgt_read = 1'b1;
          s.wgt_bank = 2'(b);
        end
      s.wgt_word  = wgt_addr;
      s.a_read    = (acc_a_men === 1'b1);
      s.a_row     = acc_a_addr;
      s.b_write   = (acc_b_men === 1'b1);
      s.b_row     = acc_b_addr;
      s.b_din     = acc_b_din;
      s.b_bm      = acc_b_bm;
      s.row_valid = (row_valid === 1'b1);
      s.row_index = row_index;
      s.row_wake  = (row_wake === 1'b1);
      s.row_data  = row_data;
      s.rsp       = (host_rsp_valid === 1'b1);
      trace.push_back(s);
    end
  end

  // ================================================================
  // Drivers (inputs change at the falling edge)
  // ================================================================

  task automatic idle(input int cycles);
    repeat (cycles)
      @(negedge clk);
  endtask

  // One host access; a read returns its byte, a write must stay
  // unanswered. The answer is due within 15 cycles (spec 4.3).
  task automatic host_access(input bit we, input bit acc, input logic [14:0] address, input logic [7:0] data,
                             output logic [7:0] read_data);
    longint rsp_before;
    int     waited;

    @(negedge clk);
    rsp_before = rsp_count;
    host_req   = 1'b1;
    host_we    = we;
    host_acc   = acc;
    host_addr  = address;
    host_wdata = data;
    @(negedge clk);
    host_req   = 1'b0;
    host_we    = 1'b0;
    read_data  = 'x;
    waited = 1;
    while (waited < 15 && rsp_count == rsp_before) begin
      @(negedge clk);
      waited++;
    end
    if (we) begin
      idle(15 - waited);
      check(rsp_count == rsp_before, $sformatf("host %s write of 0x%04h answered %0d times, a write has no answer",
                                           acc ? "accumulator" : "weight", address, rsp_count - rsp_before));
    end else begin
      check(rsp_count == rsp_before + 1, $sformatf("host read of 0x%04h answered %0d times within 15 cycles",
                                               address, rsp_count - rsp_before));
      read_data = host_rsp_data;
      idle(8);
      check(rsp_count == rsp_before + 1, $sformatf("host read of 0x%04h answered %0d times", address,
                                               rsp_count - rsp_before));
    end
  endtask

  function automatic logic [14:0] weight_host_address(input int bank, input int word, input int lane);
    return 15'(8192 * bank + 8 * word + lane);
  endfunction

  function automatic logic [14:0] acc_host_address(input int row, input int lane, input int part);
    return 15'(32 * row + 4 * lane + part);
  endfunction

  // Known memory contents, written through the host port
  logic [63:0]         weights [4][1024];
  logic [ROW_BITS-1:0] rows [256];

  task automatic write_weight_word(input int bank, input int word, input logic [63:0] value);
    logic [7:0] unused;

    for (int lane = 0; lane < 8; lane++)
      host_access(1'b1, 1'b0, weight_host_address(bank, word, lane), value[8*lane +: 8], unused);
    weights[bank][word] = value;
  endtask

  task automatic write_row(input int row, input logic [ROW_BITS-1:0] value);
    logic [7:0] unused;

    for (int lane = 0; lane < 8; lane++)
      for (int part = 0; part < 3; part++)
        host_access(1'b1, 1'b1, acc_host_address(row, lane, part), value[24*lane + 8*part +: 8], unused);
    rows[row] = value;
  endtask

  task automatic reset_engine();
    rst_n = 1'b0;
    queue_empty = 1'b1;
    columns_enable = 1'b0;
    idle(3);
    rst_n = 1'b1;
    idle(2);
  endtask

  // ================================================================
  // Column test: one or two columns, no contention
  // ================================================================

  function automatic logic [ROW_BITS-1:0] beat_sum(input logic [ROW_BITS-1:0] row, input logic [63:0] word,
                                                    input logic [8:0] delta);
    logic [ROW_BITS-1:0] sum;
    logic signed [16:0]  product;

    for (int n = 0; n < LANES; n++) begin
      product = $signed(word[8*n +: 8]) * $signed(delta);
      sum[24*n +: 24] = row[24*n +: 24] + {{7{product[16]}}, product};
    end
    return sum;
  endfunction

  int latency_seen [5];

  task automatic column_test(input int test_layer, input int test_stream, input int word0, input logic [8:0] delta0,
                             input int word1, input logic [8:0] delta1, input int columns);
    int                  beats;
    int                  bank;
    int                  first_row;
    int                  pops;
    int                  row;
    int                  word;
    int                  found;
    longint              pop_edge [2];
    longint              first_write;
    logic [ROW_BITS-1:0] expected;
    logic [8:0]          deltas [2];
    int                  words [2];
    sample_t             s;

    beats     = column_beats(3'(test_layer));
    bank      = weight_bank(3'(test_layer));
    first_row = 32 * test_stream + row_base(3'(test_layer));
    words     = '{word0, word1};
    deltas    = '{delta0, delta1};

    // Known weights and rows
    for (int c = 0; c < columns; c++)
      for (int g = 0; g < beats; g++)
        write_weight_word(bank, words[c] + g, {8'(8'h81 + 16 * g + c), 8'(8'h7F - g), 8'(8'h11 * g), 8'(8'hF0 + g),
                                               8'(8'h05 + c), 8'(8'h80), 8'(8'h3C + g), 8'(8'hC3 - 7 * g)});
    for (int g = 0; g < beats; g++)
      write_row(first_row + g, {8{24'(24'h7FFFF0 + 24'h010101 * (g + test_layer))}} ^ {8{24'(24'h000F0F * g)}});
    idle(6);

    // The columns wait in the queue of the active layer
    trace = {};
    tracing = 1'b1;
    @(negedge clk);
    stream = 2'(test_stream);
    layer = 3'(test_layer);
    columns_enable = 1'b1;
    queue_head = {10'(words[0]), deltas[0]};
    queue_empty = 1'b0;
    pops = 0;
    while (pops < columns) begin
      @(posedge clk);
      if (queue_pop === 1'b1)
        pops++;
      @(negedge clk);
      if (pops == 1 && columns == 2)
        queue_head = {10'(words[1]), deltas[1]};
      if (pops == columns)
        queue_empty = 1'b1;
      check(edge_count < 100000, "columns never taken");
      if (edge_count >= 100000)
        break;
    end
    idle(12);
    columns_enable = 1'b0;
    tracing = 1'b0;

    // Pops
    found = 0;
    foreach (trace[i])
      if (trace[i].pop && found < 2)
        pop_edge[found++] = trace[i].edge_no;
    check(found == columns, $sformatf("L%0d: %0d pops seen, %0d columns queued", test_layer, found, columns));
    if (columns == 2)
      check(pop_edge[1] - pop_edge[0] == beats,
            $sformatf("L%0d: second column left the queue %0d cycles after the first, not %0d (no gap)",
                      test_layer, pop_edge[1] - pop_edge[0], beats));

    // Pop to first write of the column's first row
    first_write = -1;
    foreach (trace[i])
      if (first_write < 0 && trace[i].b_write && trace[i].b_row == 8'(first_row) && trace[i].edge_no > pop_edge[0])
        first_write = trace[i].edge_no;
    latency_seen[test_layer] = int'(first_write - pop_edge[0]);
    $display("L%0d stream %0d: queue pop at edge %0d, first write of row %0d at edge %0d: latency %0d cycles",
             test_layer, test_stream, pop_edge[0], first_row, first_write, first_write - pop_edge[0]);
    $display("LATENCY L%0d %0d", test_layer, first_write - pop_edge[0]);
    check(first_write >= 0 && first_write - pop_edge[0] == LATENCY,
          $sformatf("L%0d: pop-to-write latency %0d cycles, specified %0d", test_layer, first_write - pop_edge[0],
                    LATENCY));
    check(first_write >= 0 && first_write - pop_edge[0] <= 7,
          $sformatf("L%0d: pop-to-write latency %0d cycles over the limit of 7", test_layer,
                    first_write - pop_edge[0]));

    // Every beat at its stages: weight read at +1, port A at +2, port B at +5
    for (int c = 0; c < columns; c++) begin
      for (int g = 0; g < beats; g++) begin
        longint stage0;
        bit     seen_w;
        bit     seen_a;
        bit     seen_b;

        stage0 = pop_edge[c] + g;
        row = first_row + g;
        word = words[c] + g;
        seen_w = 1'b0;
        seen_a = 1'b0;
        seen_b = 1'b0;
        expected = beat_sum(rows[row], weights[bank][word], deltas[c]);
        foreach (trace[i]) begin
          s = trace[i];
          if (s.edge_no == stage0 + 1) begin
            seen_w = s.wgt_read && s.wgt_bank == 2'(bank) && s.wgt_word == 10'(word);
          end
          if (s.edge_no == stage0 + 2) begin
            seen_a = s.a_read && s.a_row == 8'(row);
          end
          if (s.edge_no == stage0 + LATENCY) begin
            seen_b = s.b_write && s.b_row == 8'(row);
            if (seen_b) begin
              check(s.b_bm === '1, $sformatf("L%0d beat %0d: port B mask %h, not full", test_layer, g, s.b_bm));
              check(s.b_din === expected, $sformatf("L%0d column %0d beat %0d: row %0d written %h, expected %h",
                                                    test_layer, c, g, row, s.b_din, expected));
            end
          end
        end
        check(seen_w, $sformatf("L%0d column %0d beat %0d: no read of bank %0d word %0d in stage 1", test_layer, c,
                                g, bank, word));
        check(seen_a, $sformatf("L%0d column %0d beat %0d: no port A read of row %0d in stage 2", test_layer, c, g,
                                row));
        check(seen_b, $sformatf("L%0d column %0d beat %0d: no port B write of row %0d in stage 5", test_layer, c, g,
                                row));
        rows[row] = expected;
      end
    end

    // Nothing else written
    foreach (trace[i])
      if (trace[i].b_write) begin
        bit known;

        known = 1'b0;
        for (int c = 0; c < columns; c++)
          if (trace[i].edge_no >= pop_edge[c] + LATENCY && trace[i].edge_no < pop_edge[c] + LATENCY + beats)
            known = 1'b1;
        check(known, $sformatf("L%0d: port B write of row %0d at edge %0d outside the beats", test_layer,
                               trace[i].b_row, trace[i].edge_no));
      end
  endtask

  // ================================================================
  // Row reads: first slot after the request, 8 cycles apart
  // ================================================================

  task automatic row_read_test(input int first_row, input int count, input int spacing, input bit wake);
    longint  start_edge;
    int      seen;
    int      delivered;
    sample_t s;

    trace = {};
    tracing = 1'b1;
    @(negedge clk);
    row_read_start   = 1'b1;
    row_read_first   = 8'(first_row);
    row_read_count   = 3'(count);
    row_read_wake    = wake;
    row_read_spacing = 3'(spacing);
    @(negedge clk);
    row_read_start = 1'b0;
    idle(8 * count + 12);
    tracing = 1'b0;

    start_edge = -1;
    foreach (trace[i])
      if (trace[i].row_start && start_edge < 0)
        start_edge = trace[i].edge_no;

    seen = 0;
    delivered = 0;
    foreach (trace[i]) begin
      s = trace[i];
      if (s.a_read) begin
        longint due;

        due = start_edge + 3 + longint'(seen) * (spacing + 1);
        check(s.edge_no == due && s.a_row == 8'(first_row + seen),
              $sformatf("row read %0d: port A read of row %0d at edge %0d, due for row %0d at edge %0d", seen,
                        s.a_row, s.edge_no, first_row + seen, due));
        seen++;
      end
      if (s.row_valid) begin
        longint due;

        due = start_edge + 6 + longint'(delivered) * (spacing + 1);
        check(s.edge_no == due, $sformatf("row %0d delivered at edge %0d, due at %0d (stage 5)", delivered,
                                          s.edge_no, due));
        check(s.row_data === rows[first_row + delivered],
              $sformatf("row %0d delivered %h, holds %h", first_row + delivered, s.row_data,
                        rows[first_row + delivered]));
        check(s.row_index === 3'(delivered) && s.row_wake == wake,
              $sformatf("row %0d delivered with index %0d and wake tag %0d", delivered, s.row_index, s.row_wake));
        delivered++;
      end
      check(!s.b_write, $sformatf("row read wrote row %0d", s.b_row));
      check(!s.wgt_read, "row read used the weight port");
    end
    check(seen == count, $sformatf("%0d row reads seen, %0d requested", seen, count));
    check(delivered == count, $sformatf("%0d rows delivered, %0d requested", delivered, count));
    $display("row reads of rows %0d to %0d: first port A read %0d cycles after the request, %0d apart",
             first_row, first_row + count - 1, 3, spacing + 1);
  endtask

  // ================================================================
  // Host read of what was written
  // ================================================================

  task automatic host_read_back(input int row, input int bank, input int word);
    logic [7:0] value;

    for (int lane = 0; lane < 8; lane += 3)
      for (int part = 0; part < 3; part++) begin
        host_access(1'b0, 1'b1, acc_host_address(row, lane, part), 8'h00, value);
        check(value === rows[row][24*lane + 8*part +: 8],
              $sformatf("host read of row %0d lane %0d byte %0d: %h, holds %h", row, lane, part, value,
                        rows[row][24*lane + 8*part +: 8]));
      end
    for (int lane = 0; lane < 8; lane += 5) begin
      host_access(1'b0, 1'b0, weight_host_address(bank, word, lane), 8'h00, value);
      check(value === weights[bank][word][8*lane +: 8],
            $sformatf("host read of bank %0d word %0d byte %0d: %h, holds %h", bank, word, lane, value,
                      weights[bank][word][8*lane +: 8]));
    end
  endtask

  // ================================================================
  // rst_n in a column: macro enables cleared at once (spec 6.2)
  // ================================================================

  task automatic reset_in_column();
    int guard;

    @(negedge clk);
    stream = 2'd1;
    layer = 3'd2;
    columns_enable = 1'b1;
    queue_head = {10'd300, 9'd5};
    queue_empty = 1'b0;
    guard = 0;
    while (acc_a_men !== 1'b1 && guard < 20) begin
      @(negedge clk);
      guard++;
    end
    queue_empty = 1'b1;
    check(acc_a_men === 1'b1, "port A never enabled by a column");
    #1;
    rst_n = 1'b0;
    #1;
    check(acc_a_men === 1'b0, $sformatf("port A enable %b right after rst_n fell", acc_a_men));
    check(acc_b_men === 1'b0, $sformatf("port B enable %b right after rst_n fell", acc_b_men));
    check(wgt_men === 4'h0, $sformatf("weight enables %b right after rst_n fell", wgt_men));
    check(queue_pop === 1'b0, "queue pop right after rst_n fell");
    repeat (3) begin
      @(posedge clk);
      check(acc_a_men === 1'b0 && acc_b_men === 1'b0 && wgt_men === 4'h0,
            "a macro enabled at an edge while rst_n is low");
    end
    @(negedge clk);
    columns_enable = 1'b0;
    rst_n = 1'b1;
    idle(2);
  endtask

  // ================================================================
  // Run
  // ================================================================

  initial begin
    for (int r = 0; r < 256; r++)
      rows[r] = '0;
    idle(2);
    reset_engine();

    // Pop to first write for every layer, one column, then two in a row
    column_test(0, 0, 258, 9'h017, 0, 9'h0, 1);
    column_test(1, 1, 300, 9'h1F3, 0, 9'h0, 1);
    column_test(2, 2, 582, 9'h0FF, 0, 9'h0, 1);
    column_test(3, 3, 12, 9'h100, 0, 9'h0, 1);
    column_test(4, 1, 750, 9'h055, 0, 9'h0, 1);
    column_test(0, 3, 480, 9'h1C0, 486, 9'h009, 2);
    column_test(3, 2, 864 - 12, 9'h021, 864 - 6, 9'h1FF, 2);
    column_test(4, 0, 720, 9'h0F0, 722, 9'h10F, 2);

    // Rows for the activation and the wake decision
    row_read_test(32 * 3 + 0, 6, LANES - 1, 1'b0);
    row_read_test(32 * 0 + 24, 2, 0, 1'b1);

    // What was written reads back through the host port
    host_read_back(32 * 1 + 24, 0, 750);
    host_read_back(32 * 2 + 18 + 5, 3, 863);

    reset_in_column();

    $display("latency from queue pop to first port B write: L0 %0d, L1 %0d, L2 %0d, L3 %0d, L4 %0d cycles",
             latency_seen[0], latency_seen[1], latency_seen[2], latency_seen[3], latency_seen[4]);
    $display("%0d checks, %0d failed", checks, errors);
    if (errors == 0 && checks > 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  end

  initial begin
    #2000000;
    $display("UNIT ERROR: watchdog");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
