// ------------------------------------------------------------------
// kws_bist_fault_tb.sv    Memory test report of a stuck SRAM bit
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module kws_bist_fault_tb;

  import kws_tb_pkg::*;

  `include "kws_tb_host.svh"

  // ================================================================
  // Macro under fault
  // ================================================================

  string macro_names [MACROS] = '{"u_wgt0", "u_wgt1", "u_wgt2", "u_wgt3", "u_hist",
                                  "u_acc0", "u_acc1", "u_acc2", "u_acc3", "u_acc4", "u_acc5"};

  // Full scans only: a short poll would load a FAIL bit into the start
  // bit and begin a new test once this one has ended.
  task automatic run_test(input logic [10:0] selection, input string what, output bist_result_t result);
    logic [10:0] previous;
    realtime     start_time;
    longint      start;

    setup_write(selection, previous);
    bist_start(start_time);
    start = cycle_count;
    forever begin
      bist_read(result);
      if (result.done === 1'b1 || cycle_count - start > 3 * BIST_CYCLE_LIMIT)
        break;
    end
    $display("%s: DONE %0d, RUNNING %0d, FAIL %b after about %0d cycles", what, result.done, result.running,
             result.failed, cycle_count - start);
    for (int m = 0; m < MACROS; m++)
      if (result.failed[m] !== 1'b0)
        $display("%s: FAIL of %s, first failing address %0d", what, macro_names[m], result.address[10*m +: 10]);
  endtask

  task automatic check_report(input bist_result_t result, input logic [10:0] failing, input int macro,
                              input int address, input string what);
    check_value({what, ": DONE"}, result.done, 1);
    check_value({what, ": RUNNING"}, result.running, 0);
    check_value({what, ": FAIL bits"}, result.failed, failing);
    for (int m = 0; m < MACROS; m++)
      check_value($sformatf("%s: first failing address of %s", what, macro_names[m]),
                  result.address[10*m +: 10], (failing[m] && m == macro) ? address : 0);
  endtask

  // ================================================================
  // Run
  // ================================================================

  initial begin
    string        name;
    int           macro;
    int           address;
    int           second_address;
    int           first_failing;
    bist_result_t result;

    start_watchdog(3000.0);

    macro = -1;
    address = 0;
    if (!$value$plusargs("sram_fault=%s", name))
      name = "";
    void'($value$plusargs("sram_fault_address=%d", address));
    second_address = address;
    void'($value$plusargs("sram_fault_second_address=%d", second_address));
    first_failing = (second_address < address) ? second_address : address;
    for (int m = 0; m < MACROS; m++)
      if (macro_names[m] == name)
        macro = m;
    if (macro < 0) begin
      fail($sformatf("+sram_fault names no macro: '%s'", name));
      finish_run();
    end
    $display("stuck bit in %s (macro %0d) at words %0d and %0d", name, macro, address, second_address);

    power_up();
    poll_byte(REG_STATUS, STATUS_CLEARING, 8'h00, 2000, "clear after reset");

    // every macro selected
    run_test(11'h7FF, "all macros", result);
    check_report(result, 11'(1 << macro), macro, first_failing, "all macros");

    // the broken macro left out
    run_test(11'h7FF & ~11'(1 << macro), "without the broken macro", result);
    check_report(result, 11'h000, macro, first_failing, "without the broken macro");

    // the broken macro alone
    run_test(11'(1 << macro), "broken macro alone", result);
    check_report(result, 11'(1 << macro), macro, first_failing, "broken macro alone");

    finish_run();
  end

endmodule
