// ------------------------------------------------------------------
// wake_logic.sv    Class thresholds, wake masks and wake pins
// ------------------------------------------------------------------

module wake_logic
  import kws_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic                abort,
  input  logic                clear_start,

  // Class score rows of layer 4
  input  logic [1:0]          stream,
  input  logic                row_valid,
  input  logic                row_upper,
  input  logic [ROW_BITS-1:0] row_data,
  output logic                decision_done,
  output logic                decision,
  output logic [3:0]          wake_again,

  // Register port
  input  logic                reg_we,
  input  logic [7:0]          reg_addr,
  input  logic [7:0]          reg_wdata,
  output logic [7:0]          reg_rdata,

  // Pins
  output logic [3:0]          wake
);

  logic [15:0] wake_mask [4];
  logic [15:0] wake_hits [4];
  logic [23:0] class_threshold [16];
  logic [7:0]  low_hits;
  logic [1:0]  confirm [4];
  logic [1:0]  run [4];

  // ----------------------------------------------------------------
  // Score compare
  // ----------------------------------------------------------------

  logic [7:0] row_hits;
  logic       score_row;
  logic       final_row;
  logic [15:0] frame_hits;
  logic        frame_hit;
  logic        confirmed;

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      logic [3:0] class_index;
      class_index = {row_upper, n[2:0]};
      row_hits[n] = wake_mask[stream][class_index]
                    && ($signed(row_data[24*n +: 24]) > $signed(class_threshold[class_index]));
    end
  end

  assign score_row  = row_valid && !abort;
  assign final_row  = score_row && row_upper;
  assign frame_hits = {row_hits, low_hits};
  assign frame_hit  = frame_hits != 16'd0;

  // Run of hit frames before this one, against N - 1
  assign confirmed  = frame_hit && (run[stream] >= confirm[stream]);
  assign decision   = final_row;

  // ----------------------------------------------------------------
  // Register writes
  // ----------------------------------------------------------------

  logic       write_wake;
  logic       write_mask;
  logic       write_threshold;
  logic       write_confirm;
  logic [1:0] mask_stream;
  logic [3:0] threshold_class;

  assign write_wake      = reg_we && (reg_addr == 8'h07);
  assign write_mask      = reg_we && (reg_addr[7:3] == 5'b00011);
  assign write_threshold = reg_we && (reg_addr[7:6] == 2'b01) && (reg_addr[1:0] != 2'b11);
  assign write_confirm   = reg_we && (reg_addr == 8'h0D);
  assign mask_stream     = reg_addr[2:1];
  assign threshold_class = reg_addr[5:2];

  // A wake that finds its bit still set. A write of 1 to the bit in the
  // same cycle counts as the host's service of the earlier wake.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      wake_again[s] = final_row && (stream == s[1:0]) && confirmed && wake[s]
                      && !(write_wake && reg_wdata[s]);
    end
  end

  // Pins and decision flag, free-running
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_done <= 1'b0;
      wake          <= '0;
    end else begin
      decision_done <= final_row;

      // A confirmed frame wins over a clear in the same cycle
      for (int s = 0; s < 4; s++) begin
        if (final_row && (stream == s[1:0]) && confirmed) begin
          wake[s] <= 1'b1;
        end else if (write_wake && reg_wdata[s]) begin
          wake[s] <= 1'b0;
        end
      end
    end
  end

  // Settings and class hits
  logic settings_clk;

  kws_clock_gate u_gate (
    .clk         (clk),
    .enable      (reg_we || score_row || clear_start),
    .test_enable (test_enable),
    .gclk        (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_hits <= '0;
      for (int s = 0; s < 4; s++) begin
        wake_mask[s] <= '0;
        wake_hits[s] <= '0;
        confirm[s]   <= '0;
        run[s]       <= '0;
      end
      for (int c = 0; c < 16; c++) begin
        class_threshold[c] <= '0;
      end
    end else begin
      if (score_row && !row_upper) begin
        low_hits <= row_hits;
      end
      if (final_row) begin
        wake_hits[stream] <= frame_hits;
      end

      // Runs count up to 3 and restart at a frame without a hit or a clear
      for (int s = 0; s < 4; s++) begin
        if (clear_start) begin
          run[s] <= '0;
        end else if (final_row && (stream == s[1:0])) begin
          if (!frame_hit) begin
            run[s] <= '0;
          end else if (run[s] != 2'd3) begin
            run[s] <= run[s] + 2'd1;
          end
        end
      end

      if (write_confirm) begin
        for (int s = 0; s < 4; s++) begin
          confirm[s] <= reg_wdata[2*s +: 2];
        end
      end

      if (write_mask) begin
        if (reg_addr[0]) begin
          wake_mask[mask_stream][15:8] <= reg_wdata;
        end else begin
          wake_mask[mask_stream][7:0] <= reg_wdata;
        end
      end
      for (int k = 0; k < 3; k++) begin
        if (write_threshold && (reg_addr[1:0] == k[1:0])) begin
          class_threshold[threshold_class][8*k +: 8] <= reg_wdata;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Register reads
  // ----------------------------------------------------------------

  always_comb begin
    reg_rdata = 8'h00;
    if (reg_addr == 8'h07) begin
      reg_rdata = {4'h0, wake};
    end else if (reg_addr == 8'h0D) begin
      reg_rdata = {confirm[3], confirm[2], confirm[1], confirm[0]};
    end else if (reg_addr[7:3] == 5'b00011) begin
      reg_rdata = reg_addr[0] ? wake_mask[reg_addr[2:1]][15:8] : wake_mask[reg_addr[2:1]][7:0];
    end else if (reg_addr[7:3] == 5'b00100) begin
      reg_rdata = reg_addr[0] ? wake_hits[reg_addr[2:1]][15:8] : wake_hits[reg_addr[2:1]][7:0];
    end else if (reg_addr[7:6] == 2'b01) begin
      for (int k = 0; k < 3; k++) begin
        if (reg_addr[1:0] == k[1:0]) begin
          reg_rdata = class_threshold[reg_addr[5:2]][8*k +: 8];
        end
      end
    end
  end

endmodule
