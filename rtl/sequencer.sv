// ------------------------------------------------------------------
// sequencer.sv    Frame, layer and clear ordering
// ------------------------------------------------------------------

module sequencer
  import kws_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,

  // Host controls
  input  logic       run,
  input  logic [3:0] pending,
  input  logic       bist_active,
  input  logic       clear_request,
  input  logic       mark_all,
  output logic       take,
  output logic       busy,
  output logic       clearing,

  // Active layer of the engine
  output logic [1:0] stream,
  output logic [2:0] layer,
  output logic [1:0] source_layer,
  output logic       columns_enable,

  // Encoder jobs
  output logic       encoder_start,
  output logic [2:0] encoder_layer,
  output logic [4:0] encoder_slot,
  output logic       encoder_replay1,
  output logic       encoder_replay2,
  output logic       encoder_compare,
  output logic       encoder_copy,
  output logic       clear_start,
  input  logic       encoder_busy,
  input  logic       encoder_tap0,
  input  logic       encoder_push,
  input  logic       encoder_compare_done,
  input  logic       encoder_clearing,

  // Engine
  input  logic       queue_empty,
  input  logic       column_busy,
  output logic       row_read_start,
  output logic [7:0] row_read_first,
  output logic [2:0] row_read_count,
  output logic       row_read_wake,
  output logic [2:0] row_read_spacing,

  // Activation and wake decision
  input  logic       activation_written,
  input  logic       decision_done,

  // Counter events
  output logic       event_frame,
  output logic       event_skip
);

  typedef enum logic [2:0] {
    IDLE,
    CLEAR_START,
    CLEAR_RUN,
    FRAME_RUN,
    WAKE_WAIT,
    FRAME_END
  } state_t;

  typedef enum logic [1:0] {
    JOB_REPLAY,
    JOB_COMPARE,
    JOB_WAIT
  } job_t;

  state_t     state;
  job_t       job;
  logic       clear_pending;
  logic [1:0] last_stream;
  logic       layer_entry;
  logic       input_ready;
  logic       layer_compare;
  logic [2:0] rows_written;
  logic [3:0] layer_sent;
  logic [4:0] frame_mark;
  logic [3:0] frame_active;

  // Stream state
  logic [4:0]  mark [4];
  logic [1:0]  slot0 [4];
  logic [2:0]  slot1 [4];
  logic [3:0]  slot2 [4];
  logic [4:0]  slot3 [4];
  logic        slot4 [4];
  logic [1:0]  record0 [4];
  logic [3:0]  record1 [4];
  logic [7:0]  record2 [4];
  logic [15:0] record3 [4];

  // ----------------------------------------------------------------
  // Next stream, served in turn after the last one
  // ----------------------------------------------------------------

  logic [1:0] next_stream;
  logic       frame_ready;
  logic       frame_start;
  logic       clear_begin;
  logic       clear_end;

  always_comb begin
    next_stream = last_stream;
    for (int i = 4; i >= 1; i--) begin
      logic [1:0] candidate;
      candidate = last_stream + i[1:0];
      if (pending[candidate]) begin
        next_stream = candidate;
      end
    end
  end

  // A clear request reaches clear_pending one edge after its pulse, so
  // the pulse itself holds off a frame start that would pass the clear.
  assign frame_ready = run && (pending != 4'd0);
  assign clear_begin = (state == IDLE) && !bist_active && clear_pending;
  assign frame_start = (state == IDLE) && !bist_active && !clear_pending && !clear_request && frame_ready;
  assign clear_end   = (state == CLEAR_RUN) && !bist_active && !encoder_clearing;

  // ----------------------------------------------------------------
  // Encoder layer: replay bits and ring slot
  // ----------------------------------------------------------------

  logic replay1_now;
  logic replay2_now;

  always_comb begin
    case (encoder_layer)
      3'd0: begin
        replay1_now  = record0[stream][0];
        replay2_now  = record0[stream][1];
        encoder_slot = {3'd0, slot0[stream]};
      end
      3'd1: begin
        replay1_now  = record1[stream][1];
        replay2_now  = record1[stream][3];
        encoder_slot = {2'd0, slot1[stream]};
      end
      3'd2: begin
        replay1_now  = record2[stream][3];
        replay2_now  = record2[stream][7];
        encoder_slot = {1'd0, slot2[stream]};
      end
      3'd3: begin
        replay1_now  = record3[stream][7];
        replay2_now  = record3[stream][15];
        encoder_slot = slot3[stream];
      end
      default: begin
        replay1_now  = 1'b0;
        replay2_now  = 1'b0;
        encoder_slot = {4'd0, slot4[stream]};
      end
    endcase
  end

  // ----------------------------------------------------------------
  // Active layer: full-compare mark and end
  // ----------------------------------------------------------------

  logic layer_marked;
  logic previous_sent;
  logic compare_now;
  logic passes_done;
  logic layer_done;
  logic encoder_idle;

  always_comb begin
    layer_marked  = 1'b0;
    previous_sent = 1'b0;
    for (int l = 0; l < 5; l++) begin
      if (layer == l[2:0]) begin
        layer_marked = frame_mark[l] || mark[stream][l];
      end
    end
    for (int l = 0; l < 4; l++) begin
      if (layer == l[2:0] + 3'd1) begin
        previous_sent = layer_sent[l];
      end
    end
  end

  // The encoder moves to the next layer once the compare job of this one
  // has ended, so a different encoder layer means every pass is done.
  assign compare_now  = (layer == 3'd0) || previous_sent || layer_marked;
  assign passes_done  = (encoder_layer != layer);
  assign encoder_idle = !encoder_busy && !encoder_start;
  assign layer_done   = (state == FRAME_RUN) && !layer_entry && input_ready && passes_done
                        && queue_empty && !column_busy;

  // ----------------------------------------------------------------
  // Frame sequence and active layer
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      clear_pending    <= 1'b1;
      last_stream      <= 2'd3;
      stream           <= '0;
      layer            <= '0;
      layer_entry      <= 1'b0;
      input_ready      <= 1'b0;
      layer_compare    <= 1'b0;
      rows_written     <= '0;
      frame_mark       <= '0;
      clear_start      <= 1'b0;
      row_read_start   <= 1'b0;
      row_read_first   <= '0;
      row_read_count   <= '0;
      row_read_wake    <= 1'b0;
      row_read_spacing <= '0;
      event_frame      <= 1'b0;
      event_skip       <= 1'b0;
    end else begin
      clear_start    <= 1'b0;
      row_read_start <= 1'b0;
      event_frame    <= 1'b0;
      event_skip     <= 1'b0;
      if (clear_request) begin
        clear_pending <= 1'b1;
      end

      // The memory test drops the frame and is followed by a clear
      if (bist_active) begin
        state         <= IDLE;
        clear_pending <= 1'b1;
      end else begin
        case (state)
          IDLE: begin
            if (clear_begin) begin
              state         <= CLEAR_START;
              clear_start   <= 1'b1;
              clear_pending <= clear_request;
            end else if (frame_start) begin
              state       <= FRAME_RUN;
              stream      <= next_stream;
              layer       <= 3'd0;
              layer_entry <= 1'b1;
              input_ready <= 1'b0;
              frame_mark  <= mark[next_stream];
            end
          end
          CLEAR_START: begin
            state <= CLEAR_RUN;
          end
          CLEAR_RUN: begin
            if (clear_end) begin
              state <= IDLE;
            end
          end
          FRAME_RUN: begin
            if (layer_entry) begin
              layer_entry   <= 1'b0;
              layer_compare <= compare_now;
              event_skip    <= !compare_now;
              rows_written  <= '0;
              if (compare_now && (layer != 3'd0)) begin
                row_read_start   <= 1'b1;
                row_read_first   <= {1'b0, stream, row_base(layer - 3'd1)};
                row_read_count   <= 3'd6;
                row_read_wake    <= 1'b0;
                row_read_spacing <= 3'(LANES - 1);
              end else begin
                input_ready <= 1'b1;
              end
            end else if (!input_ready && activation_written) begin
              rows_written <= rows_written + 3'd1;
              if (rows_written == 3'd5) begin
                input_ready <= 1'b1;
              end
            end else if (layer_done) begin
              input_ready <= 1'b0;
              if (layer == 3'd4) begin
                state            <= WAKE_WAIT;
                row_read_start   <= 1'b1;
                row_read_first   <= {1'b0, stream, row_base(3'd4)};
                row_read_count   <= 3'd2;
                row_read_wake    <= 1'b1;
                row_read_spacing <= 3'd0;
              end else begin
                layer       <= layer + 3'd1;
                layer_entry <= 1'b1;
              end
            end
          end
          WAKE_WAIT: begin
            if (decision_done) begin
              state <= FRAME_END;
            end
          end
          FRAME_END: begin
            state       <= IDLE;
            last_stream <= stream;
            event_frame <= 1'b1;
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // ----------------------------------------------------------------
  // Encoder jobs, up to one layer ahead of the engine
  // ----------------------------------------------------------------

  // The replays of the next layer run while the engine drains this one.
  // The compare job of a layer waits until the layer is active and its
  // input is in the activation buffer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job             <= JOB_REPLAY;
      encoder_layer   <= '0;
      encoder_start   <= 1'b0;
      encoder_replay1 <= 1'b0;
      encoder_replay2 <= 1'b0;
      encoder_compare <= 1'b0;
      encoder_copy    <= 1'b0;
      layer_sent      <= '0;
      frame_active    <= '0;
    end else begin
      encoder_start <= 1'b0;
      if (bist_active) begin
        job <= JOB_REPLAY;
      end else if (frame_start) begin
        job           <= JOB_REPLAY;
        encoder_layer <= 3'd0;
        layer_sent    <= '0;
        frame_active  <= '0;
      end else if (state == FRAME_RUN) begin
        for (int l = 0; l < 4; l++) begin
          if (encoder_push && (encoder_layer == l[2:0])) begin
            layer_sent[l] <= 1'b1;
          end
        end
        case (job)
          JOB_REPLAY: begin
            if (encoder_idle && (encoder_layer <= 3'd4)) begin
              job             <= JOB_COMPARE;
              encoder_start   <= replay1_now || replay2_now;
              encoder_replay1 <= replay1_now;
              encoder_replay2 <= replay2_now;
              encoder_compare <= 1'b0;
              encoder_copy    <= 1'b0;
            end
          end
          JOB_COMPARE: begin
            if (encoder_idle && (encoder_layer == layer) && !layer_entry && input_ready) begin
              job             <= JOB_WAIT;
              encoder_start   <= 1'b1;
              encoder_replay1 <= 1'b0;
              encoder_replay2 <= 1'b0;
              encoder_compare <= 1'b1;
              encoder_copy    <= !layer_compare;
            end
          end
          JOB_WAIT: begin
            if (encoder_idle) begin
              job           <= JOB_REPLAY;
              encoder_layer <= encoder_layer + 3'd1;
              for (int l = 0; l < 4; l++) begin
                if (encoder_layer == l[2:0]) begin
                  frame_active[l] <= encoder_tap0;
                end
              end
            end
          end
          default: begin
            job <= JOB_REPLAY;
          end
        endcase
      end
    end
  end

  // ----------------------------------------------------------------
  // Records, ring slots and full-compare marks, one clock gate
  // ----------------------------------------------------------------

  logic frame_end;
  logic stream_clk;

  assign frame_end = (state == FRAME_END) && !bist_active;

  kws_clock_gate u_gate (
    .clk         (clk),
    .enable      (clear_end || mark_all || frame_start || frame_end),
    .test_enable (test_enable),
    .gclk        (stream_clk)
  );

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        mark[s]    <= '1;
        slot0[s]   <= '0;
        slot1[s]   <= '0;
        slot2[s]   <= '0;
        slot3[s]   <= '0;
        slot4[s]   <= '0;
        record0[s] <= '0;
        record1[s] <= '0;
        record2[s] <= '0;
        record3[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (clear_end || mark_all) begin
          mark[s] <= '1;
        end else if (frame_start && (next_stream == s[1:0])) begin
          mark[s] <= '0;
        end
        if (clear_end) begin
          slot0[s]   <= '0;
          slot1[s]   <= '0;
          slot2[s]   <= '0;
          slot3[s]   <= '0;
          slot4[s]   <= '0;
          record0[s] <= '0;
          record1[s] <= '0;
          record2[s] <= '0;
          record3[s] <= '0;
        end else if (frame_end && (stream == s[1:0])) begin
          slot0[s]   <= slot0[s] + 2'd1;
          slot1[s]   <= (slot1[s] == 3'd5) ? 3'd0 : slot1[s] + 3'd1;
          slot2[s]   <= (slot2[s] == 4'd9) ? 4'd0 : slot2[s] + 4'd1;
          slot3[s]   <= (slot3[s] == 5'd17) ? 5'd0 : slot3[s] + 5'd1;
          slot4[s]   <= !slot4[s];
          record0[s] <= {record0[s][0], frame_active[0]};
          record1[s] <= {record1[s][2:0], frame_active[1]};
          record2[s] <= {record2[s][6:0], frame_active[2]};
          record3[s] <= {record3[s][14:0], frame_active[3]};
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------

  assign take           = encoder_compare_done && (state == FRAME_RUN) && (encoder_layer == 3'd0);
  assign busy           = (state != IDLE) && (state != CLEAR_START) && (state != CLEAR_RUN);
  assign clearing       = clear_pending || (state == CLEAR_START) || (state == CLEAR_RUN);
  assign columns_enable = (state == FRAME_RUN) && !bist_active;
  assign source_layer   = layer[1:0] - 2'd1;

endmodule
