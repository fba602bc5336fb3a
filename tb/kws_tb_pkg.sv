// ------------------------------------------------------------------
// kws_tb_pkg.sv    Chip testbench constants and register facts
// ------------------------------------------------------------------

// The SRAM models include this file too, so that the package stands
// before them in any file order; the guard keeps it to one copy.
`ifndef KWS_TB_PKG_SV
`define KWS_TB_PKG_SV

package kws_tb_pkg;

  // ================================================================
  // Register map
  // ================================================================

  localparam logic [23:0] REG_CHIP_ID         = 24'h000000;
  localparam logic [23:0] REG_REVISION        = 24'h000001;
  localparam logic [23:0] REG_CONTROL         = 24'h000002;
  localparam logic [23:0] REG_STATUS          = 24'h000003;
  localparam logic [23:0] REG_COMMIT          = 24'h000004;
  localparam logic [23:0] REG_PENDING         = 24'h000005;
  localparam logic [23:0] REG_OVERRUN         = 24'h000006;
  localparam logic [23:0] REG_WAKE            = 24'h000007;
  localparam logic [23:0] REG_THRESHOLD       = 24'h000008;
  localparam logic [23:0] REG_WAKE_CONFIRM    = 24'h00000D;
  localparam logic [23:0] REG_WAKE_MISSED     = 24'h00000E;
  localparam logic [23:0] REG_SPARE           = 24'h00000F;
  localparam logic [23:0] REG_SCALE           = 24'h000010;
  localparam logic [23:0] REG_SHIFT           = 24'h000014;
  localparam logic [23:0] REG_WAKE_MASK       = 24'h000018;
  localparam logic [23:0] REG_WAKE_HITS       = 24'h000020;
  localparam logic [23:0] REG_CLASS_THRESHOLD = 24'h000040;
  localparam logic [23:0] REG_FRAMES          = 24'h000080;
  localparam logic [23:0] REG_COLUMNS         = 24'h000084;
  localparam logic [23:0] REG_COLUMN_CYCLES   = 24'h000088;
  localparam logic [23:0] REG_BEATS           = 24'h00008C;
  localparam logic [23:0] REG_HOST_SLOTS      = 24'h000090;
  localparam logic [23:0] REG_SKIPS           = 24'h000094;

  localparam logic [7:0]  CHIP_ID_VALUE       = 8'h4B;
  localparam logic [7:0]  REVISION_VALUE      = 8'h06;

  localparam logic [7:0]  CONTROL_RUN         = 8'h01;
  localparam logic [7:0]  CONTROL_CLEAR       = 8'h02;
  localparam logic [7:0]  STATUS_CLEARING     = 8'h01;
  localparam logic [7:0]  STATUS_BUSY         = 8'h02;
  localparam logic [7:0]  STATUS_BIST         = 8'h04;

  localparam int          COUNTER_BYTES       = 24;
  localparam int          COLUMN_BEATS        = 6;

  // ================================================================
  // Memory windows
  // ================================================================

  localparam logic [23:0] STAGING_BASE        = 24'h010000;
  localparam logic [23:0] WEIGHT_BASE         = 24'h020000;
  localparam logic [23:0] WEIGHT_BANK_BYTES   = 24'h002000;
  localparam logic [23:0] HISTORY_BASE        = 24'h030000;
  localparam logic [23:0] ACCUMULATOR_BASE    = 24'h040000;

  localparam int          FEATURES            = 40;
  localparam int          STREAMS             = 4;

  // ================================================================
  // Test access port
  // ================================================================

  localparam logic [3:0]  IR_IDCODE           = 4'b0001;
  localparam logic [3:0]  IR_BIST             = 4'b1000;
  localparam logic [3:0]  IR_SETUP            = 4'b1001;
  localparam logic [3:0]  IR_BYPASS           = 4'b1111;
  localparam logic [3:0]  IR_CAPTURE          = 4'b0101;

  // Part number of the die that the bench is built for
`ifdef KWS_DIE_RECT
  localparam logic [31:0] IDCODE_VALUE        = 32'h64B58001;
`else
  localparam logic [31:0] IDCODE_VALUE        = 32'h64B57001;
`endif

  localparam int          MACROS              = 11;
  localparam int          BIST_BITS           = 123;
  localparam int          SETUP_BITS          = 11;
  localparam int          BIST_CYCLE_LIMIT    = 12000;
  localparam int          BIST_RUN_CYCLES     = 10244;

  typedef enum logic [3:0] {
    TAP_RESET      = 4'd0,
    TAP_IDLE       = 4'd1,
    TAP_SELECT_DR  = 4'd2,
    TAP_CAPTURE_DR = 4'd3,
    TAP_SHIFT_DR   = 4'd4,
    TAP_EXIT1_DR   = 4'd5,
    TAP_PAUSE_DR   = 4'd6,
    TAP_EXIT2_DR   = 4'd7,
    TAP_UPDATE_DR  = 4'd8,
    TAP_SELECT_IR  = 4'd9,
    TAP_CAPTURE_IR = 4'd10,
    TAP_SHIFT_IR   = 4'd11,
    TAP_EXIT1_IR   = 4'd12,
    TAP_PAUSE_IR   = 4'd13,
    TAP_EXIT2_IR   = 4'd14,
    TAP_UPDATE_IR  = 4'd15
  } tap_state_t;

  function automatic tap_state_t tap_next(input tap_state_t state, input logic tms);
    case (state)
      TAP_RESET:      return tms ? TAP_RESET     : TAP_IDLE;
      TAP_IDLE:       return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms ? TAP_EXIT1_DR  : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return tms ? TAP_EXIT1_DR  : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return tms ? TAP_EXIT2_DR  : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return tms ? TAP_RESET     : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms ? TAP_EXIT1_IR  : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return tms ? TAP_EXIT1_IR  : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return tms ? TAP_EXIT2_IR  : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return tms ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // ================================================================
  // Scenario operations
  // ================================================================

  localparam logic [7:0]  OP_END              = 8'h00;
  localparam logic [7:0]  OP_WRITE            = 8'h01;
  localparam logic [7:0]  OP_EXPECT           = 8'h02;
  localparam logic [7:0]  OP_POLL             = 8'h03;
  localparam logic [7:0]  OP_BIST             = 8'h04;
  localparam logic [7:0]  OP_MARK             = 8'h05;
  localparam logic [7:0]  OP_COUNTERS         = 8'h06;
  localparam logic [7:0]  OP_RESET            = 8'h07;

  localparam int          SCENARIO_DEPTH      = 65536;

  // ================================================================
  // Address facts
  // ================================================================

  // Bits of a byte that read 0 at every time: reserved register bits,
  // the unused fourth byte of 24-bit values and unmapped addresses.
  function automatic logic [7:0] zero_bits(input logic [23:0] address);
    logic [7:0] offset;

    offset = address[7:0];
    if (address[23:8] == 16'h0000) begin
      if (offset == REG_CONTROL[7:0])
        return 8'hFE;
      if (offset == REG_STATUS[7:0])
        return 8'hF8;
      if (offset >= REG_PENDING[7:0] && offset <= REG_WAKE[7:0])
        return 8'hF0;
      if (offset == REG_WAKE_MISSED[7:0])
        return 8'hF0;
      if (offset == REG_SPARE[7:0])
        return 8'hFF;
      if (offset >= REG_SHIFT[7:0] && offset <= 8'h17)
        return 8'hE0;
      if (offset >= 8'h28 && offset <= 8'h3F)
        return 8'hFF;
      if (offset >= REG_CLASS_THRESHOLD[7:0] && offset <= 8'h7F && offset[1:0] == 2'd3)
        return 8'hFF;
      if (offset >= 8'h98)
        return 8'hFF;
      return 8'h00;
    end

    if (address < STAGING_BASE)
      return 8'hFF;
    if (address < STAGING_BASE + 24'h100)
      return (address[5:0] >= FEATURES) ? 8'hFF : 8'h00;
    if (address < WEIGHT_BASE)
      return 8'hFF;
    if (address < WEIGHT_BASE + 4 * WEIGHT_BANK_BYTES)
      return 8'h00;
    if (address < HISTORY_BASE)
      return 8'hFF;
    if (address < HISTORY_BASE + 24'h2000)
      return 8'h00;
    if (address < ACCUMULATOR_BASE)
      return 8'hFF;
    if (address < ACCUMULATOR_BASE + 24'h2000)
      return (address[1:0] == 2'd3) ? 8'hFF : 8'h00;
    return 8'hFF;
  endfunction

  // Weight and accumulator bytes, whose host accesses take engine slots
  function automatic bit engine_address(input logic [23:0] address);
    if (address >= WEIGHT_BASE && address < WEIGHT_BASE + 4 * WEIGHT_BANK_BYTES)
      return 1'b1;
    return address >= ACCUMULATOR_BASE && address < ACCUMULATOR_BASE + 24'h2000 && address[1:0] != 2'd3;
  endfunction

  function automatic logic [23:0] weight_address(input int bank, input int word, input int lane);
    return WEIGHT_BASE + 24'(bank) * WEIGHT_BANK_BYTES + 24'(8 * word + lane);
  endfunction

  function automatic logic [23:0] history_address(input int word, input int lane);
    return HISTORY_BASE + 24'(8 * word + lane);
  endfunction

  function automatic logic [23:0] accumulator_address(input int row, input int lane, input int part);
    return ACCUMULATOR_BASE + 24'(32 * row + 4 * lane + part);
  endfunction

  function automatic logic [23:0] staging_address(input int stream, input int feature);
    return STAGING_BASE + 24'(64 * stream + feature);
  endfunction

  // Registers and their reset values, with the bits that are defined
  // right after rst_n (STATUS reads CLEARING while the clear runs).
  function automatic bit reset_value(input logic [7:0] offset, output logic [7:0] value);
    value = 8'h00;
    if (offset == REG_CHIP_ID[7:0]) begin
      value = CHIP_ID_VALUE;
      return 1'b1;
    end
    if (offset == REG_REVISION[7:0]) begin
      value = REVISION_VALUE;
      return 1'b1;
    end
    if (offset == REG_STATUS[7:0]) begin
      value = STATUS_CLEARING;
      return 1'b1;
    end
    if (offset == REG_COMMIT[7:0])
      return 1'b0;
    return 1'b1;
  endfunction

  // ================================================================
  // SRAM pin monitor
  // ================================================================
  // The project's SRAM models (tb/models) write what their ports do at
  // each rising clock edge into this table (the BIST port when it is
  // selected, with bist set); the bench reads
  // it at the falling edge that follows and so sees the macro pins
  // without a reference into the design. A model that finds its macro
  // name (u_wgt0 to u_acc5, numbered as in the BIST register) sets its
  // bit of sram_monitor_macros; a model of another origin (the kit's)
  // sets none, and the bench then has no pin checks.

  localparam int SRAM_PORT_A = 0;
  localparam int SRAM_PORT_B = 1;

  typedef struct {
    realtime     stamp;     // time of the edge
    bit          bist;      // BIST port selected
    bit          read;      // enable and read enable
    bit          write;     // enable and write enable
    int          address;
    logic [63:0] mask;      // write bit mask, low bits for a 32-bit macro
    logic [63:0] data;      // write data
  } sram_pin_t;

  sram_pin_t   sram_pins [MACROS][2];
  logic [10:0] sram_monitor_macros = '0;

  function automatic int sram_macro_index(input string path);
    string names [MACROS];
    int    start;

    names = '{"u_wgt0", "u_wgt1", "u_wgt2", "u_wgt3", "u_hist", "u_acc0", "u_acc1", "u_acc2", "u_acc3", "u_acc4",
              "u_acc5"};
    for (int m = 0; m < MACROS; m++) begin
      start = 0;
      for (int i = 0; i <= path.len(); i++) begin
        if (i == path.len() || path[i] == "." || path[i] == " " || path[i] == "\\") begin
          if (i > start && path.substr(start, i - 1) == names[m])
            return m;
          start = i + 1;
        end
      end
    end
    return -1;
  endfunction

endpackage

`endif
