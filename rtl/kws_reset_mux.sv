// ------------------------------------------------------------------
// kws_reset_mux.sv    Reset select between function and test
// ------------------------------------------------------------------

module kws_reset_mux (
  input  logic functional_rst_n,
  input  logic test_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  // One kit mux, so that synthesis cannot build the select from gates
  // that pulse when the select and an input change together.
  (* keep *)
  sg13g2_mux2_1 u_cell (
    .A0 (functional_rst_n),
    .A1 (test_rst_n),
    .S  (test_mode),
    .X  (rst_n)
  );

endmodule
