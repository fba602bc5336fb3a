// ------------------------------------------------------------------
// RM_IHPSG13_1P_1024x64_c2_bm_bist.sv    Single-port SRAM model with stuck bit
// ------------------------------------------------------------------
// The kit's behavioural model, plus a stuck bit on request and a report
// of the pins to the bench (kws_tb_pkg).

`include "tb/kws_tb_pkg.sv"

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [9:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [9:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  reg [63:0] memory [0:1023];
  reg [63:0] read_data;

  // ---- BIST port selection -----------------------------------------

  wire        port_clk  = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        port_men  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        port_wen  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        port_ren  = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [9:0]  port_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] port_din  = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [63:0] port_bm   = A_BIST_EN ? A_BIST_BM   : A_BM;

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

  function automatic [63:0] cell_value(input [9:0] address, input [63:0] data);
    cell_value = data;
    if (fault_enabled && (address == fault_address[9:0] || address == fault_second_address[9:0]))
      cell_value[fault_bit[5:0]] = fault_value[0];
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

  always @(posedge port_clk) begin
    if (monitor_index >= 0) begin
      kws_tb_pkg::sram_pins[monitor_index][0].stamp   = $realtime;
      kws_tb_pkg::sram_pins[monitor_index][0].bist    = (A_BIST_EN === 1'b1);
      kws_tb_pkg::sram_pins[monitor_index][0].read    = (port_men === 1'b1) && (port_ren === 1'b1);
      kws_tb_pkg::sram_pins[monitor_index][0].write   = (port_men === 1'b1) && (port_wen === 1'b1);
      kws_tb_pkg::sram_pins[monitor_index][0].address = int'(port_addr);
      kws_tb_pkg::sram_pins[monitor_index][0].mask    = 64'(port_bm);
      kws_tb_pkg::sram_pins[monitor_index][0].data    = 64'(port_din);
    end
  end

  // ---- Array -------------------------------------------------------

  always @(posedge port_clk) begin
    if (port_men && port_wen) begin
      memory[port_addr] <= (memory[port_addr] & ~port_bm) | (port_din & port_bm);
      if (port_ren)
        read_data <= cell_value(port_addr, (memory[port_addr] & ~port_bm) | (port_din & port_bm));
    end
    else if (port_men && port_ren) begin
      read_data <= cell_value(port_addr, memory[port_addr]);
    end
  end

  assign A_DOUT = read_data;

endmodule
