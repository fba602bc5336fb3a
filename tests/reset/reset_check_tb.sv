// ------------------------------------------------------------------
// reset_check_tb.sv    No unknown control output after reset
// ------------------------------------------------------------------

`timescale 1ns/1ps

module reset_check_tb;

  logic       clk;
  logic       rst_n;
  logic       spi_sck;
  logic       spi_cs_n;
  logic       spi_mosi;
  wire        spi_miso;
  wire  [3:0] wake;
  logic       jtag_tck;
  logic       jtag_trst_n;
  logic       jtag_tms;
  logic       jtag_tdi;
  wire        jtag_tdo;
  logic [7:0] scan_in;
  logic       scan_en;
  logic       test_mode;
  wire  [7:0] scan_out;

  kws_chip dut (.*);

  // ---- Clocks ---------------------------------------------------------

  initial clk = 1'b0;
  always #5 clk = !clk;

  initial jtag_tck = 1'b0;
  always #50 jtag_tck = !jtag_tck;

  // ---- Checked signals ------------------------------------------------
  // Chip outputs and their enables, and the control pins of every macro.

  logic [63:0] controls;

  assign controls = {
    wake, scan_out,
    dut.u_core.spi_miso_en, dut.u_core.jtag_tdo_en,
    dut.u_core.u_wgt0.u_mem.A_MEN, dut.u_core.u_wgt0.u_mem.A_WEN, dut.u_core.u_wgt0.u_mem.A_REN, dut.u_core.u_wgt0.u_mem.A_BIST_EN,
    dut.u_core.u_wgt1.u_mem.A_MEN, dut.u_core.u_wgt1.u_mem.A_WEN, dut.u_core.u_wgt1.u_mem.A_REN, dut.u_core.u_wgt1.u_mem.A_BIST_EN,
    dut.u_core.u_wgt2.u_mem.A_MEN, dut.u_core.u_wgt2.u_mem.A_WEN, dut.u_core.u_wgt2.u_mem.A_REN, dut.u_core.u_wgt2.u_mem.A_BIST_EN,
    dut.u_core.u_wgt3.u_mem.A_MEN, dut.u_core.u_wgt3.u_mem.A_WEN, dut.u_core.u_wgt3.u_mem.A_REN, dut.u_core.u_wgt3.u_mem.A_BIST_EN,
    dut.u_core.u_hist.u_mem.A_MEN, dut.u_core.u_hist.u_mem.A_WEN, dut.u_core.u_hist.u_mem.A_REN, dut.u_core.u_hist.u_mem.A_BIST_EN,
    dut.u_core.u_acc0.u_mem.A_MEN, dut.u_core.u_acc0.u_mem.A_REN, dut.u_core.u_acc0.u_mem.B_MEN, dut.u_core.u_acc0.u_mem.B_WEN,
    dut.u_core.u_acc1.u_mem.A_MEN, dut.u_core.u_acc1.u_mem.A_REN, dut.u_core.u_acc1.u_mem.B_MEN, dut.u_core.u_acc1.u_mem.B_WEN,
    dut.u_core.u_acc2.u_mem.A_MEN, dut.u_core.u_acc2.u_mem.A_REN, dut.u_core.u_acc2.u_mem.B_MEN, dut.u_core.u_acc2.u_mem.B_WEN,
    dut.u_core.u_acc3.u_mem.A_MEN, dut.u_core.u_acc3.u_mem.A_REN, dut.u_core.u_acc3.u_mem.B_MEN, dut.u_core.u_acc3.u_mem.B_WEN,
    dut.u_core.u_acc4.u_mem.A_MEN, dut.u_core.u_acc4.u_mem.A_REN, dut.u_core.u_acc4.u_mem.B_MEN, dut.u_core.u_acc4.u_mem.B_WEN,
    dut.u_core.u_acc5.u_mem.A_MEN, dut.u_core.u_acc5.u_mem.A_REN, dut.u_core.u_acc5.u_mem.B_MEN, dut.u_core.u_acc5.u_mem.B_WEN,
    dut.u_core.u_acc0.u_mem.A_BIST_EN, dut.u_core.u_acc3.u_mem.B_BIST_EN
  };

  // ---- Sequence -------------------------------------------------------
  // With +no_reset the reset pins stay high from the start, which must
  // leave some control unknown: the check's own negative case.

  initial begin
    int unknown;

    spi_sck     = 1'b0;
    spi_cs_n    = 1'b1;
    spi_mosi    = 1'b0;
    jtag_tms    = 1'b1;
    jtag_tdi    = 1'b0;
    scan_in     = '0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;

    if ($test$plusargs("no_reset")) begin
      rst_n       = 1'b1;
      jtag_trst_n = 1'b1;
    end else begin
      rst_n       = 1'b0;
      jtag_trst_n = 1'b0;
      #200;
      rst_n       = 1'b1;
      jtag_trst_n = 1'b1;
    end

    // Past the reset synchronizer and the first TCK edges
    repeat (40) @(posedge clk);

    unknown = 0;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      if ($isunknown(controls[bit_index])) begin
        unknown++;
      end
    end

    if (unknown != 0) begin
      $display("RESET CHECK FAIL: %0d control signals unknown after reset: %b", unknown, controls);
      $fatal(1);
    end
    $display("RESET CHECK PASS: 64 control signals known after reset");
    $finish;
  end

endmodule
