// ------------------------------------------------------------------
// spi_slave.sv    SPI mode 0 target and byte bus
// ------------------------------------------------------------------

module spi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sck_rst_n,
  input  logic        test_mode,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_en,
  output logic        bus_req,
  output logic        bus_we,
  output logic [23:0] bus_addr,
  output logic [7:0]  bus_wdata,
  input  logic        bus_ack,
  input  logic [7:0]  bus_rdata
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ  = 8'h03;

  // Held bytes and toggles of both crossings
  logic       rx_toggle;
  logic [7:0] rx_byte;
  logic       rx_first;
  logic       reply_toggle;
  logic [7:0] reply_byte;

  // ==================================================================
  // SCK domain
  // ==================================================================

  // ------------------------------------------------------------------
  // Transaction reset
  // ------------------------------------------------------------------
  // Chip select high clears the bit counter, the shifters and the MISO
  // enable. In test mode only the chip reset acts, so that scan
  // controls every flop.

  logic session_rst_n;
  logic selected_rst_n;

  assign selected_rst_n = sck_rst_n && !spi_cs_n;

  kws_reset_mux u_session_reset (
    .functional_rst_n (selected_rst_n),
    .test_rst_n       (sck_rst_n),
    .test_mode        (test_mode),
    .rst_n            (session_rst_n)
  );

  // ------------------------------------------------------------------
  // Framing
  // ------------------------------------------------------------------
  // Chip select high sets this flop and the chip reset clears it, with
  // the set winning as in the kit's set-and-clear flop. After a reset
  // that ends in mid-transfer it stays clear until chip select rises, so
  // no byte of that transfer is taken as the start of a transaction.
  // The CLK side never sees the pin itself, whose budget counts from SCK.

  logic framed;
  logic framed_set_n;

  assign framed_set_n = test_mode || !spi_cs_n;

  kws_set_clear_flop u_framed (
    .clk     (spi_sck),
    .set_n   (framed_set_n),
    .reset_n (sck_rst_n),
    .d       (framed),
    .q       (framed)
  );

  // ------------------------------------------------------------------
  // Receive
  // ------------------------------------------------------------------

  logic [2:0] bit_count;
  logic [2:0] byte_count;
  logic [6:0] rx_shift;
  logic       byte_end;

  assign byte_end = bit_count == 3'd7;

  always_ff @(posedge spi_sck or negedge session_rst_n) begin
    if (!session_rst_n) begin
      bit_count  <= '0;
      byte_count <= '0;
      rx_shift   <= '0;
    end else begin
      bit_count <= bit_count + 3'd1;
      rx_shift  <= {rx_shift[5:0], spi_mosi};
      if (byte_end && byte_count != 3'd4) begin
        byte_count <= byte_count + 3'd1;
      end
    end
  end

  always_ff @(posedge spi_sck or negedge sck_rst_n) begin
    if (!sck_rst_n) begin
      rx_byte   <= '0;
      rx_first  <= 1'b0;
      rx_toggle <= 1'b0;
    end else if (byte_end) begin
      rx_byte   <= {rx_shift, spi_mosi};
      rx_first  <= byte_count == 3'd0 && framed;
      rx_toggle <= !rx_toggle;
    end
  end

  // ------------------------------------------------------------------
  // Transmit
  // ------------------------------------------------------------------
  // The reply byte is taken at the last rising edge of each byte, after
  // its toggle has passed the synchronizer. Replies that arrive before
  // the dummy byte ends are stale and are only acknowledged.

  logic       reply_toggle_sync;
  logic       reply_taken;
  logic       reply_new;
  logic [7:0] tx_shift;

  kws_sync u_reply_sync (
    .clk   (spi_sck),
    .rst_n (sck_rst_n),
    .d     (reply_toggle),
    .q     (reply_toggle_sync)
  );

  assign reply_new = reply_toggle_sync != reply_taken;

  always_ff @(posedge spi_sck or negedge sck_rst_n) begin
    if (!sck_rst_n) begin
      reply_taken <= 1'b0;
    end else if (byte_end) begin
      reply_taken <= reply_toggle_sync;
    end
  end

  always_ff @(posedge spi_sck or negedge session_rst_n) begin
    if (!session_rst_n) begin
      tx_shift <= '0;
    end else if (byte_end) begin
      tx_shift <= (reply_new && byte_count == 3'd4) ? reply_byte : 8'h00;
    end else begin
      tx_shift <= {tx_shift[6:0], 1'b0};
    end
  end

  // ------------------------------------------------------------------
  // MISO
  // ------------------------------------------------------------------
  // Both flops change on the falling edge of SCK, built as rising-edge
  // flops on the inverted clock.

  logic sck_inverted;
  logic read_enable;

  assign sck_inverted = !spi_sck;

  always_ff @(posedge sck_inverted or negedge session_rst_n) begin
    if (!session_rst_n) begin
      spi_miso    <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      spi_miso <= tx_shift[7];
      if (byte_count == 3'd1 && rx_byte == COMMAND_READ && framed) begin
        read_enable <= 1'b1;
      end
    end
  end

  // Chip select reaches the enable without a flop. The interface keeps
  // MISO idle for the whole command byte, which gives this path its
  // timing exception.
  assign spi_miso_en = read_enable && !spi_cs_n;

  // ==================================================================
  // CLK domain
  // ==================================================================

  // ------------------------------------------------------------------
  // Crossings
  // ------------------------------------------------------------------

  logic rx_toggle_sync;
  logic rx_seen;
  logic byte_event;

  kws_sync u_rx_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rx_toggle),
    .q     (rx_toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_seen <= 1'b0;
    end else begin
      rx_seen <= rx_toggle_sync;
    end
  end

  assign byte_event = rx_toggle_sync != rx_seen;

  // ------------------------------------------------------------------
  // Transaction decode
  // ------------------------------------------------------------------
  // Bytes 0 to 3 hold the command and the address, byte 4 is the first
  // data byte of a write or the dummy byte of a read.

  logic [2:0] header_count;
  logic       write_command;
  logic       read_command;
  logic       issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_count  <= '0;
      write_command <= 1'b0;
      read_command  <= 1'b0;
    end else if (byte_event && rx_first) begin
      header_count  <= 3'd1;
      write_command <= rx_byte == COMMAND_WRITE;
      read_command  <= rx_byte == COMMAND_READ;
    end else if (byte_event && header_count != 3'd0 && header_count != 3'd5) begin
      header_count <= header_count + 3'd1;
    end
  end

  // Reads fetch one byte ahead, from the last address byte on.
  assign issue = byte_event && !rx_first && ((read_command && header_count >= 3'd3)
                                          || (write_command && header_count >= 3'd4));

  // ------------------------------------------------------------------
  // Byte bus
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_req   <= 1'b0;
      bus_we    <= 1'b0;
      bus_addr  <= '0;
      bus_wdata <= '0;
    end else begin
      bus_req <= issue;

      if (byte_event && !rx_first && header_count >= 3'd1 && header_count <= 3'd3) begin
        bus_addr <= {bus_addr[15:0], rx_byte};
      end

      // The first write goes to the address as sent, every later
      // access to the next one.
      if (issue) begin
        bus_we    <= write_command;
        bus_wdata <= rx_byte;
        if (header_count >= 3'd4 && !(write_command && header_count == 3'd4)) begin
          bus_addr <= bus_addr + 24'd1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Reply
  // ------------------------------------------------------------------
  // A read fetches one byte more than the host takes. The SCK side
  // drops that reply at the end of the next command byte.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_byte   <= '0;
      reply_toggle <= 1'b0;
    end else if (bus_ack && !bus_we) begin
      reply_byte   <= bus_rdata;
      reply_toggle <= !reply_toggle;
    end
  end

endmodule
