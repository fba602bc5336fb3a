// ------------------------------------------------------------------
// delta_encoder.sv    Threshold compare, replays and history clear
// ------------------------------------------------------------------

module delta_encoder
  import kws_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable = 1'b0,
  input  logic                  abort,

  // Layer passes
  input  logic                  start,
  input  logic [1:0]            stream,
  input  logic [2:0]            layer,
  input  logic [4:0]            slot,
  input  logic                  replay1_enable,
  input  logic                  replay2_enable,
  input  logic                  compare_enable,
  input  logic                  copy_only,
  input  logic [39:0]           thresholds,
  output logic                  busy,
  output logic                  tap0_sent,
  output logic                  compare_done,

  // Layer input
  output logic [2:0]            input_group,
  input  logic [63:0]           feature_word,
  input  logic [63:0]           activation_word,

  // Queue of the layer
  output logic                  push,
  output logic [2:0]            push_layer,
  output logic [ENTRY_BITS-1:0] push_data,
  input  logic                  queue_full,

  // History clear
  input  logic                  clear_start,
  output logic                  clearing,

  // Host access
  input  logic                  host_req,
  input  logic                  host_we,
  input  logic [12:0]           host_addr,
  input  logic [7:0]            host_wdata,
  output logic                  host_rsp_valid,
  output logic [7:0]            host_rsp_data,

  // History macro
  output logic                  hist_men,
  output logic                  hist_wen,
  output logic                  hist_ren,
  output logic [9:0]            hist_addr,
  output logic [63:0]           hist_din,
  output logic [63:0]           hist_bm,
  input  logic [63:0]           hist_dout
);

  // Clock of every register, gated at the end of the file
  logic encoder_clk;

  typedef enum logic [2:0] {
    IDLE,
    PASS_SETUP,
    READ_FIRST,
    READ_SECOND,
    WAIT_DATA,
    WRITE_BACK,
    GROUP_END,
    CLEAR
  } state_t;

  typedef enum logic [1:0] {
    TAG_NONE,
    TAG_HOST,
    TAG_FIRST,
    TAG_LAST
  } tag_t;

  state_t      state;
  logic [1:0]  stream_q;
  logic [2:0]  layer_q;
  logic [4:0]  slot_q;
  logic        threshold_q;
  logic        compare_q;
  logic        replay2_q;
  logic [1:0]  pass;
  logic [2:0]  group;
  logic [7:0]  first_base;
  logic [7:0]  second_base;
  logic [9:0]  group_word;
  logic [63:0] input_word;
  logic [63:0] first_word;
  logic [63:0] new_word;
  logic [7:0]  push_mask;
  logic [8:0]  push_delta [8];
  logic [9:0]  clear_addr;

  // ----------------------------------------------------------------
  // Ring slots of the pass
  // ----------------------------------------------------------------

  logic [5:0] slot_count;
  logic [5:0] first_offset;
  logic [5:0] first_slot;
  logic [5:0] second_slot;
  logic [1:0] next_pass;

  assign slot_count = {1'b0, ring_slots(layer_q)};

  always_comb begin
    if (pass == 2'd0) begin
      first_offset = 6'd1;
    end else if (pass == 2'd1) begin
      first_offset = {1'b0, dilation(layer_q)};
    end else begin
      first_offset = {dilation(layer_q), 1'b0};
    end
    if ({1'b0, slot_q} >= first_offset) begin
      first_slot = {1'b0, slot_q} - first_offset;
    end else begin
      first_slot = {1'b0, slot_q} + slot_count - first_offset;
    end
    if (pass == 2'd0) begin
      second_slot = {1'b0, slot_q};
    end else if (first_slot == 6'd0) begin
      second_slot = slot_count - 6'd1;
    end else begin
      second_slot = first_slot - 6'd1;
    end
  end

  // Slot to word offset within the stream
  function automatic logic [7:0] slot_word(input logic [2:0] layer_sel, input logic [5:0] slot_sel);
    logic [7:0] times_four;
    times_four = {slot_sel, 2'b00};
    if (layer_sel == 3'd0) begin
      return ring_base(layer_sel) + times_four + {2'b00, slot_sel};
    end else begin
      return ring_base(layer_sel) + times_four + {1'b0, slot_sel, 1'b0};
    end
  endfunction

  // ----------------------------------------------------------------
  // Group data
  // ----------------------------------------------------------------

  logic [7:0] threshold;
  logic       last_group_now;
  logic       replay_pass;

  always_comb begin
    threshold = '0;
    for (int l = 0; l < 5; l++) begin
      if (layer_q == l[2:0]) begin
        threshold = thresholds[8*l +: 8];
      end
    end
  end

  assign last_group_now = (group == input_groups(layer_q) - 3'd1);
  assign replay_pass    = (pass != 2'd0);
  assign input_group    = group;

  // Next pass with work, replays before the compare, 3 when none is left
  always_comb begin
    if (pass == 2'd1 && replay2_q) begin
      next_pass = 2'd2;
    end else if (pass != 2'd0 && compare_q) begin
      next_pass = 2'd0;
    end else begin
      next_pass = 2'd3;
    end
  end

  // ----------------------------------------------------------------
  // Port issue
  // ----------------------------------------------------------------

  logic issue_first;
  logic issue_second;
  logic issue_write;
  logic issue_clear;
  tag_t tag1;
  tag_t tag2;
  tag_t tag3;
  logic [2:0] byte1;
  logic [2:0] byte2;
  logic [2:0] byte3;

  // The host takes the port whenever it asks, so every encoder step
  // that uses the port waits for a cycle without a host request.
  assign issue_first  = (state == READ_FIRST) && !host_req;
  assign issue_second = (state == READ_SECOND) && !host_req;
  assign issue_write  = (state == WRITE_BACK) && !host_req;
  assign issue_clear  = (state == CLEAR) && !host_req;

  always_ff @(posedge encoder_clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_men  <= 1'b0;
      hist_wen  <= 1'b0;
      hist_ren  <= 1'b0;
      hist_addr <= '0;
      hist_din  <= '0;
      hist_bm   <= '0;
      tag1      <= TAG_NONE;
      byte1     <= '0;
    end else begin
      byte1 <= host_addr[2:0];
      if (host_req) begin
        hist_men  <= 1'b1;
        hist_wen  <= host_we;
        hist_ren  <= !host_we;
        hist_addr <= host_addr[12:3];
        hist_din  <= {8{host_wdata}};
        for (int j = 0; j < 8; j++) begin
          hist_bm[8*j +: 8] <= {8{host_addr[2:0] == j[2:0]}};
        end
        tag1 <= host_we ? TAG_NONE : TAG_HOST;
      end else if (issue_first) begin
        hist_men  <= 1'b1;
        hist_wen  <= 1'b0;
        hist_ren  <= 1'b1;
        hist_addr <= {stream_q, first_base + {5'd0, group}};
        tag1      <= replay_pass ? TAG_FIRST : TAG_LAST;
      end else if (issue_second) begin
        hist_men  <= 1'b1;
        hist_wen  <= 1'b0;
        hist_ren  <= 1'b1;
        hist_addr <= {stream_q, second_base + {5'd0, group}};
        tag1      <= TAG_LAST;
      end else if (issue_write) begin
        hist_men  <= 1'b1;
        hist_wen  <= 1'b1;
        hist_ren  <= 1'b0;
        hist_addr <= {stream_q, second_base + {5'd0, group}};
        hist_din  <= new_word;
        hist_bm   <= '1;
        tag1      <= TAG_NONE;
      end else if (issue_clear) begin
        hist_men  <= 1'b1;
        hist_wen  <= 1'b1;
        hist_ren  <= 1'b0;
        hist_addr <= clear_addr;
        hist_din  <= '0;
        hist_bm   <= '1;
        tag1      <= TAG_NONE;
      end else begin
        hist_men <= 1'b0;
        hist_wen <= 1'b0;
        hist_ren <= 1'b0;
        tag1     <= TAG_NONE;
      end
    end
  end

  // Read tags follow the macro latency
  always_ff @(posedge encoder_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag2  <= TAG_NONE;
      tag3  <= TAG_NONE;
      byte2 <= '0;
      byte3 <= '0;
    end else begin
      tag2  <= (abort && tag1 != TAG_HOST) ? TAG_NONE : tag1;
      tag3  <= (abort && tag2 != TAG_HOST) ? TAG_NONE : tag2;
      byte2 <= byte1;
      byte3 <= byte2;
    end
  end

  // Host read data
  always_ff @(posedge encoder_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_rsp_valid <= 1'b0;
      host_rsp_data  <= '0;
    end else begin
      host_rsp_valid <= (tag3 == TAG_HOST);
      if (tag3 == TAG_HOST) begin
        host_rsp_data <= hist_dout[8*byte3 +: 8];
      end
    end
  end

  // ----------------------------------------------------------------
  // Compare and rebuild
  // ----------------------------------------------------------------

  logic       arrive_first;
  logic       arrive_last;
  logic [7:0] result_mask;
  logic [8:0] result_delta [8];
  logic [63:0] result_word;

  assign arrive_first = (tag3 == TAG_FIRST) && !abort;
  assign arrive_last  = (tag3 == TAG_LAST) && !abort;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [7:0] x;
      logic [7:0] x_hat;
      logic [8:0] diff;
      logic [8:0] magnitude;
      logic       send;
      x         = replay_pass ? first_word[8*j +: 8] : input_word[8*j +: 8];
      x_hat     = hist_dout[8*j +: 8];
      diff      = {1'b0, x} - {1'b0, x_hat};
      magnitude = diff[8] ? (9'd0 - diff) : diff;
      if (replay_pass) begin
        send = (diff != 9'd0);
      end else begin
        send = threshold_q && (magnitude > {1'b0, threshold});
      end
      result_mask[j]        = send;
      result_delta[j]       = diff;
      result_word[8*j +: 8] = send ? x : x_hat;
    end
  end

  // ----------------------------------------------------------------
  // Push, lowest channel first
  // ----------------------------------------------------------------

  logic [2:0] push_channel;
  logic [9:0] push_word;

  always_comb begin
    push_channel = 3'd0;
    for (int j = 7; j >= 0; j--) begin
      if (push_mask[j]) begin
        push_channel = j[2:0];
      end
    end
  end

  always_comb begin
    if (layer_q == 3'd4) begin
      push_word = group_word + {6'd0, push_channel, 1'b0};
    end else begin
      push_word = group_word + {5'd0, push_channel, 2'b00} + {6'd0, push_channel, 1'b0};
    end
  end

  assign push       = (push_mask != 8'd0) && !queue_full;
  assign push_layer = layer_q;
  assign push_data  = {push_word, push_delta[push_channel]};

  // ----------------------------------------------------------------
  // Pass sequence
  // ----------------------------------------------------------------

  always_ff @(posedge encoder_clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      stream_q     <= '0;
      layer_q      <= '0;
      slot_q       <= '0;
      threshold_q  <= 1'b0;
      compare_q    <= 1'b0;
      replay2_q    <= 1'b0;
      pass         <= '0;
      group        <= '0;
      first_base   <= '0;
      second_base  <= '0;
      group_word   <= '0;
      input_word   <= '0;
      first_word   <= '0;
      new_word     <= '0;
      push_mask    <= '0;
      clear_addr   <= '0;
      tap0_sent    <= 1'b0;
      compare_done <= 1'b0;
      for (int j = 0; j < 8; j++) begin
        push_delta[j] <= '0;
      end
    end else if (abort) begin
      state        <= IDLE;
      push_mask    <= '0;
      compare_done <= 1'b0;
    end else begin
      compare_done <= 1'b0;
      if (push) begin
        push_mask[push_channel] <= 1'b0;
      end
      if (arrive_first) begin
        first_word <= hist_dout;
      end
      case (state)
        IDLE: begin
          if (clear_start) begin
            state      <= CLEAR;
            clear_addr <= '0;
          end else if (start) begin
            state       <= PASS_SETUP;
            stream_q    <= stream;
            layer_q     <= layer;
            slot_q      <= slot;
            threshold_q <= !copy_only;
            compare_q   <= compare_enable;
            replay2_q   <= replay2_enable;
            tap0_sent   <= 1'b0;
            if (replay1_enable) begin
              pass <= 2'd1;
            end else if (replay2_enable) begin
              pass <= 2'd2;
            end else begin
              pass <= 2'd0;
            end
          end
        end
        PASS_SETUP: begin
          state       <= READ_FIRST;
          group       <= '0;
          first_base  <= slot_word(layer_q, first_slot);
          second_base <= slot_word(layer_q, second_slot);
          group_word  <= tap_word(layer_q, pass);
        end
        READ_FIRST: begin
          if (issue_first) begin
            input_word <= (layer_q == 3'd0) ? feature_word : activation_word;
            state <= replay_pass ? READ_SECOND : WAIT_DATA;
          end
        end
        READ_SECOND: begin
          if (issue_second) begin
            state <= WAIT_DATA;
          end
        end
        WAIT_DATA: begin
          if (arrive_last) begin
            push_mask <= result_mask;
            new_word  <= result_word;
            for (int j = 0; j < 8; j++) begin
              push_delta[j] <= result_delta[j];
            end
            if (!replay_pass && (result_mask != 8'd0)) begin
              tap0_sent <= 1'b1;
            end
            if (!replay_pass && last_group_now) begin
              compare_done <= 1'b1;
            end
            state <= replay_pass ? GROUP_END : WRITE_BACK;
          end
        end
        WRITE_BACK: begin
          if (issue_write) begin
            state <= GROUP_END;
          end
        end
        GROUP_END: begin
          if (push_mask == 8'd0 || (push && ((push_mask & (push_mask - 8'd1)) == 8'd0))) begin
            if (!last_group_now) begin
              state <= READ_FIRST;
              group <= group + 3'd1;
              if (layer_q == 3'd4) begin
                group_word <= group_word + 10'd16;
              end else begin
                group_word <= group_word + 10'd48;
              end
            end else if (next_pass == 2'd3) begin
              state <= IDLE;
            end else begin
              state <= PASS_SETUP;
              pass  <= next_pass;
            end
          end
        end
        CLEAR: begin
          if (issue_clear) begin
            clear_addr <= clear_addr + 10'd1;
            if (clear_addr == 10'd1023) begin
              state <= IDLE;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy     = (state != IDLE) && (state != CLEAR);
  assign clearing = (state == CLEAR);

  // ----------------------------------------------------------------
  // Clock gate
  // ----------------------------------------------------------------

  // Open while a register can load: a start, a pass or clear in
  // progress, a host request or answer, a read tag in flight, deltas
  // left to push, or the abort. The byte select of a host read follows
  // its request in every cycle, so it is stale while the gate is closed,
  // but no tag uses it then.
  logic encoder_enable;

  assign encoder_enable = start || clear_start || (state != IDLE) || abort || host_req
                          || (push_mask != 8'd0) || (tag1 != TAG_NONE) || (tag2 != TAG_NONE)
                          || (tag3 != TAG_NONE) || compare_done || hist_men || host_rsp_valid;

  kws_clock_gate u_gate (
    .clk         (clk),
    .enable      (encoder_enable),
    .test_enable (test_enable),
    .gclk        (encoder_clk)
  );

endmodule
