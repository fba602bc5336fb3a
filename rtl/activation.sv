// ------------------------------------------------------------------
// activation.sv    Requantize accumulator rows for the next layer
// ------------------------------------------------------------------

module activation
  import kws_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,

  // Rows from the engine, at least LANES cycles apart
  input  logic                row_valid,
  input  logic [2:0]          row_index,
  input  logic [ROW_BITS-1:0] row_data,
  input  logic [7:0]          scale,
  input  logic [4:0]          shift,
  output logic                row_written,

  // Encoder side
  input  logic [2:0]          group,
  output logic [63:0]         group_word
);

  // ----------------------------------------------------------------
  // Row capture, rectified, shifted out one lane a cycle
  // ----------------------------------------------------------------

  logic        capture_clk;
  logic        active;
  logic [2:0]  lane;
  logic [2:0]  row_group;
  logic [7:0]  row_scale;
  logic [4:0]  row_shift;
  logic [22:0] level [LANES];

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      active    <= 1'b0;
      lane      <= '0;
      row_group <= '0;
      row_scale <= '0;
      row_shift <= '0;
      for (int n = 0; n < LANES; n++) begin
        level[n] <= '0;
      end
    end else if (row_valid) begin
      active    <= 1'b1;
      lane      <= '0;
      row_group <= row_index;
      row_scale <= scale;
      row_shift <= shift;
      for (int n = 0; n < LANES; n++) begin
        level[n] <= row_data[24*n + 23] ? 23'd0 : row_data[24*n +: 23];
      end
    end else if (active) begin
      lane <= lane + 3'd1;
      if (lane == 3'(LANES - 1)) begin
        active <= 1'b0;
      end
      for (int n = 0; n < LANES - 1; n++) begin
        level[n] <= level[n + 1];
      end
    end
  end

  // ----------------------------------------------------------------
  // Scale, one lane a cycle
  // ----------------------------------------------------------------

  logic        scaled_valid;
  logic [2:0]  scaled_lane;
  logic [2:0]  scaled_group;
  logic [30:0] scaled;

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
      scaled_lane  <= '0;
      scaled_group <= '0;
      scaled       <= '0;
    end else begin
      scaled_valid <= active;
      scaled_lane  <= lane;
      scaled_group <= row_group;
      if (active) begin
        scaled <= 31'(level[0]) * 31'(row_scale);
      end
    end
  end

  // Gate of the capture and scale registers
  kws_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (row_valid || active || scaled_valid),
    .test_enable (test_enable),
    .gclk        (capture_clk)
  );

  // ----------------------------------------------------------------
  // Shift and clamp
  // ----------------------------------------------------------------

  logic [30:0] shifted;
  logic [6:0]  clamped;

  assign shifted = scaled >> row_shift;
  assign clamped = (shifted[30:7] != '0) ? 7'd127 : shifted[6:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_written <= 1'b0;
    end else begin
      row_written <= scaled_valid && (scaled_lane == 3'(LANES - 1));
    end
  end

  // ----------------------------------------------------------------
  // Input buffer of the next layer, one clock gate per group
  // ----------------------------------------------------------------

  logic [7*LANES-1:0] buffer [6];

  for (genvar g = 0; g < 6; g++) begin : gen_group
    logic               group_clk;
    logic [7*LANES-1:0] lanes;

    kws_clock_gate u_gate (
      .clk         (clk),
      .enable      (scaled_valid && (scaled_group == g)),
      .test_enable (test_enable),
      .gclk        (group_clk)
    );

    always_ff @(posedge group_clk or negedge rst_n) begin
      if (!rst_n) begin
        lanes <= '0;
      end else begin
        for (int n = 0; n < LANES; n++) begin
          if (scaled_lane == n[2:0]) begin
            lanes[7*n +: 7] <= clamped;
          end
        end
      end
    end

    assign buffer[g] = lanes;
  end

  // Group read
  always_comb begin
    group_word = '0;
    for (int g = 0; g < 6; g++) begin
      if (group == g[2:0]) begin
        for (int n = 0; n < LANES; n++) begin
          group_word[8*n +: 8] = {1'b0, buffer[g][7*n +: 7]};
        end
      end
    end
  end

endmodule
