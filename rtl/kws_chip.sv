// ------------------------------------------------------------------
// kws_chip.sv    Neman-KWS pad ring and core
// ------------------------------------------------------------------

module kws_chip (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        spi_sck,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire  [3:0] wake,
  input  wire        jtag_tck,
  input  wire        jtag_trst_n,
  input  wire        jtag_tms,
  input  wire        jtag_tdi,
  output wire        jtag_tdo,
  input  wire  [7:0] scan_in,
  input  wire        scan_en,
  input  wire        test_mode,
  output wire  [7:0] scan_out
);

  logic       core_clk;
  logic       core_rst_n;
  logic       core_spi_sck;
  logic       core_spi_cs_n;
  logic       core_spi_mosi;
  logic       core_spi_miso;
  logic       core_spi_miso_en;
  logic [3:0] core_wake;
  logic       core_jtag_tck;
  logic       core_jtag_trst_n;
  logic       core_jtag_tms;
  logic       core_jtag_tdi;
  logic       core_jtag_tdo;
  logic       core_jtag_tdo_en;
  logic [7:0] core_scan_in;
  logic       core_scan_en;
  logic       core_test_mode;
  logic [7:0] core_scan_out;

  // ------------------------------------------------------------------
  // North: SPI and wake
  // ------------------------------------------------------------------

  sg13g2_IOPadIn u_pad_spi_sck (
    .pad (spi_sck),
    .p2c (core_spi_sck)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (core_spi_cs_n)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (core_spi_mosi)
  );

  sg13g2_IOPadTriOut16mA u_pad_spi_miso (
    .pad    (spi_miso),
    .c2p    (core_spi_miso),
    .c2p_en (core_spi_miso_en)
  );

  sg13g2_IOPadOut16mA u_pad_wake_0 (
    .pad (wake[0]),
    .c2p (core_wake[0])
  );

  sg13g2_IOPadOut16mA u_pad_wake_1 (
    .pad (wake[1]),
    .c2p (core_wake[1])
  );

  sg13g2_IOPadOut16mA u_pad_wake_2 (
    .pad (wake[2]),
    .c2p (core_wake[2])
  );

  sg13g2_IOPadOut16mA u_pad_wake_3 (
    .pad (wake[3]),
    .c2p (core_wake[3])
  );

  // ------------------------------------------------------------------
  // West: test access port and chip reset
  // ------------------------------------------------------------------

  sg13g2_IOPadIn u_pad_jtag_tck (
    .pad (jtag_tck),
    .p2c (core_jtag_tck)
  );

  sg13g2_IOPadIn u_pad_jtag_trst_n (
    .pad (jtag_trst_n),
    .p2c (core_jtag_trst_n)
  );

  sg13g2_IOPadIn u_pad_jtag_tms (
    .pad (jtag_tms),
    .p2c (core_jtag_tms)
  );

  sg13g2_IOPadIn u_pad_jtag_tdi (
    .pad (jtag_tdi),
    .p2c (core_jtag_tdi)
  );

  sg13g2_IOPadTriOut4mA u_pad_jtag_tdo (
    .pad    (jtag_tdo),
    .c2p    (core_jtag_tdo),
    .c2p_en (core_jtag_tdo_en)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (core_rst_n)
  );

  // ------------------------------------------------------------------
  // South: clock and scan
  // ------------------------------------------------------------------

  sg13g2_IOPadIn u_pad_clk (
    .pad (clk),
    .p2c (core_clk)
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_0 (
    .pad (scan_in[0]),
    .p2c (core_scan_in[0])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_1 (
    .pad (scan_in[1]),
    .p2c (core_scan_in[1])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_2 (
    .pad (scan_in[2]),
    .p2c (core_scan_in[2])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_3 (
    .pad (scan_in[3]),
    .p2c (core_scan_in[3])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_4 (
    .pad (scan_in[4]),
    .p2c (core_scan_in[4])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_5 (
    .pad (scan_in[5]),
    .p2c (core_scan_in[5])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_6 (
    .pad (scan_in[6]),
    .p2c (core_scan_in[6])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_7 (
    .pad (scan_in[7]),
    .p2c (core_scan_in[7])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (core_scan_en)
  );

  (* keep *) sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (core_test_mode)
  );

  sg13g2_IOPadOut4mA u_pad_scan_out_0 (
    .pad (scan_out[0]),
    .c2p (core_scan_out[0])
  );

  sg13g2_IOPadOut4mA u_pad_scan_out_1 (
    .pad (scan_out[1]),
    .c2p (core_scan_out[1])
  );

  sg13g2_IOPadOut4mA u_pad_scan_out_2 (
    .pad (scan_out[2]),
    .c2p (core_scan_out[2])
  );

  sg13g2_IOPadOut4mA u_pad_scan_out_3 (
    .pad (scan_out[3]),
    .c2p (core_scan_out[3])
  );

  sg13g2_IOPadOut4mA u_pad_scan_out_4 (
    .pad (scan_out[4]),
    .c2p (core_scan_out[4])
  );

  sg13g2_IOPadOut4mA u_pad_scan_out_5 (
    .pad (scan_out[5]),
    .c2p (core_scan_out[5])
  );

  sg13g2_IOPadOut4mA u_pad_scan_out_6 (
    .pad (scan_out[6]),
    .c2p (core_scan_out[6])
  );

  sg13g2_IOPadOut4mA u_pad_scan_out_7 (
    .pad (scan_out[7]),
    .c2p (core_scan_out[7])
  );

  // ------------------------------------------------------------------
  // Supplies
  // ------------------------------------------------------------------

  // The supply pins of every pad are joined by the ring in the layout.

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_3 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_4 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_5 ();

  (* keep *) sg13g2_IOPadVss u_pad_vss_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_3 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_4 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_5 ();

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_3 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_4 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_5 ();

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_3 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_4 ();

  // ------------------------------------------------------------------
  // Core
  // ------------------------------------------------------------------

  kws_core u_core (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .spi_sck     (core_spi_sck),
    .spi_cs_n    (core_spi_cs_n),
    .spi_mosi    (core_spi_mosi),
    .spi_miso    (core_spi_miso),
    .spi_miso_en (core_spi_miso_en),
    .jtag_tck    (core_jtag_tck),
    .jtag_trst_n (core_jtag_trst_n),
    .jtag_tms    (core_jtag_tms),
    .jtag_tdi    (core_jtag_tdi),
    .jtag_tdo    (core_jtag_tdo),
    .jtag_tdo_en (core_jtag_tdo_en),
    .wake        (core_wake),
    .scan_in     (core_scan_in),
    .scan_en     (core_scan_en),
    .test_mode   (core_test_mode),
    .scan_out    (core_scan_out)
  );

endmodule
