// ------------------------------------------------------------------
// kws_sram_1p1024x64.sv    1024x64 single-port macro wrapper
// ------------------------------------------------------------------

module kws_sram_1p1024x64 (
  input  logic        clk,
  input  logic        test_enable = 1'b0,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [9:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic        bist_data,
  output logic [63:0] dout_q
);

  logic [63:0] dout;

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({64{bist_data}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // Access flag
  // The macro output changes only at an edge with the port enabled, so the
  // read register loads at the edge after an access. The flag has no
  // reset, because it gates only that register and no port is enabled
  // in reset.
  logic access;
  logic read_clk;

  always_ff @(posedge clk) begin
    access <= men || bist_men;
  end

  // Read register at the macro pins
  kws_clock_gate u_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (test_enable),
    .gclk        (read_clk)
  );

  // The macro output is unknown until its first read, so a reset here
  // would add nothing. The register takes no reset.
  always_ff @(posedge read_clk) begin
    dout_q <= dout;
  end

endmodule
