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

  // Scan drives every reset straight from the pin. A kit mux keeps the
  // select as one cell, so the raw pin reaches no reset in functional
  // mode.
  (* keep *)
  sg13g2_mux2_1 u_test_mux (
    .A0 (released),
    .A1 (rst_n_in),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
