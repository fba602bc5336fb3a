// ------------------------------------------------------------------
// proof_top.v    Clock of a proof, around one miter
// ------------------------------------------------------------------

// One clk period is two solver steps. MITER names the miter module;
// its other inputs are left free by the proof script.

module proof_top;

  reg clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  `MITER u_miter (
    .clk (clk)
  );

endmodule
