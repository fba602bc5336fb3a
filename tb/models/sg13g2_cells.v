// ------------------------------------------------------------------
// sg13g2_cells.v    Simulation models of kit cells in RTL
// ------------------------------------------------------------------

// ------------------------------------------------------------------
// Clock gate
// ------------------------------------------------------------------

module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  reg enable_latched;

  // Transparent while CLK is low
  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latched <= GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// ------------------------------------------------------------------
// Reset select
// ------------------------------------------------------------------

module sg13g2_mux2_1 (
  output wire X,
  input  wire A0,
  input  wire A1,
  input  wire S
);

  assign X = S ? A1 : A0;

endmodule

// ------------------------------------------------------------------
// Scan flop with set and clear
// ------------------------------------------------------------------
// The set wins when both controls are active, as in the kit's cell.

module sg13g2_sdfbbp_1 (
  output reg  Q,
  output wire Q_N,
  input  wire CLK,
  input  wire D,
  input  wire SCD,
  input  wire SCE,
  input  wire SET_B,
  input  wire RESET_B
);

  always @(posedge CLK or negedge SET_B or negedge RESET_B) begin
    if (!SET_B) begin
      Q <= 1'b1;
    end else if (!RESET_B) begin
      Q <= 1'b0;
    end else begin
      Q <= SCE ? SCD : D;
    end
  end

  assign Q_N = !Q;

endmodule

// ------------------------------------------------------------------
// Revision code cells
// ------------------------------------------------------------------

module sg13g2_tiehi (
  output wire L_HI
);

  assign L_HI = 1'b1;

endmodule

module sg13g2_tielo (
  output wire L_LO
);

  assign L_LO = 1'b0;

endmodule

module sg13g2_buf_1 (
  output wire X,
  input  wire A
);

  assign X = A;

endmodule

// ------------------------------------------------------------------
// Signal pads
// ------------------------------------------------------------------
// Supply pins are left out, as in the kit's Liberty, since the layout
// joins them.

module sg13g2_IOPadIn (
  input  wire pad,
  output wire p2c
);

  assign p2c = pad;

endmodule

module sg13g2_IOPadOut4mA (
  output wire pad,
  input  wire c2p
);

  assign pad = c2p;

endmodule

module sg13g2_IOPadOut16mA (
  output wire pad,
  input  wire c2p
);

  assign pad = c2p;

endmodule

module sg13g2_IOPadTriOut4mA (
  output wire pad,
  input  wire c2p,
  input  wire c2p_en
);

  assign pad = c2p_en ? c2p : 1'bz;

endmodule

module sg13g2_IOPadTriOut16mA (
  output wire pad,
  input  wire c2p,
  input  wire c2p_en
);

  assign pad = c2p_en ? c2p : 1'bz;

endmodule

// ------------------------------------------------------------------
// Supply pads
// ------------------------------------------------------------------

module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule
