// ------------------------------------------------------------------
// RM_IHPSG13_2P_256x32_c2_bm_bist.sv    Two-port SRAM model with stuck bit
// ------------------------------------------------------------------
// The kit's behavioural model, plus: a stuck bit on request, undefined
// data for a port A read of the word port B writes at the same edge
// (spec 4.2), and a report of the pins to the bench (kws_tb_pkg).

`include "tb/kws_tb_pkg.sv"

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [7:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [7:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  reg [31:0] memory [0:255];
  reg [31:0] read_data_a;
  reg [31:0] read_data_b;

  // ---- BIST port selection -----------------------------------------

  wire        a_clk  = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        a_men  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        a_wen  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        a_ren  = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [7:0]  a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_din  = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [31:0] a_bm   = A_BIST_EN ? A_BIST_BM   : A_BM;

  wire        b_clk  = B_BIST_EN ? B_BIST_CLK  : B_CLK;
  wire        b_men  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  wire        b_wen  = B_BIST_EN ? B_BIST_WEN  : B_WEN;
  wire        b_ren  = B_BIST_EN ? B_BIST_REN  : B_REN;
  wire [7:0]  b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_din  = B_BIST_EN ? B_BIST_DIN  : B_DIN;
  wire [31:0] b_bm   = B_BIST_EN ? B_BIST_BM   : B_BM;

  // ---- Stuck bit ---------------------------------------------------

  // A simulation names the instance to break with +sram_fault=u_NAME and
  // places the stuck bit with +sram_fault_address, +sram_fault_bit and
  // +sram_fault_value; +sram_fault_second_address sticks the same bit of
  // a second word. Without them the model is fault free.
  bit          fault_enabled;
  int unsigned fault_address;
  int unsigned fault_second_address;
  int unsigned fault_bit;
  int unsigned fault_value;

  function automatic bit path_has(input string path, input string name);
    int start;

    start = 0;
    for (int i = 0; i <= path.len(); i++) begin
      if (i == path.len() || path[i] == ".") begin
        if (path.substr(start, i - 1) == name)
          return 1'b1;
        start = i + 1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    string name;

    fault_enabled = 1'b0;
    fault_address = 0;
    fault_second_address = 0;
    fault_bit = 0;
    fault_value = 1;
    if ($value$plusargs("sram_fault=%s", name) && path_has($sformatf("%m"), name)) begin
      void'($value$plusargs("sram_fault_address=%d", fault_address));
      fault_second_address = fault_address;
      void'($value$plusargs("sram_fault_second_address=%d", fault_second_address));
      void'($value$plusargs("sram_fault_bit=%d", fault_bit));
      void'($value$plusargs("sram_fault_value=%d", fault_value));
      fault_enabled = 1'b1;
      $display("%m: bit %0d of words %0d and %0d stuck at %0d", fault_bit, fault_address, fault_second_address,
               fault_value);
    end
  end

  function automatic [31:0] cell_value(input [7:0] address, input [31:0] data);
    cell_value = data;
    if (fault_enabled && (address == fault_address[7:0] || address == fault_second_address[7:0]))
      cell_value[fault_bit[4:0]] = fault_value[0];
  endfunction

  // ---- Pin monitor -------------------------------------------------

  // What the ports do at each edge, for the bench (kws_tb_pkg). Data
  // and timing of the model are not touched.
  int monitor_index;

  initial begin
    monitor_index = kws_tb_pkg::sram_macro_index($sformatf("%m"));
    if (monitor_index >= 0)
      kws_tb_pkg::sram_monitor_macros[monitor_index] = 1'b1;
  end

  always @(posedge a_clk) begin
    if (monitor_index >= 0) begin
      kws_tb_pkg::sram_pins[monitor_index][0].stamp   = $realtime;
      kws_tb_pkg::sram_pins[monitor_index][0].bist    = (A_BIST_EN === 1'b1);
      kws_tb_pkg::sram_pins[monitor_index][0].read    = (a_men === 1'b1) && (a_ren === 1'b1);
      kws_tb_pkg::sram_pins[monitor_index][0].write   = (a_men === 1'b1) && (a_wen === 1'b1);
      kws_tb_pkg::sram_pins[monitor_index][0].address = int'(a_addr);
      kws_tb_pkg::sram_pins[monitor_index][0].mask    = 64'(a_bm);
      kws_tb_pkg::sram_pins[monitor_index][0].data    = 64'(a_din);
    end
  end

  always @(posedge b_clk) begin
    if (monitor_index >= 0) begin
      kws_tb_pkg::sram_pins[monitor_index][1].stamp   = $realtime;
      kws_tb_pkg::sram_pins[monitor_index][1].bist    = (B_BIST_EN === 1'b1);
      kws_tb_pkg::sram_pins[monitor_index][1].read    = (b_men === 1'b1) && (b_ren === 1'b1);
      kws_tb_pkg::sram_pins[monitor_index][1].write   = (b_men === 1'b1) && (b_wen === 1'b1);
      kws_tb_pkg::sram_pins[monitor_index][1].address = int'(b_addr);
      kws_tb_pkg::sram_pins[monitor_index][1].mask    = 64'(b_bm);
      kws_tb_pkg::sram_pins[monitor_index][1].data    = 64'(b_din);
    end
  end

  // ---- Array -------------------------------------------------------

  // A read of the word that port B writes at the same edge returns
  // undefined data from the macro (spec 4.2), which the engine must
  // never use: unknown in a four-state simulator, the inverted word in a
  // two-state one. The kit's behavioural model returns the old word.
  wire a_collision = b_men && b_wen && (b_addr == a_addr) && (b_bm != 32'h0);

  function automatic [31:0] undefined_value(input [31:0] data);
    logic [31:0] unknown;

    unknown = 'x;
    undefined_value = $isunknown(unknown) ? unknown : ~data;
  endfunction

  always @(posedge a_clk) begin
    if (a_men && a_wen) begin
      memory[a_addr] <= (memory[a_addr] & ~a_bm) | (a_din & a_bm);
      if (a_ren)
        read_data_a <= cell_value(a_addr, (memory[a_addr] & ~a_bm) | (a_din & a_bm));
    end
    else if (a_men && a_ren) begin
      read_data_a <= a_collision ? undefined_value(memory[a_addr]) : cell_value(a_addr, memory[a_addr]);
    end
  end

  always @(posedge b_clk) begin
    if (b_men && b_wen) begin
      memory[b_addr] <= (memory[b_addr] & ~b_bm) | (b_din & b_bm);
      if (b_ren)
        read_data_b <= cell_value(b_addr, (memory[b_addr] & ~b_bm) | (b_din & b_bm));
    end
    else if (b_men && b_ren) begin
      read_data_b <= cell_value(b_addr, memory[b_addr]);
    end
  end

  assign A_DOUT = read_data_a;
  assign B_DOUT = read_data_b;

endmodule
