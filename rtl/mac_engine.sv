// ------------------------------------------------------------------
// mac_engine.sv    Column beats, accumulate and forward
// ------------------------------------------------------------------

module mac_engine
  import kws_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable = 1'b0,
  input  logic                  abort,

  // Layer context
  input  logic [1:0]            stream,
  input  logic [2:0]            layer,
  input  logic                  columns_enable,
  output logic                  column_busy,

  // Column queue
  input  logic                  queue_empty,
  input  logic [ENTRY_BITS-1:0] queue_head,
  output logic                  queue_pop,

  // Row reads for activation and wake decision
  input  logic                  row_read_start,
  input  logic [7:0]            row_read_first,
  input  logic [2:0]            row_read_count,
  input  logic                  row_read_wake,
  input  logic [2:0]            row_read_spacing,
  output logic                  row_valid,
  output logic                  row_wake,
  output logic [2:0]            row_index,
  output logic [ROW_BITS-1:0]   row_data,

  // Host access
  input  logic                  host_req,
  input  logic                  host_we,
  input  logic                  host_acc,
  input  logic [14:0]           host_addr,
  input  logic [7:0]            host_wdata,
  output logic                  host_rsp_valid,
  output logic [7:0]            host_rsp_data,

  // Counter events
  output logic                  event_beat,
  output logic                  event_column,
  output logic                  event_column_cycle,
  output logic                  event_host_slot,

  // Weight macros
  output logic [3:0]            wgt_men,
  output logic [3:0]            wgt_wen,
  output logic [3:0]            wgt_ren,
  output logic [9:0]            wgt_addr,
  output logic [63:0]           wgt_din,
  output logic [63:0]           wgt_bm,
  input  logic [255:0]          wgt_dout,

  // Accumulator macros
  output logic                  acc_a_men,
  output logic [7:0]            acc_a_addr,
  output logic                  acc_b_men,
  output logic [7:0]            acc_b_addr,
  output logic [ROW_BITS-1:0]   acc_b_din,
  output logic [ROW_BITS-1:0]   acc_b_bm,
  input  logic [ROW_BITS-1:0]   acc_dout
);

  // Clock of every register, gated at the end of the file
  logic engine_clk;

  // ----------------------------------------------------------------
  // Stage 0: slot selection
  // ----------------------------------------------------------------

  logic       column_active;
  logic [9:0] column_word;
  logic [7:0] column_row;
  logic [8:0] column_delta;
  logic [2:0] column_left;

  logic       row_active;
  logic [7:0] row_next;
  logic [2:0] row_next_index;
  logic [2:0] row_left;
  logic       row_tag_wake;
  logic [2:0] row_spacing;
  logic [2:0] row_wait;

  logic       s0_host;
  logic       s0_row;
  logic       s0_pop;
  logic       s0_column;
  logic [9:0] queue_word;
  logic [8:0] queue_delta;
  logic [7:0] layer_row;
  logic [9:0] beat_word;
  logic [7:0] beat_row;
  logic [8:0] beat_delta;
  logic [1:0] host_bank;
  logic [2:0] host_byte;

  assign queue_word  = queue_head[18:9];
  assign queue_delta = queue_head[8:0];
  assign layer_row   = {1'b0, stream, row_base(layer)};
  assign host_bank   = host_addr[14:13];
  assign host_byte   = host_addr[2:0];

  // Priority: host, then row reads, then columns. Columns of the next
  // layer fill the gaps between the row reads for the activation.
  assign s0_host   = host_req;
  assign s0_row    = !host_req && row_active && (row_wait == 3'd0);
  assign s0_pop    = !s0_host && !s0_row && !column_active && columns_enable && !queue_empty;
  assign s0_column = !s0_host && !s0_row && (column_active || s0_pop);
  assign queue_pop = s0_pop;

  assign beat_word  = column_active ? column_word : queue_word;
  assign beat_row   = column_active ? column_row : layer_row;
  assign beat_delta = column_active ? column_delta : queue_delta;

  // Column expansion into beats
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      column_active <= 1'b0;
      column_word   <= '0;
      column_row    <= '0;
      column_delta  <= '0;
      column_left   <= '0;
    end else if (abort) begin
      column_active <= 1'b0;
    end else if (s0_column) begin
      column_word  <= beat_word + 10'd1;
      column_row   <= beat_row + 8'd1;
      column_delta <= beat_delta;
      if (s0_pop) begin
        column_active <= 1'b1;
        column_left   <= column_beats(layer) - 3'd2;
      end else if (column_left == 3'd0) begin
        column_active <= 1'b0;
      end else begin
        column_left <= column_left - 3'd1;
      end
    end
  end

  // Row read sequence, spaced for the serial activation
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_active     <= 1'b0;
      row_next       <= '0;
      row_next_index <= '0;
      row_left       <= '0;
      row_tag_wake   <= 1'b0;
      row_spacing    <= '0;
      row_wait       <= '0;
    end else if (abort) begin
      row_active <= 1'b0;
      row_wait   <= '0;
    end else if (row_read_start) begin
      row_active     <= 1'b1;
      row_next       <= row_read_first;
      row_next_index <= '0;
      row_left       <= row_read_count - 3'd1;
      row_tag_wake   <= row_read_wake;
      row_spacing    <= row_read_spacing;
      row_wait       <= '0;
    end else if (s0_row) begin
      row_next       <= row_next + 8'd1;
      row_next_index <= row_next_index + 3'd1;
      row_wait       <= row_spacing;
      if (row_left == 3'd0) begin
        row_active <= 1'b0;
      end else begin
        row_left <= row_left - 3'd1;
      end
    end else if (row_wait != 3'd0) begin
      row_wait <= row_wait - 3'd1;
    end
  end

  assign column_busy = column_active;

  // Counter events
  assign event_beat         = s0_column;
  assign event_column       = s0_pop && (layer != 3'd4);
  assign event_host_slot    = s0_host;
  assign event_column_cycle = (layer != 3'd4) && !s0_host && !s0_row && (column_active || !queue_empty);

  // ----------------------------------------------------------------
  // Stage 1: weight port
  // ----------------------------------------------------------------

  logic       s1_valid;
  beat_kind_t s1_kind;
  logic       s1_we;
  logic [1:0] s1_bank;
  logic [7:0] s1_row;
  logic [8:0] s1_delta;
  logic [7:0] s1_data;
  logic [4:0] s1_select;
  logic [2:0] s1_index;
  logic       s1_wake;
  logic [7:0] wgt_byte_enable;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid        <= 1'b0;
      s1_kind         <= BEAT_COLUMN;
      s1_we           <= 1'b0;
      s1_bank         <= '0;
      s1_row          <= '0;
      s1_delta        <= '0;
      s1_data         <= '0;
      s1_select       <= '0;
      s1_index        <= '0;
      s1_wake         <= 1'b0;
      wgt_men         <= '0;
      wgt_wen         <= '0;
      wgt_ren         <= '0;
      wgt_addr        <= '0;
      wgt_byte_enable <= '0;
    end else begin
      s1_valid  <= s0_host || s0_row || s0_column;
      s1_we     <= s0_host && host_we;
      s1_data   <= host_wdata;
      s1_select <= host_addr[4:0];
      s1_index  <= row_next_index;
      s1_wake   <= row_tag_wake;
      for (int j = 0; j < 8; j++) begin
        wgt_byte_enable[j] <= (host_byte == j[2:0]);
      end
      if (s0_host) begin
        s1_kind  <= host_acc ? BEAT_HOST_ACC : BEAT_HOST_WGT;
        s1_bank  <= host_bank;
        s1_row   <= host_addr[12:5];
        s1_delta <= '0;
        wgt_addr <= host_addr[12:3];
        for (int b = 0; b < 4; b++) begin
          wgt_men[b] <= !host_acc && (host_bank == b[1:0]);
          wgt_wen[b] <= !host_acc && (host_bank == b[1:0]) && host_we;
          wgt_ren[b] <= !host_acc && (host_bank == b[1:0]) && !host_we;
        end
      end else if (s0_row) begin
        s1_kind  <= BEAT_ROW;
        s1_bank  <= '0;
        s1_row   <= row_next;
        s1_delta <= '0;
        wgt_men  <= '0;
        wgt_wen  <= '0;
        wgt_ren  <= '0;
      end else begin
        s1_kind  <= BEAT_COLUMN;
        s1_bank  <= weight_bank(layer);
        s1_row   <= beat_row;
        s1_delta <= beat_delta;
        wgt_addr <= beat_word;
        for (int b = 0; b < 4; b++) begin
          wgt_men[b] <= s0_column && (weight_bank(layer) == b[1:0]);
          wgt_wen[b] <= 1'b0;
          wgt_ren[b] <= s0_column && (weight_bank(layer) == b[1:0]);
        end
      end
    end
  end

  // Host byte replicated, mask limited to its byte
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      wgt_din[8*j +: 8] = s1_data;
      wgt_bm[8*j +: 8]  = {8{wgt_byte_enable[j]}};
    end
  end

  // ----------------------------------------------------------------
  // Stage 2: accumulator read port
  // ----------------------------------------------------------------

  logic       s2_valid;
  beat_kind_t s2_kind;
  logic       s2_we;
  logic [1:0] s2_bank;
  logic [7:0] s2_row;
  logic [8:0] s2_delta;
  logic [7:0] s2_data;
  logic [4:0] s2_select;
  logic [2:0] s2_index;
  logic       s2_wake;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid  <= 1'b0;
      s2_kind   <= BEAT_COLUMN;
      s2_we     <= 1'b0;
      s2_bank   <= '0;
      s2_row    <= '0;
      s2_delta  <= '0;
      s2_data   <= '0;
      s2_select <= '0;
      s2_index  <= '0;
      s2_wake   <= 1'b0;
      acc_a_men <= 1'b0;
    end else begin
      s2_valid  <= s1_valid;
      s2_kind   <= s1_kind;
      s2_we     <= s1_we;
      s2_bank   <= s1_bank;
      s2_row    <= s1_row;
      s2_delta  <= s1_delta;
      s2_data   <= s1_data;
      s2_select <= s1_select;
      s2_index  <= s1_index;
      s2_wake   <= s1_wake;
      acc_a_men <= s1_valid && (s1_kind != BEAT_HOST_WGT);
    end
  end

  assign acc_a_addr = s2_row;

  // ----------------------------------------------------------------
  // Stage 3: multiply, forward selection
  // ----------------------------------------------------------------

  logic       s3_valid;
  beat_kind_t s3_kind;
  logic       s3_we;
  logic [1:0] s3_bank;
  logic [7:0] s3_row;
  logic [8:0] s3_delta;
  logic [7:0] s3_data;
  logic [4:0] s3_select;
  logic [2:0] s3_index;
  logic       s3_wake;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid  <= 1'b0;
      s3_kind   <= BEAT_COLUMN;
      s3_we     <= 1'b0;
      s3_bank   <= '0;
      s3_row    <= '0;
      s3_delta  <= '0;
      s3_data   <= '0;
      s3_select <= '0;
      s3_index  <= '0;
      s3_wake   <= 1'b0;
    end else begin
      s3_valid  <= s2_valid;
      s3_kind   <= s2_kind;
      s3_we     <= s2_we;
      s3_bank   <= s2_bank;
      s3_row    <= s2_row;
      s3_delta  <= s2_delta;
      s3_data   <= s2_data;
      s3_select <= s2_select;
      s3_index  <= s2_index;
      s3_wake   <= s2_wake;
    end
  end

  logic [63:0] weight_word;
  logic        s3_column;
  logic        s3_host_write;
  logic [4:0]  s3_row_byte;

  assign weight_word   = wgt_dout[64*s3_bank +: 64];
  assign s3_column     = s3_valid && (s3_kind == BEAT_COLUMN);
  assign s3_host_write = s3_valid && (s3_kind == BEAT_HOST_ACC) && s3_we;
  assign s3_row_byte   = 5'd3 * {2'b00, s3_select[4:2]} + {3'b000, s3_select[1:0]};

  // Stage 4 registers
  logic                s4_valid;
  beat_kind_t          s4_kind;
  logic                s4_we;
  logic                s4_write;
  logic                s4_host_write;
  logic [7:0]          s4_row;
  logic signed [16:0]  s4_product [LANES];
  logic [LANES-1:0]    s4_pick_sum;
  logic [LANES-1:0]    s4_pick_near;
  logic [LANES-1:0]    s4_pick_far;
  logic [LANES-1:0]    s4_pick_memory;
  logic [3*LANES-1:0]  s4_merge;
  logic [7:0]          s4_data;
  logic [4:0]          s4_select;
  logic [2:0]          s4_index;
  logic                s4_wake;

  // Forward window
  logic                sum_valid;
  beat_kind_t          sum_kind;
  logic                sum_we;
  logic                sum_write;
  logic [3*LANES-1:0]  sum_byte_enable;
  logic [7:0]          sum_row;
  logic [ROW_BITS-1:0] sum_data;
  logic [4:0]          sum_select;
  logic [2:0]          sum_index;
  logic                sum_wake;
  logic                near_write;
  logic [7:0]          near_row;
  logic [ROW_BITS-1:0] near_data;
  logic [ROW_BITS-1:0] far_data;

  // A row read in stage 2 misses the writes of the three beats ahead
  // of it, one of them in the same cycle as the read. Those beats sit
  // in stage 4, the sum register and the near entry when this beat is
  // in stage 3, so the match is taken here and the newest one wins.
  logic match_s4;
  logic match_sum;
  logic match_near;

  assign match_s4   = s4_write && (s4_row == s3_row);
  assign match_sum  = sum_write && (sum_row == s3_row);
  assign match_near = near_write && (near_row == s3_row);

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid       <= 1'b0;
      s4_kind        <= BEAT_COLUMN;
      s4_we          <= 1'b0;
      s4_write       <= 1'b0;
      s4_host_write  <= 1'b0;
      s4_row         <= '0;
      s4_pick_sum    <= '0;
      s4_pick_near   <= '0;
      s4_pick_far    <= '0;
      s4_pick_memory <= '0;
      s4_merge       <= '0;
      s4_data        <= '0;
      s4_select      <= '0;
      s4_index       <= '0;
      s4_wake        <= 1'b0;
      for (int n = 0; n < LANES; n++) begin
        s4_product[n] <= '0;
      end
    end else begin
      s4_valid       <= s3_valid;
      s4_kind        <= s3_kind;
      s4_we          <= s3_we;
      s4_write       <= s3_column || s3_host_write;
      s4_host_write  <= s3_host_write;
      s4_row         <= s3_row;
      s4_pick_sum    <= {LANES{match_s4}};
      s4_pick_near   <= {LANES{!match_s4 && match_sum}};
      s4_pick_far    <= {LANES{!match_s4 && !match_sum && match_near}};
      s4_pick_memory <= {LANES{!match_s4 && !match_sum && !match_near}};
      s4_data        <= s3_data;
      s4_select      <= s3_select;
      s4_index       <= s3_index;
      s4_wake        <= s3_wake;
      for (int i = 0; i < 3 * LANES; i++) begin
        s4_merge[i] <= s3_host_write && (s3_row_byte == i[4:0]);
      end
      for (int n = 0; n < LANES; n++) begin
        if (s3_column) begin
          s4_product[n] <= $signed(weight_word[8*n +: 8]) * $signed(s3_delta);
        end else begin
          s4_product[n] <= '0;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Stage 4: accumulate
  // ----------------------------------------------------------------

  logic [ROW_BITS-1:0] old_row;
  logic [ROW_BITS-1:0] new_row;

  // One-hot select with a copy of the choice for each lane, to keep the
  // fanout off the accumulate loop
  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      old_row[24*n +: 24] = ({24{s4_pick_sum[n]}} & sum_data[24*n +: 24])
                            | ({24{s4_pick_near[n]}} & near_data[24*n +: 24])
                            | ({24{s4_pick_far[n]}} & far_data[24*n +: 24])
                            | ({24{s4_pick_memory[n]}} & acc_dout[24*n +: 24]);
    end
    for (int n = 0; n < LANES; n++) begin
      new_row[24*n +: 24] = old_row[24*n +: 24] + {{7{s4_product[n][16]}}, s4_product[n]};
    end
    for (int i = 0; i < 3 * LANES; i++) begin
      if (s4_merge[i]) begin
        new_row[8*i +: 8] = s4_data;
      end
    end
  end

  // ----------------------------------------------------------------
  // Stage 5: write port B, window shift
  // ----------------------------------------------------------------

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid       <= 1'b0;
      sum_kind        <= BEAT_COLUMN;
      sum_we          <= 1'b0;
      sum_write       <= 1'b0;
      sum_row         <= '0;
      sum_byte_enable <= '0;
      sum_data        <= '0;
      sum_select      <= '0;
      sum_index       <= '0;
      sum_wake        <= 1'b0;
      near_write      <= 1'b0;
      near_row        <= '0;
      near_data       <= '0;
      far_data        <= '0;
    end else begin
      sum_valid       <= s4_valid;
      sum_kind        <= s4_kind;
      sum_we          <= s4_we;
      sum_write       <= s4_write;
      sum_row         <= s4_row;
      sum_byte_enable <= s4_merge | {3*LANES{!s4_host_write}};
      sum_data        <= new_row;
      sum_select      <= s4_select;
      sum_index       <= s4_index;
      sum_wake        <= s4_wake;
      near_write      <= sum_write;
      near_row        <= sum_row;
      near_data       <= sum_data;
      far_data        <= near_data;
    end
  end

  // A host write stores its byte only. The other bytes of its sum went
  // through the adder with a zero product, which a four-state simulation
  // turns unknown in every lane that holds an unwritten byte.
  always_comb begin
    for (int i = 0; i < 3 * LANES; i++) begin
      acc_b_bm[8*i +: 8] = {8{sum_byte_enable[i]}};
    end
  end

  assign acc_b_men  = sum_write;
  assign acc_b_addr = sum_row;
  assign acc_b_din  = sum_data;

  assign row_valid = sum_valid && (sum_kind == BEAT_ROW);
  assign row_wake  = sum_wake;
  assign row_index = sum_index;
  assign row_data  = sum_data;

  // ----------------------------------------------------------------
  // Host read data
  // ----------------------------------------------------------------

  logic       host_weight_read;
  logic       host_acc_read;
  logic [4:0] sum_row_byte;
  logic [7:0] weight_byte;
  logic [7:0] row_byte;

  assign sum_row_byte = 5'd3 * {2'b00, sum_select[4:2]} + {3'b000, sum_select[1:0]};

  always_comb begin
    weight_byte = '0;
    row_byte    = '0;
    for (int j = 0; j < 8; j++) begin
      if (s3_select[2:0] == j[2:0]) begin
        weight_byte = weight_word[8*j +: 8];
      end
    end
    for (int i = 0; i < 3 * LANES; i++) begin
      if (sum_row_byte == i[4:0]) begin
        row_byte = sum_data[8*i +: 8];
      end
    end
  end

  assign host_weight_read = s3_valid && (s3_kind == BEAT_HOST_WGT) && !s3_we;
  assign host_acc_read    = sum_valid && (sum_kind == BEAT_HOST_ACC) && !sum_we;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_rsp_valid <= 1'b0;
      host_rsp_data  <= '0;
    end else begin
      host_rsp_valid <= host_weight_read || host_acc_read;
      if (host_weight_read) begin
        host_rsp_data <= weight_byte;
      end else if (host_acc_read) begin
        host_rsp_data <= row_byte;
      end
    end
  end

  // ----------------------------------------------------------------
  // Clock gate
  // ----------------------------------------------------------------

  // Open while a register can load: a slot in stage 0, a row read
  // sequence, a beat in stages 1 to 5, a forward entry that still marks
  // a write, a host answer, or the abort. The stage registers that load
  // in every cycle keep stale values while it is closed, behind valid
  // flags and macro enables that are all clear.
  logic engine_enable;

  assign engine_enable = host_req || row_read_start || row_active || (row_wait != 3'd0)
                         || column_active || (columns_enable && !queue_empty)
                         || s1_valid || s2_valid || s3_valid || s4_valid || s4_write
                         || sum_valid || sum_write || near_write || host_rsp_valid || abort;

  kws_clock_gate u_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (test_enable),
    .gclk        (engine_clk)
  );

endmodule
