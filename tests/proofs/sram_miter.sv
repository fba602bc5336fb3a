// ------------------------------------------------------------------
// sram_miter.sv    Two-port wrapper against a mutated wrapper
// ------------------------------------------------------------------

// Inputs change only at a rising clk edge. The read registers of the
// two wrappers are compared from the second edge after the first
// access on: before that both hold a value that no read has made.

module sram_miter (
  input  logic        clk,
  input  logic        test_enable_in,
  input  logic        a_men_in,
  input  logic [7:0]  a_addr_in,
  input  logic        b_men_in,
  input  logic [7:0]  b_addr_in,
  input  logic [31:0] b_din_in,
  input  logic [31:0] b_bm_in,
  input  logic        bist_en_in,
  input  logic        bist_a_ren_in,
  input  logic [7:0]  bist_a_addr_in,
  input  logic        bist_b_wen_in,
  input  logic [7:0]  bist_b_addr_in,
  input  logic        bist_data_in
);

  logic        test_enable;
  logic        a_men;
  logic [7:0]  a_addr;
  logic        b_men;
  logic [7:0]  b_addr;
  logic [31:0] b_din;
  logic [31:0] b_bm;
  logic        bist_en;
  logic        bist_a_ren;
  logic [7:0]  bist_a_addr;
  logic        bist_b_wen;
  logic [7:0]  bist_b_addr;
  logic        bist_data;

  always_ff @(posedge clk) begin
    test_enable <= test_enable_in;
    a_men       <= a_men_in;
    a_addr      <= a_addr_in;
    b_men       <= b_men_in;
    b_addr      <= b_addr_in;
    b_din       <= b_din_in;
    b_bm        <= b_bm_in;
    bist_en     <= bist_en_in;
    bist_a_ren  <= bist_a_ren_in;
    bist_a_addr <= bist_a_addr_in;
    bist_b_wen  <= bist_b_wen_in;
    bist_b_addr <= bist_b_addr_in;
    bist_data   <= bist_data_in;
  end

  logic [31:0] gold_dout;
  logic [31:0] mutant_dout;

  kws_sram_2p256x32 gold (
    .clk         (clk),
    .test_enable (test_enable),
    .a_men       (a_men),
    .a_ren       (a_men),
    .a_addr      (a_addr),
    .b_men       (b_men),
    .b_wen       (b_men),
    .b_addr      (b_addr),
    .b_din       (b_din),
    .b_bm        (b_bm),
    .bist_en     (bist_en),
    .bist_a_ren  (bist_a_ren),
    .bist_a_addr (bist_a_addr),
    .bist_b_wen  (bist_b_wen),
    .bist_b_addr (bist_b_addr),
    .bist_data   (bist_data),
    .dout_q      (gold_dout)
  );

  kws_sram_2p256x32_mutant mutant (
    .clk         (clk),
    .test_enable (test_enable),
    .a_men       (a_men),
    .a_ren       (a_men),
    .a_addr      (a_addr),
    .b_men       (b_men),
    .b_wen       (b_men),
    .b_addr      (b_addr),
    .b_din       (b_din),
    .b_bm        (b_bm),
    .bist_en     (bist_en),
    .bist_a_ren  (bist_a_ren),
    .bist_a_addr (bist_a_addr),
    .bist_b_wen  (bist_b_wen),
    .bist_b_addr (bist_b_addr),
    .bist_data   (bist_data),
    .dout_q      (mutant_dout)
  );

  // First access, and the edge that loads its data
  logic accessed = 1'b0;
  logic loaded   = 1'b0;

  always_ff @(posedge clk) begin
    if (a_men || b_men || bist_a_ren || bist_b_wen)
      accessed <= 1'b1;
    loaded <= accessed;
  end

  always_comb
    if (loaded)
      assert (gold_dout == mutant_dout);

endmodule
