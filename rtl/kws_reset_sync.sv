// ------------------------------------------------------------------
// kws_reset_sync.sv    Reset release synchronizer
// ------------------------------------------------------------------

module kws_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic released;

  kws_sync u_sync (
    .clk   (clk),
    .rst_n (rst_n_in),
    .d     (1'b1),
    .q     (released)
  );

  // Scan drives every reset straight from the pin
  kws_reset_mux u_select (
    .functional_rst_n (released),
    .test_rst_n       (rst_n_in),
    .test_mode        (test_mode),
    .rst_n            (rst_n_out)
  );

endmodule
