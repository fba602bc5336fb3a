// ------------------------------------------------------------------
// engine_miter.sv    Engine against a mutated engine, same inputs
// ------------------------------------------------------------------

// Both engines see the same inputs, which change only at a rising clk
// edge, as the registers that drive them in the core do. Their outputs
// are compared where the core uses them: data, addresses and masks
// only with their valid flag or macro enable.
//
// HOST_WRITE 0: the mutant lacks the near_write term of its gate
// enable, so the gold engine passes edges that the mutant does not.
// HOST_WRITE 1: the mutant answers host accumulator writes, and so
// also passes one edge more. host_regs then drives the host side from
// a free byte bus whose requests are REQUEST_GAP cycles apart or more,
// and an answer is compared only when host_regs would take it.
//
// The assertions after the outputs relate the two pipelines and make
// the comparison inductive.

`define SAME(name) (gold.name == mutant.name)

module engine_miter
  import kws_pkg::*;
#(
  parameter bit HOST_WRITE  = 1'b0,
  parameter int REQUEST_GAP = 8
) (
  input  logic                  clk,
  input  logic                  rst_n_in,
  input  logic                  test_enable_in,
  input  logic                  abort_in,
  input  logic [1:0]            stream_in,
  input  logic [2:0]            layer_in,
  input  logic                  columns_enable_in,
  input  logic                  queue_empty_in,
  input  logic [ENTRY_BITS-1:0] queue_head_in,
  input  logic                  row_read_start_in,
  input  logic [7:0]            row_read_first_in,
  input  logic [2:0]            row_read_count_in,
  input  logic                  row_read_wake_in,
  input  logic [2:0]            row_read_spacing_in,
  input  logic                  host_req_in,
  input  logic                  host_we_in,
  input  logic                  host_acc_in,
  input  logic [14:0]           host_addr_in,
  input  logic [7:0]            host_wdata_in,
  input  logic [255:0]          wgt_dout_in,
  input  logic [ROW_BITS-1:0]   acc_dout_in,
  input  logic                  bus_req_in,
  input  logic                  bus_we_in,
  input  logic [23:0]           bus_addr_in,
  input  logic [7:0]            bus_wdata_in,
  input  logic                  history_valid_in,
  input  logic [7:0]            history_data_in
);

  // ================================================================
  // Registered inputs and reset
  // ================================================================

  logic                  rst_n;
  logic                  test_enable;
  logic                  abort;
  logic [1:0]            stream;
  logic [2:0]            layer;
  logic                  columns_enable;
  logic                  queue_empty;
  logic [ENTRY_BITS-1:0] queue_head;
  logic                  row_read_start;
  logic [7:0]            row_read_first;
  logic [2:0]            row_read_count;
  logic                  row_read_wake;
  logic [2:0]            row_read_spacing;
  logic                  free_host_req;
  logic                  free_host_we;
  logic                  free_host_acc;
  logic [14:0]           free_host_addr;
  logic [7:0]            free_host_wdata;
  logic [255:0]          wgt_dout;
  logic [ROW_BITS-1:0]   acc_dout;
  logic                  bus_req;
  logic                  bus_we;
  logic [23:0]           bus_addr;
  logic [7:0]            bus_wdata;
  logic                  history_valid;
  logic [7:0]            history_data;

  always_ff @(posedge clk) begin
    rst_n            <= rst_n_in;
    test_enable      <= test_enable_in;
    abort            <= abort_in;
    stream           <= stream_in;
    layer            <= layer_in;
    columns_enable   <= columns_enable_in;
    queue_empty      <= queue_empty_in;
    queue_head       <= queue_head_in;
    row_read_start   <= row_read_start_in;
    row_read_first   <= row_read_first_in;
    row_read_count   <= row_read_count_in;
    row_read_wake    <= row_read_wake_in;
    row_read_spacing <= row_read_spacing_in;
    free_host_req    <= host_req_in;
    free_host_we     <= host_we_in;
    free_host_acc    <= host_acc_in;
    free_host_addr   <= host_addr_in;
    free_host_wdata  <= host_wdata_in;
    wgt_dout         <= wgt_dout_in;
    acc_dout         <= acc_dout_in;
    bus_req          <= bus_req_in;
    bus_we           <= bus_we_in;
    bus_addr         <= bus_addr_in;
    bus_wdata        <= bus_wdata_in;
    history_valid    <= history_valid_in;
    history_data     <= history_data_in;
  end

  // Every register starts in reset
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

  // ================================================================
  // Host side
  // ================================================================

  logic        host_req;
  logic        host_we;
  logic        host_acc;
  logic [14:0] host_addr;
  logic [7:0]  host_wdata;
  logic        gold_rsp_valid;
  logic [7:0]  gold_rsp_data;
  logic        answer_taken;
  int          since_request;

  if (HOST_WRITE) begin : gen_bus
    logic        history_req;
    logic        bus_ack;
    logic [7:0]  bus_rdata;
    logic        run;
    logic        clear_request;
    logic        mark_all;
    logic [3:0]  pending;
    logic [39:0] thresholds;
    logic [31:0] scales;
    logic [19:0] shifts;
    logic [63:0] feature_word;
    logic        wake_reg_we;
    logic [7:0]  wake_reg_addr;
    logic [7:0]  wake_reg_wdata;

    host_regs u_host_regs (
      .clk                (clk),
      .rst_n              (rst_n),
      .test_enable        (test_enable),
      .bus_req            (bus_req),
      .bus_we             (bus_we),
      .bus_addr           (bus_addr),
      .bus_wdata          (bus_wdata),
      .bus_ack            (bus_ack),
      .bus_rdata          (bus_rdata),
      .busy               (1'b0),
      .clearing           (1'b0),
      .bist_running       (abort),
      .bist_active        (abort),
      .take               (1'b0),
      .take_stream        (stream),
      .run                (run),
      .clear_request      (clear_request),
      .mark_all           (mark_all),
      .pending            (pending),
      .thresholds         (thresholds),
      .scales             (scales),
      .shifts             (shifts),
      .feature_stream     (stream),
      .feature_group      (3'd0),
      .feature_word       (feature_word),
      .engine_req         (host_req),
      .engine_acc         (host_acc),
      .history_req        (history_req),
      .memory_we          (host_we),
      .memory_addr        (host_addr),
      .memory_wdata       (host_wdata),
      .engine_rsp_valid   (gold_rsp_valid),
      .engine_rsp_data    (gold_rsp_data),
      .history_rsp_valid  (history_valid),
      .history_rsp_data   (history_data),
      .wake_reg_we        (wake_reg_we),
      .wake_reg_addr      (wake_reg_addr),
      .wake_reg_wdata     (wake_reg_wdata),
      .wake_reg_rdata     (8'h00),
      .event_frame        (1'b0),
      .event_column       (1'b0),
      .event_column_cycle (1'b0),
      .event_beat         (1'b0),
      .event_host_slot    (1'b0),
      .event_skip         (1'b0)
    );

    // Cycles since the last bus request, held at 15
    always_ff @(posedge clk)
      if (!rst_n || bus_req)
        since_request <= 0;
      else if (since_request < 15)
        since_request <= since_request + 1;

    always_comb
      if (rst_n && bus_req)
        assume (since_request >= REQUEST_GAP - 1);

    assign answer_taken = u_host_regs.waiting && !bus_req;
  end else begin : gen_free
    assign host_req      = free_host_req;
    assign host_we       = free_host_we;
    assign host_acc      = free_host_acc;
    assign host_addr     = free_host_addr;
    assign host_wdata    = free_host_wdata;
    assign answer_taken  = 1'b1;
    assign since_request = 0;
  end

  // ================================================================
  // The two engines
  // ================================================================

  logic                gold_column_busy,  mutant_column_busy;
  logic                gold_queue_pop,    mutant_queue_pop;
  logic                gold_row_valid,    mutant_row_valid;
  logic                gold_row_wake,     mutant_row_wake;
  logic [2:0]          gold_row_index,    mutant_row_index;
  logic [ROW_BITS-1:0] gold_row_data,     mutant_row_data;
  logic                                   mutant_rsp_valid;
  logic [7:0]                             mutant_rsp_data;
  logic [3:0]          gold_events,       mutant_events;
  logic [3:0]          gold_wgt_men,      mutant_wgt_men;
  logic [3:0]          gold_wgt_wen,      mutant_wgt_wen;
  logic [3:0]          gold_wgt_ren,      mutant_wgt_ren;
  logic [9:0]          gold_wgt_addr,     mutant_wgt_addr;
  logic [63:0]         gold_wgt_din,      mutant_wgt_din;
  logic [63:0]         gold_wgt_bm,       mutant_wgt_bm;
  logic                gold_acc_a_men,    mutant_acc_a_men;
  logic [7:0]          gold_acc_a_addr,   mutant_acc_a_addr;
  logic                gold_acc_b_men,    mutant_acc_b_men;
  logic [7:0]          gold_acc_b_addr,   mutant_acc_b_addr;
  logic [ROW_BITS-1:0] gold_acc_b_din,    mutant_acc_b_din;
  logic [ROW_BITS-1:0] gold_acc_b_bm,     mutant_acc_b_bm;

  mac_engine gold (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .abort              (abort),
    .stream             (stream),
    .layer              (layer),
    .columns_enable     (columns_enable),
    .column_busy        (gold_column_busy),
    .queue_empty        (queue_empty),
    .queue_head         (queue_head),
    .queue_pop          (gold_queue_pop),
    .row_read_start     (row_read_start),
    .row_read_first     (row_read_first),
    .row_read_count     (row_read_count),
    .row_read_wake      (row_read_wake),
    .row_read_spacing   (row_read_spacing),
    .row_valid          (gold_row_valid),
    .row_wake           (gold_row_wake),
    .row_index          (gold_row_index),
    .row_data           (gold_row_data),
    .host_req           (host_req),
    .host_we            (host_we),
    .host_acc           (host_acc),
    .host_addr          (host_addr),
    .host_wdata         (host_wdata),
    .host_rsp_valid     (gold_rsp_valid),
    .host_rsp_data      (gold_rsp_data),
    .event_beat         (gold_events[0]),
    .event_column       (gold_events[1]),
    .event_column_cycle (gold_events[2]),
    .event_host_slot    (gold_events[3]),
    .wgt_men            (gold_wgt_men),
    .wgt_wen            (gold_wgt_wen),
    .wgt_ren            (gold_wgt_ren),
    .wgt_addr           (gold_wgt_addr),
    .wgt_din            (gold_wgt_din),
    .wgt_bm             (gold_wgt_bm),
    .wgt_dout           (wgt_dout),
    .acc_a_men          (gold_acc_a_men),
    .acc_a_addr         (gold_acc_a_addr),
    .acc_b_men          (gold_acc_b_men),
    .acc_b_addr         (gold_acc_b_addr),
    .acc_b_din          (gold_acc_b_din),
    .acc_b_bm           (gold_acc_b_bm),
    .acc_dout           (acc_dout)
  );

  mac_engine_mutant mutant (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .abort              (abort),
    .stream             (stream),
    .layer              (layer),
    .columns_enable     (columns_enable),
    .column_busy        (mutant_column_busy),
    .queue_empty        (queue_empty),
    .queue_head         (queue_head),
    .queue_pop          (mutant_queue_pop),
    .row_read_start     (row_read_start),
    .row_read_first     (row_read_first),
    .row_read_count     (row_read_count),
    .row_read_wake      (row_read_wake),
    .row_read_spacing   (row_read_spacing),
    .row_valid          (mutant_row_valid),
    .row_wake           (mutant_row_wake),
    .row_index          (mutant_row_index),
    .row_data           (mutant_row_data),
    .host_req           (host_req),
    .host_we            (host_we),
    .host_acc           (host_acc),
    .host_addr          (host_addr),
    .host_wdata         (host_wdata),
    .host_rsp_valid     (mutant_rsp_valid),
    .host_rsp_data      (mutant_rsp_data),
    .event_beat         (mutant_events[0]),
    .event_column       (mutant_events[1]),
    .event_column_cycle (mutant_events[2]),
    .event_host_slot    (mutant_events[3]),
    .wgt_men            (mutant_wgt_men),
    .wgt_wen            (mutant_wgt_wen),
    .wgt_ren            (mutant_wgt_ren),
    .wgt_addr           (mutant_wgt_addr),
    .wgt_din            (mutant_wgt_din),
    .wgt_bm             (mutant_wgt_bm),
    .wgt_dout           (wgt_dout),
    .acc_a_men          (mutant_acc_a_men),
    .acc_a_addr         (mutant_acc_a_addr),
    .acc_b_men          (mutant_acc_b_men),
    .acc_b_addr         (mutant_acc_b_addr),
    .acc_b_din          (mutant_acc_b_din),
    .acc_b_bm           (mutant_acc_b_bm),
    .acc_dout           (acc_dout)
  );

  // ================================================================
  // Outputs as the core uses them
  // ================================================================

  always_comb begin
    if (started && rst_n) begin
      assert (gold_column_busy == mutant_column_busy);
      assert (gold_queue_pop == mutant_queue_pop);
      assert (gold_events == mutant_events);

      assert (gold_row_valid == mutant_row_valid);
      if (gold_row_valid)
        assert (gold_row_wake == mutant_row_wake && gold_row_index == mutant_row_index
                && gold_row_data == mutant_row_data);

      if (answer_taken) begin
        assert (gold_rsp_valid == mutant_rsp_valid);
        if (gold_rsp_valid)
          assert (gold_rsp_data == mutant_rsp_data);
      end

      assert (gold_wgt_men == mutant_wgt_men && gold_wgt_wen == mutant_wgt_wen && gold_wgt_ren == mutant_wgt_ren);
      if (gold_wgt_men != 4'd0)
        assert (gold_wgt_addr == mutant_wgt_addr);
      if (gold_wgt_wen != 4'd0)
        assert (gold_wgt_din == mutant_wgt_din && gold_wgt_bm == mutant_wgt_bm);

      assert (gold_acc_a_men == mutant_acc_a_men);
      if (gold_acc_a_men)
        assert (gold_acc_a_addr == mutant_acc_a_addr);
      assert (gold_acc_b_men == mutant_acc_b_men);
      if (gold_acc_b_men)
        assert (gold_acc_b_addr == mutant_acc_b_addr && gold_acc_b_bm == mutant_acc_b_bm
                && gold_acc_b_din == mutant_acc_b_din);
    end
  end

  // ================================================================
  // Relation of the two pipelines
  // ================================================================

  // A gold near entry cleared by an edge that the mutant did not pass,
  // or a mutant answer to a host write. Both only arise with no beat in
  // flight, or with the write beat ahead of them.
  logic stale_near;
  logic extra_answer;
  logic pipeline_empty;

  assign stale_near     = !gold.near_write && mutant.near_write;
  assign extra_answer   = mutant.host_rsp_valid && !gold.host_rsp_valid;
  assign pipeline_empty = !gold.s1_valid && !gold.s2_valid && !gold.s3_valid && !gold.s4_valid
                          && !gold.s4_write && !gold.sum_valid && !gold.sum_write && !gold.host_rsp_valid
                          && !gold.row_active && gold.row_wait == 3'd0 && !gold.column_active;

  // Host accumulator writes of the bus, by stage
  logic host_write_s0;
  logic host_write_s1;
  logic host_write_s2;
  logic host_write_s3;
  logic host_write_s4;
  logic host_write_sum;

  assign host_write_s0  = host_req && host_acc && host_we;
  assign host_write_s1  = gold.s1_valid && gold.s1_kind == BEAT_HOST_ACC && gold.s1_we;
  assign host_write_s2  = gold.s2_valid && gold.s2_kind == BEAT_HOST_ACC && gold.s2_we;
  assign host_write_s3  = gold.s3_valid && gold.s3_kind == BEAT_HOST_ACC && gold.s3_we;
  assign host_write_s4  = gold.s4_valid && gold.s4_kind == BEAT_HOST_ACC && gold.s4_we;
  assign host_write_sum = gold.sum_valid && gold.sum_kind == BEAT_HOST_ACC && gold.sum_we;

  always_comb begin
    if (started && rst_n) begin
      // Stage 0
      assert (`SAME(column_active) && `SAME(column_word) && `SAME(column_row) && `SAME(column_delta)
              && `SAME(column_left));
      assert (`SAME(row_active) && `SAME(row_next) && `SAME(row_next_index) && `SAME(row_left)
              && `SAME(row_tag_wake) && `SAME(row_spacing) && `SAME(row_wait));

      // Stage 1
      assert (`SAME(s1_valid));
      if (gold.s1_valid)
        assert (`SAME(s1_kind) && `SAME(s1_we) && `SAME(s1_bank) && `SAME(s1_row) && `SAME(s1_delta)
                && `SAME(s1_data) && `SAME(s1_select) && `SAME(s1_index) && `SAME(s1_wake)
                && `SAME(wgt_byte_enable));

      // Stage 2
      assert (`SAME(s2_valid));
      if (gold.s2_valid)
        assert (`SAME(s2_kind) && `SAME(s2_we) && `SAME(s2_bank) && `SAME(s2_row) && `SAME(s2_delta)
                && `SAME(s2_data) && `SAME(s2_select) && `SAME(s2_index) && `SAME(s2_wake));

      // Stage 3
      assert (`SAME(s3_valid));
      if (gold.s3_valid)
        assert (`SAME(s3_kind) && `SAME(s3_we) && `SAME(s3_bank) && `SAME(s3_row) && `SAME(s3_delta)
                && `SAME(s3_data) && `SAME(s3_select) && `SAME(s3_index) && `SAME(s3_wake));

      // Stage 4 and the entries that its pick selects
      assert (`SAME(s4_valid) && `SAME(s4_write) && `SAME(s4_host_write));
      if (gold.s4_valid) begin
        assert (`SAME(s4_kind) && `SAME(s4_we) && `SAME(s4_row) && `SAME(s4_pick_sum) && `SAME(s4_pick_near)
                && `SAME(s4_pick_far) && `SAME(s4_pick_memory) && `SAME(s4_merge) && `SAME(s4_data)
                && `SAME(s4_select) && `SAME(s4_index) && `SAME(s4_wake));
        for (int n = 0; n < LANES; n++)
          assert (`SAME(s4_product[n]));
        if (gold.s4_pick_sum[0])
          assert (`SAME(sum_data));
        if (gold.s4_pick_near[0])
          assert (`SAME(near_data));
        if (gold.s4_pick_far[0])
          assert (`SAME(far_data));
      end
      assert (gold.s4_pick_sum == {LANES{gold.s4_pick_sum[0]}} && gold.s4_pick_near == {LANES{gold.s4_pick_near[0]}}
              && gold.s4_pick_far == {LANES{gold.s4_pick_far[0]}});
      if (gold.s4_write)
        assert (gold.s4_valid);

      // Sum register and near entry
      assert (`SAME(sum_valid) && `SAME(sum_write));
      if (gold.sum_valid)
        assert (`SAME(sum_kind) && `SAME(sum_we) && `SAME(sum_row) && `SAME(sum_byte_enable) && `SAME(sum_data)
                && `SAME(sum_select) && `SAME(sum_index) && `SAME(sum_wake));
      if (gold.sum_write)
        assert (gold.sum_valid);
      if (gold.near_write && mutant.near_write)
        assert (`SAME(near_row) && `SAME(near_data));

      // Host answers
      if (gold.host_rsp_valid)
        assert (mutant.host_rsp_valid && `SAME(host_rsp_data));

      // Macro enables
      assert (`SAME(wgt_men) && `SAME(wgt_wen) && `SAME(wgt_ren) && `SAME(acc_a_men));
      if (gold.wgt_men != 4'd0)
        assert (`SAME(wgt_addr) && gold.s1_valid);
      if (gold.acc_a_men)
        assert (gold.s2_valid);
    end
  end

  // What the mutant may differ in
  if (HOST_WRITE) begin : gen_answer
    always_comb begin
      if (started && rst_n) begin
        assert (`SAME(near_write));
        if (extra_answer)
          assert (since_request == 6 && !gen_bus.u_host_regs.waiting);
        if (host_write_s0)
          assert (since_request == 0 && !gen_bus.u_host_regs.waiting);
        if (host_write_s1)
          assert (since_request == 1 && !gen_bus.u_host_regs.waiting);
        if (host_write_s2)
          assert (since_request == 2 && !gen_bus.u_host_regs.waiting);
        if (host_write_s3)
          assert (since_request == 3 && !gen_bus.u_host_regs.waiting);
        if (host_write_s4)
          assert (since_request == 4 && !gen_bus.u_host_regs.waiting);
        if (host_write_sum)
          assert (since_request == 5 && !gen_bus.u_host_regs.waiting);
      end
    end
  end else begin : gen_near
    always_comb begin
      if (started && rst_n) begin
        assert (!extra_answer);
        if (gold.near_write)
          assert (mutant.near_write);
        if (stale_near)
          assert (pipeline_empty);
      end
    end
  end

endmodule
