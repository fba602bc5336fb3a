// ------------------------------------------------------------------
// kws_metal_code.sv    Constant from metal-programmable cells
// ------------------------------------------------------------------

module kws_metal_code #(
  parameter int               WIDTH = 8,
  parameter logic [WIDTH-1:0] VALUE = '0
) (
  output logic [WIDTH-1:0] code
);

  // Each bit is a buffer beside its own tie-high and tie-low cell. A
  // metal-only change moves the buffer's input from one tie to the
  // other, so no cell of the bit is ever added, removed or moved. The
  // ties' nets are vectors, so that no net name holds a bracket before
  // its end, which the power flow's activity reader cannot parse.
  (* keep *) logic [WIDTH-1:0] tie_high;
  (* keep *) logic [WIDTH-1:0] tie_low;

  for (genvar b = 0; b < WIDTH; b++) begin : g_bit
    (* dont_touch = "true" *)
    sg13g2_tiehi u_tie_high (
      .L_HI (tie_high[b])
    );

    (* dont_touch = "true" *)
    sg13g2_tielo u_tie_low (
      .L_LO (tie_low[b])
    );

    (* dont_touch = "true" *)
    sg13g2_buf_1 u_cell (
      .A (VALUE[b] ? tie_high[b] : tie_low[b]),
      .X (code[b])
    );
  end

endmodule
