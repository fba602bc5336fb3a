// ------------------------------------------------------------------
// kws_core.sv    Core of the keyword detector
// ------------------------------------------------------------------

module kws_core
  import kws_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       spi_miso_en,
  input  logic       jtag_tck,
  input  logic       jtag_trst_n,
  input  logic       jtag_tms,
  input  logic       jtag_tdi,
  output logic       jtag_tdo,
  output logic       jtag_tdo_en,
  output logic [3:0] wake,
  input  logic [7:0] scan_in,
  input  logic       scan_en,
  input  logic       test_mode,
  output logic [7:0] scan_out
);

  // ----------------------------------------------------------------
  // Reset and scan
  // ----------------------------------------------------------------

  logic core_rst_n;

  kws_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // Chains are stitched on the netlist, which also gates scan_out
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out       = 8'h00;

  // ----------------------------------------------------------------
  // SPI target
  // ----------------------------------------------------------------

  logic        bus_req;
  logic        bus_we;
  logic [23:0] bus_addr;
  logic [7:0]  bus_wdata;
  logic        bus_ack;
  logic [7:0]  bus_rdata;

  spi_slave u_spi (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .sck_rst_n   (rst_n),
    .test_mode   (test_mode),
    .spi_sck     (spi_sck),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .spi_miso_en (spi_miso_en),
    .bus_req     (bus_req),
    .bus_we      (bus_we),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .bus_ack     (bus_ack),
    .bus_rdata   (bus_rdata)
  );

  // ----------------------------------------------------------------
  // Test access port and memory test
  // ----------------------------------------------------------------

  logic         bist_req_toggle;
  logic [10:0]  bist_mask;
  logic         bist_running;
  logic         bist_done;
  logic [10:0]  bist_fail;
  logic [109:0] bist_fail_addr;
  logic         bist_en;
  logic [4:0]   sp_men;
  logic [4:0]   sp_wen;
  logic [4:0]   sp_ren;
  logic [49:0]  sp_addr;
  logic [4:0]   sp_data;
  logic [319:0] sp_dout;
  logic [5:0]   tp_a_ren;
  logic [47:0]  tp_a_addr;
  logic [5:0]   tp_b_wen;
  logic [47:0]  tp_b_addr;
  logic [5:0]   tp_data;
  logic [191:0] tp_dout;

  jtag_tap u_tap (
    .tck             (jtag_tck),
    .trst_n          (jtag_trst_n),
    .tms             (jtag_tms),
    .tdi             (jtag_tdi),
    .tdo             (jtag_tdo),
    .tdo_en          (jtag_tdo_en),
    .chip_rst_n      (rst_n),
    .bist_req_toggle (bist_req_toggle),
    .bist_mask       (bist_mask),
    .bist_running    (bist_running),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_fail_addr  (bist_fail_addr)
  );

  // Start request from the TAP, mask qualified by the toggle
  logic        bist_toggle_sync;
  logic        bist_toggle_seen;
  logic        bist_start;
  logic [10:0] bist_mask_held;
  logic        bist_active;

  kws_sync u_bist_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (bist_req_toggle),
    .q     (bist_toggle_sync)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_toggle_seen <= 1'b0;
      bist_start       <= 1'b0;
      bist_mask_held   <= '0;
    end else begin
      bist_toggle_seen <= bist_toggle_sync;
      bist_start       <= bist_toggle_sync ^ bist_toggle_seen;
      if (bist_toggle_sync ^ bist_toggle_seen) begin
        bist_mask_held <= bist_mask;
      end
    end
  end

  assign bist_active = bist_start || bist_running || bist_en;

  mbist u_mbist (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .start       (bist_start),
    .mask        (bist_mask_held),
    .running     (bist_running),
    .done        (bist_done),
    .fail        (bist_fail),
    .fail_addr   (bist_fail_addr),
    .bist_en     (bist_en),
    .sp_men      (sp_men),
    .sp_wen      (sp_wen),
    .sp_ren      (sp_ren),
    .sp_addr     (sp_addr),
    .sp_data     (sp_data),
    .sp_dout     (sp_dout),
    .tp_a_ren    (tp_a_ren),
    .tp_a_addr   (tp_a_addr),
    .tp_b_wen    (tp_b_wen),
    .tp_b_addr   (tp_b_addr),
    .tp_data     (tp_data),
    .tp_dout     (tp_dout)
  );

  // ----------------------------------------------------------------
  // Memories
  // ----------------------------------------------------------------

  logic [3:0]          wgt_men;
  logic [3:0]          wgt_wen;
  logic [3:0]          wgt_ren;
  logic [9:0]          wgt_addr;
  logic [63:0]         wgt_din;
  logic [63:0]         wgt_bm;
  logic [255:0]        wgt_dout;
  logic                hist_men;
  logic                hist_wen;
  logic                hist_ren;
  logic [9:0]          hist_addr;
  logic [63:0]         hist_din;
  logic [63:0]         hist_bm;
  logic [63:0]         hist_dout;
  logic                acc_a_men;
  logic [7:0]          acc_a_addr;
  logic                acc_b_men;
  logic [7:0]          acc_b_addr;
  logic [ROW_BITS-1:0] acc_b_din;
  logic [ROW_BITS-1:0] acc_b_bm;
  logic [ROW_BITS-1:0] acc_dout;

  kws_sram_1p1024x64 u_wgt0 (
    .clk         (clk),
    .test_enable (scan_en),
    .men         (wgt_men[0]),
    .wen         (wgt_wen[0]),
    .ren         (wgt_ren[0]),
    .addr        (wgt_addr),
    .din         (wgt_din),
    .bm          (wgt_bm),
    .bist_en     (bist_en),
    .bist_men    (sp_men[0]),
    .bist_wen    (sp_wen[0]),
    .bist_ren    (sp_ren[0]),
    .bist_addr   (sp_addr[9:0]),
    .bist_data   (sp_data[0]),
    .dout_q      (wgt_dout[63:0])
  );

  kws_sram_1p1024x64 u_wgt1 (
    .clk         (clk),
    .test_enable (scan_en),
    .men         (wgt_men[1]),
    .wen         (wgt_wen[1]),
    .ren         (wgt_ren[1]),
    .addr        (wgt_addr),
    .din         (wgt_din),
    .bm          (wgt_bm),
    .bist_en     (bist_en),
    .bist_men    (sp_men[1]),
    .bist_wen    (sp_wen[1]),
    .bist_ren    (sp_ren[1]),
    .bist_addr   (sp_addr[19:10]),
    .bist_data   (sp_data[1]),
    .dout_q      (wgt_dout[127:64])
  );

  kws_sram_1p1024x64 u_wgt2 (
    .clk         (clk),
    .test_enable (scan_en),
    .men         (wgt_men[2]),
    .wen         (wgt_wen[2]),
    .ren         (wgt_ren[2]),
    .addr        (wgt_addr),
    .din         (wgt_din),
    .bm          (wgt_bm),
    .bist_en     (bist_en),
    .bist_men    (sp_men[2]),
    .bist_wen    (sp_wen[2]),
    .bist_ren    (sp_ren[2]),
    .bist_addr   (sp_addr[29:20]),
    .bist_data   (sp_data[2]),
    .dout_q      (wgt_dout[191:128])
  );

  kws_sram_1p1024x64 u_wgt3 (
    .clk         (clk),
    .test_enable (scan_en),
    .men         (wgt_men[3]),
    .wen         (wgt_wen[3]),
    .ren         (wgt_ren[3]),
    .addr        (wgt_addr),
    .din         (wgt_din),
    .bm          (wgt_bm),
    .bist_en     (bist_en),
    .bist_men    (sp_men[3]),
    .bist_wen    (sp_wen[3]),
    .bist_ren    (sp_ren[3]),
    .bist_addr   (sp_addr[39:30]),
    .bist_data   (sp_data[3]),
    .dout_q      (wgt_dout[255:192])
  );

  kws_sram_1p1024x64 u_hist (
    .clk         (clk),
    .test_enable (scan_en),
    .men         (hist_men),
    .wen         (hist_wen),
    .ren         (hist_ren),
    .addr        (hist_addr),
    .din         (hist_din),
    .bm          (hist_bm),
    .bist_en     (bist_en),
    .bist_men    (sp_men[4]),
    .bist_wen    (sp_wen[4]),
    .bist_ren    (sp_ren[4]),
    .bist_addr   (sp_addr[49:40]),
    .bist_data   (sp_data[4]),
    .dout_q      (hist_dout)
  );

  assign sp_dout = {hist_dout, wgt_dout};
  assign tp_dout = acc_dout;

  // Accumulator slices, 32 bits of each row
  kws_sram_2p256x32 u_acc0 (
    .clk         (clk),
    .test_enable (scan_en),
    .a_men       (acc_a_men),
    .a_ren       (acc_a_men),
    .a_addr      (acc_a_addr),
    .b_men       (acc_b_men),
    .b_wen       (acc_b_men),
    .b_addr      (acc_b_addr),
    .b_din       (acc_b_din[31:0]),
    .b_bm        (acc_b_bm[31:0]),
    .bist_en     (bist_en),
    .bist_a_ren  (tp_a_ren[0]),
    .bist_a_addr (tp_a_addr[7:0]),
    .bist_b_wen  (tp_b_wen[0]),
    .bist_b_addr (tp_b_addr[7:0]),
    .bist_data   (tp_data[0]),
    .dout_q      (acc_dout[31:0])
  );

  kws_sram_2p256x32 u_acc1 (
    .clk         (clk),
    .test_enable (scan_en),
    .a_men       (acc_a_men),
    .a_ren       (acc_a_men),
    .a_addr      (acc_a_addr),
    .b_men       (acc_b_men),
    .b_wen       (acc_b_men),
    .b_addr      (acc_b_addr),
    .b_din       (acc_b_din[63:32]),
    .b_bm        (acc_b_bm[63:32]),
    .bist_en     (bist_en),
    .bist_a_ren  (tp_a_ren[1]),
    .bist_a_addr (tp_a_addr[15:8]),
    .bist_b_wen  (tp_b_wen[1]),
    .bist_b_addr (tp_b_addr[15:8]),
    .bist_data   (tp_data[1]),
    .dout_q      (acc_dout[63:32])
  );

  kws_sram_2p256x32 u_acc2 (
    .clk         (clk),
    .test_enable (scan_en),
    .a_men       (acc_a_men),
    .a_ren       (acc_a_men),
    .a_addr      (acc_a_addr),
    .b_men       (acc_b_men),
    .b_wen       (acc_b_men),
    .b_addr      (acc_b_addr),
    .b_din       (acc_b_din[95:64]),
    .b_bm        (acc_b_bm[95:64]),
    .bist_en     (bist_en),
    .bist_a_ren  (tp_a_ren[2]),
    .bist_a_addr (tp_a_addr[23:16]),
    .bist_b_wen  (tp_b_wen[2]),
    .bist_b_addr (tp_b_addr[23:16]),
    .bist_data   (tp_data[2]),
    .dout_q      (acc_dout[95:64])
  );

  kws_sram_2p256x32 u_acc3 (
    .clk         (clk),
    .test_enable (scan_en),
    .a_men       (acc_a_men),
    .a_ren       (acc_a_men),
    .a_addr      (acc_a_addr),
    .b_men       (acc_b_men),
    .b_wen       (acc_b_men),
    .b_addr      (acc_b_addr),
    .b_din       (acc_b_din[127:96]),
    .b_bm        (acc_b_bm[127:96]),
    .bist_en     (bist_en),
    .bist_a_ren  (tp_a_ren[3]),
    .bist_a_addr (tp_a_addr[31:24]),
    .bist_b_wen  (tp_b_wen[3]),
    .bist_b_addr (tp_b_addr[31:24]),
    .bist_data   (tp_data[3]),
    .dout_q      (acc_dout[127:96])
  );

  kws_sram_2p256x32 u_acc4 (
    .clk         (clk),
    .test_enable (scan_en),
    .a_men       (acc_a_men),
    .a_ren       (acc_a_men),
    .a_addr      (acc_a_addr),
    .b_men       (acc_b_men),
    .b_wen       (acc_b_men),
    .b_addr      (acc_b_addr),
    .b_din       (acc_b_din[159:128]),
    .b_bm        (acc_b_bm[159:128]),
    .bist_en     (bist_en),
    .bist_a_ren  (tp_a_ren[4]),
    .bist_a_addr (tp_a_addr[39:32]),
    .bist_b_wen  (tp_b_wen[4]),
    .bist_b_addr (tp_b_addr[39:32]),
    .bist_data   (tp_data[4]),
    .dout_q      (acc_dout[159:128])
  );

  kws_sram_2p256x32 u_acc5 (
    .clk         (clk),
    .test_enable (scan_en),
    .a_men       (acc_a_men),
    .a_ren       (acc_a_men),
    .a_addr      (acc_a_addr),
    .b_men       (acc_b_men),
    .b_wen       (acc_b_men),
    .b_addr      (acc_b_addr),
    .b_din       (acc_b_din[191:160]),
    .b_bm        (acc_b_bm[191:160]),
    .bist_en     (bist_en),
    .bist_a_ren  (tp_a_ren[5]),
    .bist_a_addr (tp_a_addr[47:40]),
    .bist_b_wen  (tp_b_wen[5]),
    .bist_b_addr (tp_b_addr[47:40]),
    .bist_data   (tp_data[5]),
    .dout_q      (acc_dout[191:160])
  );

  // ----------------------------------------------------------------
  // Host registers
  // ----------------------------------------------------------------

  logic        busy;
  logic        clearing;
  logic        take;
  logic        run;
  logic        clear_request;
  logic        mark_all;
  logic [3:0]  pending;
  logic [39:0] thresholds;
  logic [31:0] scales;
  logic [19:0] shifts;
  logic [2:0]  input_group;
  logic [63:0] feature_word;
  logic        engine_req;
  logic        engine_acc;
  logic        history_req;
  logic        memory_we;
  logic [14:0] memory_addr;
  logic [7:0]  memory_wdata;
  logic        engine_rsp_valid;
  logic [7:0]  engine_rsp_data;
  logic        history_rsp_valid;
  logic [7:0]  history_rsp_data;
  logic        wake_reg_we;
  logic [7:0]  wake_reg_addr;
  logic [7:0]  wake_reg_wdata;
  logic [7:0]  wake_reg_rdata;
  logic        wake_decision;
  logic [3:0]  wake_again;
  logic        event_frame;
  logic        event_column;
  logic        event_column_cycle;
  logic        event_beat;
  logic        event_host_slot;
  logic        event_skip;
  logic [1:0]  stream;
  logic [2:0]  layer;

  host_regs u_host_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_enable        (scan_en),
    .bus_req            (bus_req),
    .bus_we             (bus_we),
    .bus_addr           (bus_addr),
    .bus_wdata          (bus_wdata),
    .bus_ack            (bus_ack),
    .bus_rdata          (bus_rdata),
    .busy               (busy),
    .clearing           (clearing),
    .bist_running       (bist_running),
    .bist_active        (bist_active),
    .take               (take),
    .take_stream        (stream),
    .run                (run),
    .clear_request      (clear_request),
    .mark_all           (mark_all),
    .pending            (pending),
    .thresholds         (thresholds),
    .scales             (scales),
    .shifts             (shifts),
    .feature_stream     (stream),
    .feature_group      (input_group),
    .feature_word       (feature_word),
    .engine_req         (engine_req),
    .engine_acc         (engine_acc),
    .history_req        (history_req),
    .memory_we          (memory_we),
    .memory_addr        (memory_addr),
    .memory_wdata       (memory_wdata),
    .engine_rsp_valid   (engine_rsp_valid),
    .engine_rsp_data    (engine_rsp_data),
    .history_rsp_valid  (history_rsp_valid),
    .history_rsp_data   (history_rsp_data),
    .wake_reg_we        (wake_reg_we),
    .wake_reg_addr      (wake_reg_addr),
    .wake_reg_wdata     (wake_reg_wdata),
    .wake_reg_rdata     (wake_reg_rdata),
    .decision           (wake_decision),
    .wake_again         (wake_again),
    .event_frame        (event_frame),
    .event_column       (event_column),
    .event_column_cycle (event_column_cycle),
    .event_beat         (event_beat),
    .event_host_slot    (event_host_slot),
    .event_skip         (event_skip)
  );

  // ----------------------------------------------------------------
  // Sequencer
  // ----------------------------------------------------------------

  logic [1:0] source_layer;
  logic       columns_enable;
  logic       encoder_start;
  logic [2:0] encoder_layer;
  logic [4:0] encoder_slot;
  logic       encoder_replay1;
  logic       encoder_replay2;
  logic       encoder_compare;
  logic       encoder_copy;
  logic       clear_start;
  logic       encoder_busy;
  logic       encoder_tap0;
  logic       encoder_compare_done;
  logic       encoder_clearing;
  logic       queue_push;
  logic       queue_empty;
  logic       column_busy;
  logic       row_read_start;
  logic [7:0] row_read_first;
  logic [2:0] row_read_count;
  logic       row_read_wake;
  logic [2:0] row_read_spacing;
  logic       activation_written;
  logic       decision_done;

  sequencer u_sequencer (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .test_enable          (scan_en),
    .run                  (run),
    .pending              (pending),
    .bist_active          (bist_active),
    .clear_request        (clear_request),
    .mark_all             (mark_all),
    .take                 (take),
    .busy                 (busy),
    .clearing             (clearing),
    .stream               (stream),
    .layer                (layer),
    .source_layer         (source_layer),
    .columns_enable       (columns_enable),
    .encoder_start        (encoder_start),
    .encoder_layer        (encoder_layer),
    .encoder_slot         (encoder_slot),
    .encoder_replay1      (encoder_replay1),
    .encoder_replay2      (encoder_replay2),
    .encoder_compare      (encoder_compare),
    .encoder_copy         (encoder_copy),
    .clear_start          (clear_start),
    .encoder_busy         (encoder_busy),
    .encoder_tap0         (encoder_tap0),
    .encoder_push         (queue_push),
    .encoder_compare_done (encoder_compare_done),
    .encoder_clearing     (encoder_clearing),
    .queue_empty          (queue_empty),
    .column_busy          (column_busy),
    .row_read_start       (row_read_start),
    .row_read_first       (row_read_first),
    .row_read_count       (row_read_count),
    .row_read_wake        (row_read_wake),
    .row_read_spacing     (row_read_spacing),
    .activation_written   (activation_written),
    .decision_done        (decision_done),
    .event_frame          (event_frame),
    .event_skip           (event_skip)
  );

  // ----------------------------------------------------------------
  // Encoder and per-layer queues
  // ----------------------------------------------------------------

  logic [63:0]           activation_word;
  logic [2:0]            push_layer;
  logic [ENTRY_BITS-1:0] queue_push_data;
  logic                  queue_full;
  logic                  queue_pop;
  logic [ENTRY_BITS-1:0] queue_head;
  logic [4:0]            layer_empty;
  logic [4:0]            layer_full;
  logic [ENTRY_BITS-1:0] layer_head [5];

  delta_encoder u_encoder (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .abort           (bist_active),
    .start           (encoder_start),
    .stream          (stream),
    .layer           (encoder_layer),
    .slot            (encoder_slot),
    .replay1_enable  (encoder_replay1),
    .replay2_enable  (encoder_replay2),
    .compare_enable  (encoder_compare),
    .copy_only       (encoder_copy),
    .thresholds      (thresholds),
    .busy            (encoder_busy),
    .tap0_sent       (encoder_tap0),
    .compare_done    (encoder_compare_done),
    .input_group     (input_group),
    .feature_word    (feature_word),
    .activation_word (activation_word),
    .push            (queue_push),
    .push_layer      (push_layer),
    .push_data       (queue_push_data),
    .queue_full      (queue_full),
    .clear_start     (clear_start),
    .clearing        (encoder_clearing),
    .host_req        (history_req),
    .host_we         (memory_we),
    .host_addr       (memory_addr[12:0]),
    .host_wdata      (memory_wdata),
    .host_rsp_valid  (history_rsp_valid),
    .host_rsp_data   (history_rsp_data),
    .hist_men        (hist_men),
    .hist_wen        (hist_wen),
    .hist_ren        (hist_ren),
    .hist_addr       (hist_addr),
    .hist_din        (hist_din),
    .hist_bm         (hist_bm),
    .hist_dout       (hist_dout)
  );

  // The encoder fills the queue of its own layer, which may be the one
  // after the active layer, and the engine drains the active one only.
  for (genvar l = 0; l < 5; l++) begin : gen_queue
    delta_queue #(
      .WIDTH (ENTRY_BITS),
      .DEPTH (16)
    ) u_queue (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .test_enable (scan_en),
      .flush       (bist_active),
      .push        (queue_push && (push_layer == l)),
      .push_data   (queue_push_data),
      .pop         (queue_pop && (layer == l)),
      .head        (layer_head[l]),
      .empty       (layer_empty[l]),
      .full        (layer_full[l])
    );
  end

  always_comb begin
    queue_full  = 1'b1;
    queue_empty = 1'b1;
    queue_head  = '0;
    for (int l = 0; l < 5; l++) begin
      if (push_layer == l[2:0]) begin
        queue_full = layer_full[l];
      end
      if (layer == l[2:0]) begin
        queue_empty = layer_empty[l];
        queue_head  = layer_head[l];
      end
    end
  end

  // ----------------------------------------------------------------
  // Engine
  // ----------------------------------------------------------------

  logic                row_valid;
  logic                row_wake;
  logic [2:0]          row_index;
  logic [ROW_BITS-1:0] row_data;

  mac_engine u_engine (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_enable        (scan_en),
    .abort              (bist_active),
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
    .host_req           (engine_req),
    .host_we            (memory_we),
    .host_acc           (engine_acc),
    .host_addr          (memory_addr),
    .host_wdata         (memory_wdata),
    .host_rsp_valid     (engine_rsp_valid),
    .host_rsp_data      (engine_rsp_data),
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

  // ----------------------------------------------------------------
  // Activation and wake decision
  // ----------------------------------------------------------------

  activation u_activation (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .row_valid   (row_valid && !row_wake),
    .row_index   (row_index),
    .row_data    (row_data),
    .scale       (scales[8*source_layer +: 8]),
    .shift       (shifts[5*source_layer +: 5]),
    .row_written (activation_written),
    .group       (input_group),
    .group_word  (activation_word)
  );

  wake_logic u_wake (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .abort         (bist_active),
    .clear_start   (clear_start),
    .stream        (stream),
    .row_valid     (row_valid && row_wake),
    .row_upper     (row_index[0]),
    .row_data      (row_data),
    .decision_done (decision_done),
    .decision      (wake_decision),
    .wake_again    (wake_again),
    .reg_we        (wake_reg_we),
    .reg_addr      (wake_reg_addr),
    .reg_wdata     (wake_reg_wdata),
    .reg_rdata     (wake_reg_rdata),
    .wake          (wake)
  );

endmodule
