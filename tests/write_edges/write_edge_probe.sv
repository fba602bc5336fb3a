// ------------------------------------------------------------------
// write_edge_probe.sv    Clk edge of the wake fall after WAKE writes
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module write_edge_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       spi_sck,
  input logic       spi_cs_n,
  input logic       spi_mosi,
  input logic [3:0] wake
);

  import kws_tb_pkg::REG_WAKE;

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam int         BYTE_END_RISE = 40;
  localparam int         WINDOW_EDGES  = 16;

  // Counting rule, for the report
  initial begin
    $display("WRITE EDGE RULE byte end: rising SCK edge %0d of a transaction, the end of its data byte",
             BYTE_END_RISE);
    $display("WRITE EDGE RULE edge 1: the first rising clk edge later than the byte end (one at the byte end is 0)");
    $display("WRITE EDGE RULE edge N: a wake[0] fall with N rising clk edges in (byte end, fall], up to edge %0d",
             WINDOW_EDGES);
  end

  // ================================================================
  // Transaction decode
  // ================================================================

  int          sck_rises = 0;
  logic [7:0]  shift;
  logic [7:0]  command;
  logic [23:0] address;
  logic [7:0]  data;

  // Window of one write, from its byte end
  bit      window_open = 1'b0;
  bit      longer;
  bit      reset_seen;
  realtime byte_end;
  realtime first_edge;
  realtime fall_time;
  logic    pin_at_end;
  int      edges;
  int      fall_edge;

  always @(negedge spi_cs_n)
    sck_rises = 0;

  always @(posedge spi_sck) begin
    if (spi_cs_n === 1'b0) begin
      sck_rises++;
      shift = {shift[6:0], spi_mosi};
      if (sck_rises % 8 == 0)
        case (sck_rises / 8)
          1:       command = shift;
          2, 3, 4: address = {address[15:0], shift};
          5:       data = shift;
          default: ;
        endcase

      if (sck_rises == BYTE_END_RISE && command == COMMAND_WRITE && address == REG_WAKE) begin
        if (window_open)
          close_window();
        window_open = 1'b1;
        longer      = 1'b0;
        reset_seen  = !rst_n;
        byte_end    = $realtime;
        pin_at_end  = wake[0];
        edges       = 0;
        fall_edge   = -1;
      end

      // A longer write from WAKE on is not a one-byte write
      if (sck_rises == BYTE_END_RISE + 1 && window_open && $realtime > byte_end)
        longer = 1'b1;
    end
  end

  // ================================================================
  // Clk edges and the fall
  // ================================================================

  // The window closes on the edge after the last one it counts, so a
  // fall on edge WINDOW_EDGES itself is still taken.
  always @(posedge clk) begin
    if (window_open && $realtime > byte_end) begin
      if (edges == WINDOW_EDGES) begin
        close_window();
      end
      else begin
        edges++;
        if (edges == 1)
          first_edge = $realtime;
      end
    end
  end

  always @(negedge rst_n)
    if (window_open)
      reset_seen = 1'b1;

  logic wake_last = 1'b0;

  always @(wake[0]) begin
    if (window_open && fall_edge < 0 && wake_last === 1'b1 && wake[0] === 1'b0 && $realtime > byte_end) begin
      fall_edge = edges;
      fall_time = $realtime;
    end
    wake_last = wake[0];
  end

  // ================================================================
  // Lines and counts
  // ================================================================

  int writes       = 0;
  int edge_4       = 0;
  int edge_5       = 0;
  int edge_other   = 0;
  int no_fall      = 0;
  int in_reset     = 0;
  int longer_count = 0;

  function automatic string fall_text();
    if (reset_seen)
      return "reset";
    if (fall_edge < 0)
      return "none";
    return $sformatf("%0d fall_ns %0.3f", fall_edge, fall_time - byte_end);
  endfunction

  task automatic close_window();
    window_open = 1'b0;
    if (longer) begin
      longer_count++;
      return;
    end
    writes++;
    if (reset_seen)
      in_reset++;
    else if (fall_edge < 0)
      no_fall++;
    else if (fall_edge == 4)
      edge_4++;
    else if (fall_edge == 5)
      edge_5++;
    else
      edge_other++;
    $display("WRITE EDGE write %0d end_ns %0.3f data %02h pin %b edge1_ns %0.3f fall %s",
             writes, byte_end, data, pin_at_end, first_edge - byte_end, fall_text());
  endtask

  // A window still open at the end is reported as cut
  final begin
    if (window_open)
      $display("WRITE EDGE CUT write at end_ns %0.3f: the run ended %0d clk edges after its byte end",
               byte_end, edges);
    $display("WRITE EDGE SUMMARY writes %0d edge4 %0d edge5 %0d other %0d none %0d reset %0d longer %0d",
             writes, edge_4, edge_5, edge_other, no_fall, in_reset, longer_count);
  end

endmodule

bind kws_tb write_edge_probe u_write_edge_probe (
  .clk      (clk),
  .rst_n    (rst_n),
  .spi_sck  (spi_sck),
  .spi_cs_n (spi_cs_n),
  .spi_mosi (spi_mosi),
  .wake     (wake)
);
