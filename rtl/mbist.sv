// ------------------------------------------------------------------
// mbist.sv    March C- memory test of all macros
// ------------------------------------------------------------------

module mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         start,
  input  logic [10:0]  mask,
  output logic         running,
  output logic         done,
  output logic [10:0]  fail,
  output logic [109:0] fail_addr,
  output logic         bist_en,
  output logic [4:0]   sp_men,
  output logic [4:0]   sp_wen,
  output logic [4:0]   sp_ren,
  output logic [49:0]  sp_addr,
  output logic [4:0]   sp_data,
  input  logic [319:0] sp_dout,
  output logic [5:0]   tp_a_ren,
  output logic [47:0]  tp_a_addr,
  output logic [5:0]   tp_b_wen,
  output logic [47:0]  tp_b_addr,
  output logic [5:0]   tp_data,
  input  logic [191:0] tp_dout
);

  // ------------------------------------------------------------------
  // March elements
  // ------------------------------------------------------------------
  // 0  up    w0
  // 1  up    r0 w1
  // 2  up    r1 w0
  // 3  down  r0 w1
  // 4  down  r1 w0
  // 5  up    r0

  localparam int SINGLE = 5;
  localparam int DUAL   = 6;
  localparam int MACROS = SINGLE + DUAL;

  logic [2:0]        element;
  logic              write_phase;
  logic [9:0]        address;
  logic [MACROS-1:0] selected;
  logic              draining;
  logic [1:0]        check_pipe;
  logic              test_clk;

  logic has_read;
  logic has_write;
  logic descending;
  logic last_address;
  logic last_operation;
  logic do_read;
  logic do_write;
  logic dual_range;

  assign has_read       = element != 3'd0;
  assign has_write      = element != 3'd5;
  assign descending     = element == 3'd3 || element == 3'd4;
  assign last_address   = descending ? address == 10'd0 : address == 10'd1023;
  assign last_operation = !(has_read && has_write) || write_phase;
  assign do_read        = running && !draining && has_read && !write_phase;
  assign do_write       = running && !draining && has_write && (write_phase || !has_read);

  // The two-port macros hold 256 words and sit out the upper addresses.
  assign dual_range = address[9:8] == 2'b00;

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      done        <= 1'b0;
      draining    <= 1'b0;
      element     <= '0;
      write_phase <= 1'b0;
      address     <= '0;
      selected    <= '0;
    end else if (start && !running) begin
      running     <= 1'b1;
      done        <= 1'b0;
      draining    <= 1'b0;
      element     <= '0;
      write_phase <= 1'b0;
      address     <= '0;
      selected    <= mask;
    end else if (draining) begin
      // Finish with the last compare, three cycles after the last read.
      if (check_pipe == '0) begin
        running  <= 1'b0;
        done     <= 1'b1;
        draining <= 1'b0;
      end
    end else if (running) begin
      write_phase <= has_read && has_write && !write_phase;

      if (last_operation) begin
        if (last_address) begin
          if (element == 3'd5) begin
            draining <= 1'b1;
          end else begin
            element <= element + 3'd1;
            address <= (element == 3'd2 || element == 3'd3) ? 10'd1023 : 10'd0;
          end
        end else if (descending) begin
          address <= address - 10'd1;
        end else begin
          address <= address + 10'd1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Macro ports
  // ------------------------------------------------------------------

  logic write_value;

  // Elements 1 and 3 write ones, the others zeros.
  assign write_value = element == 3'd1 || element == 3'd3;

  assign bist_en = running;

  always_comb begin
    for (int m = 0; m < SINGLE; m++) begin
      sp_men[m]             = (do_read || do_write) && selected[m];
      sp_wen[m]             = do_write && selected[m];
      sp_ren[m]             = do_read && selected[m];
      sp_addr[10*m +: 10]   = address;
      sp_data[m]            = write_value;
    end

    for (int k = 0; k < DUAL; k++) begin
      tp_a_ren[k]           = do_read && dual_range && selected[SINGLE+k];
      tp_b_wen[k]           = do_write && dual_range && selected[SINGLE+k];
      tp_a_addr[8*k +: 8]   = address[7:0];
      tp_b_addr[8*k +: 8]   = address[7:0];
      tp_data[k]            = write_value;
    end
  end

  // ------------------------------------------------------------------
  // Read compare
  // ------------------------------------------------------------------
  // A read issued in cycle c is in the wrappers' dout_q in cycle c+2.

  logic [1:0]        expect_pipe;
  logic [1:0]        dual_pipe;
  logic [9:0]        address_pipe [2];
  logic [MACROS-1:0] mismatch;

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_pipe      <= '0;
      expect_pipe     <= '0;
      dual_pipe       <= '0;
      address_pipe[0] <= '0;
      address_pipe[1] <= '0;
    end else begin
      check_pipe      <= {check_pipe[0], do_read};
      expect_pipe     <= {expect_pipe[0], element == 3'd2 || element == 3'd4};
      dual_pipe       <= {dual_pipe[0], dual_range};
      address_pipe[0] <= address;
      address_pipe[1] <= address_pipe[0];
    end
  end

  always_comb begin
    for (int m = 0; m < SINGLE; m++) begin
      mismatch[m] = sp_dout[64*m +: 64] != {64{expect_pipe[1]}};
    end

    for (int k = 0; k < DUAL; k++) begin
      mismatch[SINGLE+k] = dual_pipe[1] && tp_dout[32*k +: 32] != {32{expect_pipe[1]}};
    end
  end

  // ------------------------------------------------------------------
  // Result
  // ------------------------------------------------------------------
  // The compares are registered first, because the macros' outputs
  // reach this module from across the die.

  logic              check_q;
  logic [MACROS-1:0] mismatch_q;
  logic [9:0]        address_q;

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_q    <= 1'b0;
      mismatch_q <= '0;
      address_q  <= '0;
    end else begin
      check_q    <= check_pipe[1];
      mismatch_q <= mismatch;
      address_q  <= address_pipe[1];
    end
  end

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail      <= '0;
      fail_addr <= '0;
    end else if (start && !running) begin
      fail      <= '0;
      fail_addr <= '0;
    end else if (check_q) begin
      for (int m = 0; m < MACROS; m++) begin
        if (selected[m] && mismatch_q[m] && !fail[m]) begin
          fail[m]              <= 1'b1;
          fail_addr[10*m +: 10] <= address_q;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Clock gate
  // ------------------------------------------------------------------
  // Open from the start pulse until the last compare has reached the
  // result. The compare pipeline keeps stale data while it is closed,
  // which is read only behind its check flags.

  kws_clock_gate u_gate (
    .clk         (clk),
    .enable      (start || running || (check_pipe != 2'b00) || check_q),
    .test_enable (test_enable),
    .gclk        (test_clk)
  );

endmodule
