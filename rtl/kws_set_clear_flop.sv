// ------------------------------------------------------------------
// kws_set_clear_flop.sv    Flop with asynchronous set and clear
// ------------------------------------------------------------------

module kws_set_clear_flop (
  input  logic clk,
  input  logic set_n,
  input  logic reset_n,
  input  logic d,
  output logic q
);

  // The kit's only flop with both controls is a scan flop, which
  // synthesis never infers. The set wins when both are active. The scan
  // pins are tied here and stitched with the other flops.
  (* keep *)
  sg13g2_sdfbbp_1 u_cell (
    .CLK     (clk),
    .D       (d),
    .SCD     (1'b0),
    .SCE     (1'b0),
    .SET_B   (set_n),
    .RESET_B (reset_n),
    .Q       (q),
    .Q_N     ()
  );

endmodule
