// ------------------------------------------------------------------
// host_regs.sv    Registers, feature staging and host memory access
// ------------------------------------------------------------------

module host_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // Byte bus from the SPI target
  input  logic        bus_req,
  input  logic        bus_we,
  input  logic [23:0] bus_addr,
  input  logic [7:0]  bus_wdata,
  output logic        bus_ack,
  output logic [7:0]  bus_rdata,

  // Status
  input  logic        busy,
  input  logic        clearing,
  input  logic        bist_running,
  input  logic        bist_active,

  // Frame control
  input  logic        take,
  input  logic [1:0]  take_stream,
  output logic        run,
  output logic        clear_request,
  output logic        mark_all,
  output logic [3:0]  pending,

  // Layer settings
  output logic [39:0] thresholds,
  output logic [31:0] scales,
  output logic [19:0] shifts,

  // Feature staging read
  input  logic [1:0]  feature_stream,
  input  logic [2:0]  feature_group,
  output logic [63:0] feature_word,

  // Engine memories
  output logic        engine_req,
  output logic        engine_acc,
  output logic        history_req,
  output logic        memory_we,
  output logic [14:0] memory_addr,
  output logic [7:0]  memory_wdata,
  input  logic        engine_rsp_valid,
  input  logic [7:0]  engine_rsp_data,
  input  logic        history_rsp_valid,
  input  logic [7:0]  history_rsp_data,

  // Wake registers
  output logic        wake_reg_we,
  output logic [7:0]  wake_reg_addr,
  output logic [7:0]  wake_reg_wdata,
  input  logic [7:0]  wake_reg_rdata,

  // Missed wakes
  input  logic        decision,
  input  logic [3:0]  wake_again,

  // Counter events
  input  logic        event_frame,
  input  logic        event_column,
  input  logic        event_column_cycle,
  input  logic        event_beat,
  input  logic        event_host_slot,
  input  logic        event_skip
);

  // ----------------------------------------------------------------
  // Address decode
  // ----------------------------------------------------------------

  logic       in_registers;
  logic       in_staging;
  logic       in_weights;
  logic       in_history;
  logic       in_accumulators;
  logic       in_memory;
  logic [7:0] reg_addr;
  logic [1:0] staging_stream;
  logic [5:0] staging_byte;

  assign reg_addr        = bus_addr[7:0];
  assign staging_stream  = bus_addr[7:6];
  assign staging_byte    = bus_addr[5:0];
  assign in_registers    = (bus_addr[23:8] == 16'h0000);
  assign in_staging      = (bus_addr[23:8] == 16'h0100) && (staging_byte < 6'd40);
  assign in_weights      = (bus_addr[23:16] == 8'h02) && !bus_addr[15];
  assign in_history      = (bus_addr[23:16] == 8'h03) && (bus_addr[15:13] == 3'b000);
  assign in_accumulators = (bus_addr[23:16] == 8'h04) && (bus_addr[15:13] == 3'b000) && (bus_addr[1:0] != 2'b11);
  assign in_memory       = in_weights || in_history || in_accumulators;

  logic reg_write;
  logic reg_read;

  assign reg_write = bus_req && bus_we && in_registers;
  assign reg_read  = bus_req && !bus_we && in_registers;

  // ----------------------------------------------------------------
  // Control and layer registers
  // ----------------------------------------------------------------

  logic [7:0] threshold [5];
  logic [7:0] scale [4];
  logic [4:0] shift [4];
  logic [3:0] overrun;
  logic       settings_write;
  logic       staging_write;
  logic       staging_refused;

  assign settings_write  = reg_write && (((reg_addr >= 8'h08) && (reg_addr <= 8'h0C))
                                         || ((reg_addr >= 8'h10) && (reg_addr <= 8'h17)));
  assign staging_write   = bus_req && bus_we && in_staging;
  assign staging_refused = staging_write && pending[staging_stream];

  // Pulses, loaded in every cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_request <= 1'b0;
      mark_all      <= 1'b0;
    end else begin
      clear_request <= reg_write && (reg_addr == 8'h02) && bus_wdata[1];
      mark_all      <= settings_write || (bus_req && bus_we && in_accumulators && !bist_active);
    end
  end

  // Settings
  logic settings_clk;

  kws_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (reg_write),
    .test_enable (test_enable),
    .gclk        (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      for (int l = 0; l < 5; l++) begin
        threshold[l] <= '0;
      end
      for (int l = 0; l < 4; l++) begin
        scale[l] <= '0;
        shift[l] <= '0;
      end
    end else begin
      if (reg_write) begin
        if (reg_addr == 8'h02) begin
          run <= bus_wdata[0];
        end
        for (int l = 0; l < 5; l++) begin
          if (reg_addr == 8'h08 + 8'(l)) begin
            threshold[l] <= bus_wdata;
          end
        end
        for (int l = 0; l < 4; l++) begin
          if (reg_addr == 8'h10 + 8'(l)) begin
            scale[l] <= bus_wdata;
          end
          if (reg_addr == 8'h14 + 8'(l)) begin
            shift[l] <= bus_wdata[4:0];
          end
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 5; l++) begin
      thresholds[8*l +: 8] = threshold[l];
    end
    for (int l = 0; l < 4; l++) begin
      scales[8*l +: 8] = scale[l];
      shifts[5*l +: 5] = shift[l];
    end
  end

  // ----------------------------------------------------------------
  // Commit, pending and overrun
  // ----------------------------------------------------------------

  logic commit_write;
  logic overrun_write;

  assign commit_write  = reg_write && (reg_addr == 8'h04);
  assign overrun_write = reg_write && (reg_addr == 8'h06);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      overrun <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (bist_active) begin
          pending[s] <= 1'b0;
        end else if (take && (take_stream == s[1:0])) begin
          pending[s] <= 1'b0;
        end else if (commit_write && bus_wdata[s]) begin
          pending[s] <= 1'b1;
        end

        if ((commit_write && bus_wdata[s] && pending[s])
            || (staging_refused && (staging_stream == s[1:0]))) begin
          overrun[s] <= 1'b1;
        end else if (overrun_write && bus_wdata[s]) begin
          overrun[s] <= 1'b0;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Feature staging, one clock gate per stream
  // ----------------------------------------------------------------

  logic [319:0] staging [4];

  for (genvar s = 0; s < 4; s++) begin : gen_stream
    logic         stream_clk;
    logic         stream_write;
    logic [319:0] features;

    assign stream_write = staging_write && !staging_refused && (staging_stream == s);

    kws_clock_gate u_gate (
      .clk         (clk),
      .enable      (stream_write),
      .test_enable (test_enable),
      .gclk        (stream_clk)
    );

    always_ff @(posedge stream_clk or negedge rst_n) begin
      if (!rst_n) begin
        features <= '0;
      end else begin
        for (int f = 0; f < 40; f++) begin
          if (staging_byte == 6'(f)) begin
            features[8*f +: 8] <= bus_wdata;
          end
        end
      end
    end

    assign staging[s] = features;
  end

  always_comb begin
    feature_word = '0;
    for (int g = 0; g < 5; g++) begin
      if (feature_group == g[2:0]) begin
        feature_word = staging[feature_stream][64*g +: 64];
      end
    end
  end

  // ----------------------------------------------------------------
  // Performance counters
  // ----------------------------------------------------------------

  logic [31:0] counter [6];
  logic [31:0] snapshot [6];
  logic [5:0]  counter_event;
  logic        counter_clear;
  logic        counter_copy;

  assign counter_event = {event_skip, event_host_slot, event_beat, event_column_cycle, event_column, event_frame};
  assign counter_clear = reg_write && (reg_addr == 8'h80);

  assign counter_copy  = reg_read && (reg_addr == 8'h80);

  logic counter_clk;

  kws_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (counter_clear || counter_copy || (counter_event != 6'd0)),
    .test_enable (test_enable),
    .gclk        (counter_clk)
  );

  always_ff @(posedge counter_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 6; i++) begin
        counter[i]  <= '0;
        snapshot[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 6; i++) begin
        if (counter_clear) begin
          counter[i]  <= '0;
          snapshot[i] <= '0;
        end else begin
          if (counter_event[i]) begin
            counter[i] <= counter[i] + 32'd1;
          end
          if (counter_copy) begin
            snapshot[i] <= counter[i];
          end
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Missed wakes
  // ----------------------------------------------------------------

  logic       missed_write;
  logic       missed_clk;
  logic [3:0] wake_missed;

  assign missed_write = reg_write && (reg_addr == 8'h0E);

  // Write strobe of the spare register, which nothing reads until a
  // metal-only change gives it a register
  (* keep *) logic spare_write;

  assign spare_write = reg_write && (reg_addr == 8'h0F);

  // Enable of the spare cells' clock gates. They open only while the
  // memories are cleared, so timing analysis sees every spare flop
  // clocked in every mode while the flops stay idle in use. A clear
  // stays pending through a memory test, which the gates sit out.
  (* keep *) logic spare_clock_run;

  assign spare_clock_run = clearing && !bist_active;

  kws_clock_gate u_missed_gate (
    .clk         (clk),
    .enable      (decision || missed_write),
    .test_enable (test_enable),
    .gclk        (missed_clk)
  );

  // A new missed wake wins over a clear of its bit in the same cycle
  always_ff @(posedge missed_clk or negedge rst_n) begin
    if (!rst_n) begin
      wake_missed <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (wake_again[s]) begin
          wake_missed[s] <= 1'b1;
        end else if (missed_write && bus_wdata[s]) begin
          wake_missed[s] <= 1'b0;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------

  logic [7:0] register_data;
  logic [4:0] counter_byte;
  logic [7:0] revision;
  logic [7:0] spare_data;

  kws_metal_code #(
    .WIDTH (8),
    .VALUE (8'h06)
  ) u_revision (
    .code (revision)
  );

  // Read bits of the spare register, 0 until a metal-only change joins
  // a spare flop to one of them
  kws_metal_code #(
    .WIDTH (8),
    .VALUE (8'h00)
  ) u_spare_read (
    .code (spare_data)
  );

  assign counter_byte = reg_addr[4:0];

  always_comb begin
    register_data = 8'h00;
    if (reg_addr == 8'h00) begin
      register_data = 8'h4B;
    end else if (reg_addr == 8'h01) begin
      register_data = revision;
    end else if (reg_addr == 8'h02) begin
      register_data = {7'd0, run};
    end else if (reg_addr == 8'h03) begin
      register_data = {5'd0, bist_running, busy, clearing};
    end else if (reg_addr == 8'h05) begin
      register_data = {4'd0, pending};
    end else if (reg_addr == 8'h06) begin
      register_data = {4'd0, overrun};
    end else if (reg_addr == 8'h0E) begin
      register_data = {4'd0, wake_missed};
    end else if (reg_addr == 8'h0F) begin
      register_data = spare_data;
    end else if (reg_addr >= 8'h08 && reg_addr <= 8'h0C) begin
      for (int l = 0; l < 5; l++) begin
        if (reg_addr[2:0] == l[2:0]) begin
          register_data = threshold[l];
        end
      end
    end else if (reg_addr >= 8'h10 && reg_addr <= 8'h13) begin
      register_data = scale[reg_addr[1:0]];
    end else if (reg_addr >= 8'h14 && reg_addr <= 8'h17) begin
      register_data = {3'd0, shift[reg_addr[1:0]]};
    end else if (reg_addr == 8'h80) begin
      register_data = counter[0][7:0];
    end else if (reg_addr > 8'h80 && reg_addr <= 8'h97) begin
      for (int i = 0; i < 6; i++) begin
        if (counter_byte[4:2] == i[2:0]) begin
          register_data = snapshot[i][8*counter_byte[1:0] +: 8];
        end
      end
    end else begin
      register_data = wake_reg_rdata;
    end
  end

  // Staging byte read
  logic [7:0] staging_data;

  always_comb begin
    staging_data = '0;
    for (int f = 0; f < 40; f++) begin
      if (staging_byte == 6'(f)) begin
        staging_data = staging[staging_stream][8*f +: 8];
      end
    end
  end

  assign wake_reg_we    = reg_write;
  assign wake_reg_addr  = reg_addr;
  assign wake_reg_wdata = bus_wdata;

  // ----------------------------------------------------------------
  // Bus answer
  // ----------------------------------------------------------------

  logic waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_ack      <= 1'b0;
      bus_rdata    <= '0;
      waiting      <= 1'b0;
      engine_req   <= 1'b0;
      engine_acc   <= 1'b0;
      history_req  <= 1'b0;
      memory_we    <= 1'b0;
      memory_addr  <= '0;
      memory_wdata <= '0;
    end else begin
      bus_ack     <= 1'b0;
      engine_req  <= 1'b0;
      history_req <= 1'b0;
      if (bus_req) begin
        memory_we    <= bus_we;
        memory_addr  <= bus_addr[14:0];
        memory_wdata <= bus_wdata;
        engine_acc   <= in_accumulators;
        if (in_memory && !bist_active) begin
          engine_req  <= in_weights || in_accumulators;
          history_req <= in_history;
          waiting     <= !bus_we;
          bus_ack     <= bus_we;
          bus_rdata   <= '0;
        end else begin
          bus_ack <= 1'b1;
          if (bus_we || in_memory) begin
            bus_rdata <= '0;
          end else if (in_registers) begin
            bus_rdata <= register_data;
          end else if (in_staging) begin
            bus_rdata <= staging_data;
          end else begin
            bus_rdata <= '0;
          end
        end
      end else if (waiting && (engine_rsp_valid || history_rsp_valid)) begin
        waiting <= 1'b0;
        bus_ack <= 1'b1;
        if (bist_active) begin
          bus_rdata <= '0;
        end else if (engine_rsp_valid) begin
          bus_rdata <= engine_rsp_data;
        end else begin
          bus_rdata <= history_rsp_data;
        end
      end
    end
  end

endmodule
