// ------------------------------------------------------------------
// wake_logic.sv    Class thresholds, wake masks and wake pins
// ------------------------------------------------------------------

module wake_logic
  import kws_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                abort,

  // Class score rows of layer 4
  input  logic [1:0]          stream,
  input  logic                row_valid,
  input  logic                row_upper,
  input  logic [ROW_BITS-1:0] row_data,
  output logic                decision_done,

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

  // ----------------------------------------------------------------
  // Score compare
  // ----------------------------------------------------------------

  logic [7:0] row_hits;
  logic       score_row;
  logic       final_row;
  logic [15:0] frame_hits;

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

  // ----------------------------------------------------------------
  // Register writes
  // ----------------------------------------------------------------

  logic       write_wake;
  logic       write_mask;
  logic       write_threshold;
  logic [1:0] mask_stream;
  logic [3:0] threshold_class;

  assign write_wake      = reg_we && (reg_addr == 8'h07);
  assign write_mask      = reg_we && (reg_addr[7:3] == 5'b00011);
  assign write_threshold = reg_we && (reg_addr[7:6] == 2'b01) && (reg_addr[1:0] != 2'b11);
  assign mask_stream     = reg_addr[2:1];
  assign threshold_class = reg_addr[5:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_hits      <= '0;
      decision_done <= 1'b0;
      wake          <= '0;
      for (int s = 0; s < 4; s++) begin
        wake_mask[s] <= '0;
        wake_hits[s] <= '0;
      end
      for (int c = 0; c < 16; c++) begin
        class_threshold[c] <= '0;
      end
    end else begin
      decision_done <= final_row;
      if (score_row && !row_upper) begin
        low_hits <= row_hits;
      end
      if (final_row) begin
        wake_hits[stream] <= frame_hits;
      end

      // A new hit wins over a clear in the same cycle
      for (int s = 0; s < 4; s++) begin
        if (final_row && (stream == s[1:0]) && (frame_hits != 16'd0)) begin
          wake[s] <= 1'b1;
        end else if (write_wake && reg_wdata[s]) begin
          wake[s] <= 1'b0;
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
