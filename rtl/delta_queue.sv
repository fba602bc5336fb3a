// ------------------------------------------------------------------
// delta_queue.sv    Column queue between encoder and engine
// ------------------------------------------------------------------

module delta_queue #(
  parameter int WIDTH = 19,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             flush,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
);

  localparam int PTR_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]    entries [DEPTH];
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS:0]   count;
  logic                do_push;
  logic                do_pop;

  assign empty   = (count == '0);
  assign full    = (count == (PTR_BITS + 1)'(DEPTH));
  assign head    = entries[read_ptr];
  assign do_push = push && !full;
  assign do_pop  = pop && !empty;

  // Clock gate
  logic queue_clk;

  kws_clock_gate u_gate (
    .clk         (clk),
    .enable      (push || pop || flush),
    .test_enable (test_enable),
    .gclk        (queue_clk)
  );

  // Pointers and fill level
  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else if (flush) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (do_push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (do_pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (do_push && !do_pop) begin
        count <= count + 1'b1;
      end else if (do_pop && !do_push) begin
        count <= count - 1'b1;
      end
    end
  end

  // Storage
  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        entries[i] <= '0;
      end
    end else if (do_push) begin
      entries[write_ptr] <= push_data;
    end
  end

endmodule
