// ------------------------------------------------------------------
// kws_sram_2p256x32.sv    256x32 two-port macro wrapper
// ------------------------------------------------------------------

module kws_sram_2p256x32 (
  input  logic        clk,
  input  logic        test_enable = 1'b0,
  input  logic        a_men,
  input  logic        a_ren,
  input  logic [7:0]  a_addr,
  input  logic        b_men,
  input  logic        b_wen,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_din,
  input  logic [31:0] b_bm,
  input  logic        bist_en,
  input  logic        bist_a_ren,
  input  logic [7:0]  bist_a_addr,
  input  logic        bist_b_wen,
  input  logic [7:0]  bist_b_addr,
  input  logic        bist_data,
  output logic [31:0] dout_q
);

  logic [31:0] dout;

  // Port A reads, port B writes
  /* verilator lint_off PINCONNECTEMPTY */
  RM_IHPSG13_2P_256x32_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (1'b0),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       ('0),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ('0),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_a_ren),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (bist_a_ren),
    .A_BIST_ADDR (bist_a_addr),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (b_wen),
    .B_REN       (1'b0),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        (b_bm),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_b_wen),
    .B_BIST_WEN  (bist_b_wen),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (bist_b_addr),
    .B_BIST_DIN  ({32{bist_data}}),
    .B_BIST_BM   ({32{1'b1}})
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Access flag
  // The macro output changes only at an edge with a port enabled, so the
  // read register loads at the edge after an access. The flag has no
  // reset, because it gates only that register and no port is enabled
  // in reset.
  logic access;
  logic read_clk;

  always_ff @(posedge clk) begin
    access <= a_men || b_men || bist_a_ren || bist_b_wen;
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
