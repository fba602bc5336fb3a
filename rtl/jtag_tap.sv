// ------------------------------------------------------------------
// jtag_tap.sv    IEEE 1149.1 test access port
// ------------------------------------------------------------------

module jtag_tap (
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         tdo_en,
  input  logic         chip_rst_n,
  output logic         bist_req_toggle,
  output logic [10:0]  bist_mask,
  input  logic         bist_running,
  input  logic         bist_done,
  input  logic [10:0]  bist_fail,
  input  logic [109:0] bist_fail_addr
);

  // ------------------------------------------------------------------
  // Codes and registers
  // ------------------------------------------------------------------

  localparam logic [3:0]  IR_IDCODE    = 4'b0001;
  localparam logic [3:0]  IR_BIST      = 4'b1000;
  localparam logic [3:0]  IR_SETUP     = 4'b1001;
  localparam logic [3:0]  IR_CAPTURE   = 4'b0101;

  // Part number of the die, chosen at synthesis
`ifdef KWS_DIE_RECT
  localparam logic [15:0] PART_NUMBER  = 16'h4B58;
`else
  localparam logic [15:0] PART_NUMBER  = 16'h4B57;
`endif

  localparam int BIST_BITS  = 123;
  localparam int SETUP_BITS = 11;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'h0,
    RUN_TEST_IDLE    = 4'h1,
    SELECT_DR        = 4'h2,
    CAPTURE_DR       = 4'h3,
    SHIFT_DR         = 4'h4,
    EXIT1_DR         = 4'h5,
    PAUSE_DR         = 4'h6,
    EXIT2_DR         = 4'h7,
    UPDATE_DR        = 4'h8,
    SELECT_IR        = 4'h9,
    CAPTURE_IR       = 4'hA,
    SHIFT_IR         = 4'hB,
    EXIT1_IR         = 4'hC,
    PAUSE_IR         = 4'hD,
    EXIT2_IR         = 4'hE,
    UPDATE_IR        = 4'hF
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;

  // ------------------------------------------------------------------
  // Controller
  // ------------------------------------------------------------------

  always_comb begin
    unique case (state)
      TEST_LOGIC_RESET : state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE    : state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR        : state_next = tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR       : state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR         : state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR         : state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR         : state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR         : state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR        : state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR        : state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR       : state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR         : state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR         : state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR         : state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR         : state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR        : state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      default          : state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ------------------------------------------------------------------
  // Instruction register
  // ------------------------------------------------------------------

  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift    <= IR_CAPTURE;
      instruction <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET : instruction <= IR_IDCODE;
        CAPTURE_IR       : ir_shift    <= IR_CAPTURE;
        SHIFT_IR         : ir_shift    <= {tdi, ir_shift[3:1]};
        UPDATE_IR        : instruction <= ir_shift;
        default          : ;
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Memory test status from the clock domain
  // ------------------------------------------------------------------

  logic running_sync;
  logic done_sync;

  kws_sync #(.WIDTH(2)) u_status_sync (
    .clk   (tck),
    .rst_n (chip_rst_n),
    .d     ({bist_running, bist_done}),
    .q     ({running_sync, done_sync})
  );

  // The result bits are held while DONE is high, so they are read only
  // behind the synchronized DONE.
  logic [BIST_BITS-1:0] bist_capture;

  assign bist_capture = done_sync ? {bist_fail_addr, bist_fail, running_sync, 1'b1}
                                  : {110'b0, 11'b0, running_sync, 1'b0};

  // ------------------------------------------------------------------
  // Data registers
  // ------------------------------------------------------------------
  // One shift register serves every data register. Each instruction
  // takes TDI in at the top bit of its own length.

  logic [BIST_BITS-1:0]  dr_shift;
  logic [SETUP_BITS-1:0] setup;
  logic                  select_idcode;
  logic                  select_bist;
  logic                  select_setup;
  logic                  select_bypass;
  logic [3:0]            idcode_version;
  logic [10:0]           manufacturer;

  kws_metal_code #(
    .WIDTH (4),
    .VALUE (4'h6)
  ) u_version (
    .code (idcode_version)
  );

  // The integrator's identity code, set in metal
  kws_metal_code #(
    .WIDTH (11),
    .VALUE (11'h000)
  ) u_manufacturer (
    .code (manufacturer)
  );

  assign select_idcode = instruction == IR_IDCODE;
  assign select_bist   = instruction == IR_BIST;
  assign select_setup  = instruction == IR_SETUP;
  assign select_bypass = !(select_idcode || select_bist || select_setup);

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= '0;
      if (select_idcode) begin
        dr_shift[31:0] <= {idcode_version, PART_NUMBER, manufacturer, 1'b1};
      end
      if (select_bist) begin
        dr_shift <= bist_capture;
      end
      if (select_setup) begin
        dr_shift[SETUP_BITS-1:0] <= setup;
      end
    end else if (state == SHIFT_DR) begin
      dr_shift <= {1'b0, dr_shift[BIST_BITS-1:1]};
      if (select_bypass) begin
        dr_shift[0] <= tdi;
      end
      if (select_idcode) begin
        dr_shift[31] <= tdi;
      end
      if (select_bist) begin
        dr_shift[BIST_BITS-1] <= tdi;
      end
      if (select_setup) begin
        dr_shift[SETUP_BITS-1] <= tdi;
      end
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      setup <= '1;
    end else if (state == UPDATE_DR && select_setup) begin
      setup <= dr_shift[SETUP_BITS-1:0];
    end
  end

  // ------------------------------------------------------------------
  // Memory test request
  // ------------------------------------------------------------------
  // The request toggle and its mask are reset by the chip reset alone.
  // A TAP reset then never flips the toggle, and the clock side, which
  // is reset by the same pin, never sees a false start.

  always_ff @(posedge tck or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      bist_req_toggle <= 1'b0;
      bist_mask       <= '0;
    end else if (state == UPDATE_DR && select_bist && dr_shift[0] && !running_sync) begin
      bist_req_toggle <= !bist_req_toggle;
      bist_mask       <= setup;
    end
  end

  // ------------------------------------------------------------------
  // Test data out
  // ------------------------------------------------------------------
  // Launched on the falling edge of TCK, built as a rising-edge flop on
  // the inverted clock.

  logic tck_inverted;

  assign tck_inverted = !tck;

  always_ff @(posedge tck_inverted or negedge trst_n) begin
    if (!trst_n) begin
      tdo    <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo    <= (state == SHIFT_IR) ? ir_shift[0] : dr_shift[0];
      tdo_en <= state == SHIFT_IR || state == SHIFT_DR;
    end
  end

endmodule
