// ------------------------------------------------------------------
// scan_cells.v    Zero-delay sequential cell models for shift tests
// ------------------------------------------------------------------

// Every state change is a nonblocking assignment, so a register sees
// the old value of its neighbour however many buffers and gates its own
// clock passes. The models follow the Liberty functions of the cells.
// Each flop also wakes once at time 0 (init), so that a reset or set
// that is low from the start acts in a two-state simulator, where no
// edge from X announces it; the D input it may take then is a random
// start like any other.

`timescale 1ns/1ps

// ---- Flip-flops --------------------------------------------------

module sg13g2_dfrbpq_1 (output reg Q, input CLK, input D, input RESET_B);
  reg init = 1'b0;
  initial init = 1'b1;
  always @(posedge CLK or negedge RESET_B or posedge init)
    if (!RESET_B) Q <= 1'b0;
    else Q <= D;
endmodule

module sg13g2_dfrbpq_2 (output reg Q, input CLK, input D, input RESET_B);
  reg init = 1'b0;
  initial init = 1'b1;
  always @(posedge CLK or negedge RESET_B or posedge init)
    if (!RESET_B) Q <= 1'b0;
    else Q <= D;
endmodule

module sg13g2_dfrbp_1 (output reg Q, output Q_N, input CLK, input D, input RESET_B);
  assign Q_N = ~Q;
  reg init = 1'b0;
  initial init = 1'b1;
  always @(posedge CLK or negedge RESET_B or posedge init)
    if (!RESET_B) Q <= 1'b0;
    else Q <= D;
endmodule

module sg13g2_dfrbp_2 (output reg Q, output Q_N, input CLK, input D, input RESET_B);
  assign Q_N = ~Q;
  reg init = 1'b0;
  initial init = 1'b1;
  always @(posedge CLK or negedge RESET_B or posedge init)
    if (!RESET_B) Q <= 1'b0;
    else Q <= D;
endmodule

// ---- Scan flip-flops ---------------------------------------------

module sg13g2_sdfrbpq_1 (output reg Q, input CLK, input D, input RESET_B, input SCD, input SCE);
  reg init = 1'b0;
  initial init = 1'b1;
  always @(posedge CLK or negedge RESET_B or posedge init)
    if (!RESET_B) Q <= 1'b0;
    else Q <= SCE ? SCD : D;
endmodule

module sg13g2_sdfrbpq_2 (output reg Q, input CLK, input D, input RESET_B, input SCD, input SCE);
  reg init = 1'b0;
  initial init = 1'b1;
  always @(posedge CLK or negedge RESET_B or posedge init)
    if (!RESET_B) Q <= 1'b0;
    else Q <= SCE ? SCD : D;
endmodule

module sg13g2_sdfrbp_1 (output reg Q, output Q_N, input CLK, input D, input RESET_B, input SCD, input SCE);
  assign Q_N = ~Q;
  reg init = 1'b0;
  initial init = 1'b1;
  always @(posedge CLK or negedge RESET_B or posedge init)
    if (!RESET_B) Q <= 1'b0;
    else Q <= SCE ? SCD : D;
endmodule

module sg13g2_sdfrbp_2 (output reg Q, output Q_N, input CLK, input D, input RESET_B, input SCD, input SCE);
  assign Q_N = ~Q;
  reg init = 1'b0;
  initial init = 1'b1;
  always @(posedge CLK or negedge RESET_B or posedge init)
    if (!RESET_B) Q <= 1'b0;
    else Q <= SCE ? SCD : D;
endmodule

module sg13g2_sdfbbp_1 (output reg Q, output Q_N, input CLK, input D, input RESET_B, input SET_B,
                        input SCD, input SCE);
  assign Q_N = ~Q;
  reg init = 1'b0;
  initial init = 1'b1;
  always @(posedge CLK or negedge RESET_B or negedge SET_B or posedge init)
    if (!SET_B) Q <= 1'b1;
    else if (!RESET_B) Q <= 1'b0;
    else Q <= SCE ? SCD : D;
endmodule

// ---- Latches -----------------------------------------------------

module sg13g2_dlhq_1 (output reg Q, input D, input GATE);
  always @*
    if (GATE) Q <= D;
endmodule

module sg13g2_dlhrq_1 (output reg Q, input D, input GATE, input RESET_B);
  always @*
    if (!RESET_B) Q <= 1'b0;
    else if (GATE) Q <= D;
endmodule

module sg13g2_dlhr_1 (output reg Q, output Q_N, input D, input GATE, input RESET_B);
  assign Q_N = ~Q;
  always @*
    if (!RESET_B) Q <= 1'b0;
    else if (GATE) Q <= D;
endmodule

module sg13g2_dllrq_1 (output reg Q, input D, input GATE_N, input RESET_B);
  always @*
    if (!RESET_B) Q <= 1'b0;
    else if (!GATE_N) Q <= D;
endmodule

module sg13g2_dllr_1 (output reg Q, output Q_N, input D, input GATE_N, input RESET_B);
  assign Q_N = ~Q;
  always @*
    if (!RESET_B) Q <= 1'b0;
    else if (!GATE_N) Q <= D;
endmodule

// ---- Clock gates -------------------------------------------------

module sg13g2_lgcp_1 (output GCLK, input CLK, input GATE);
  reg enable;
  always @*
    if (!CLK) enable <= GATE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (output GCLK, input CLK, input GATE, input SCE);
  reg enable;
  always @*
    if (!CLK) enable <= GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
