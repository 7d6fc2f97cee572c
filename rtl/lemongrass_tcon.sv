module lemongrass_tcon (
  input  wire        CLK,
  input  wire        RST_N,
  input  wire        TEST_MODE,
  input  wire        SCAN_EN,
  input  wire        LCLK,
  input  wire [26:0] LINK_SYM,
  input  wire        LINK_LOCK,
  input  wire        RCLK,
  input  wire        RING_IN,
  output wire        RING_OUT,
  output wire        IRQ,
  output wire        PCLK,
  output wire [15:0] PIX,
  output wire        DE,
  output wire        HSYNC,
  output wire        VSYNC
);
  wire        clk;
  wire        rst_n;
  wire        test_mode;
  wire        scan_en;
  wire        lclk;
  wire [26:0] link_sym;
  wire        link_lock;
  wire        rclk;
  wire        ring_in;
  wire        ring_out;
  wire        irq;
  wire        pclk;
  wire [15:0] pix;
  wire        de;
  wire        hsync;
  wire        vsync;

  // west
  (* keep *) sg13g2_IOPadIn u_pad_lclk (.pad(LCLK), .p2c(lclk));
  for (genvar bit_index = 0; bit_index < 27; bit_index++) begin : g_pad_link_sym
    (* keep *) sg13g2_IOPadIn u_pad (.pad(LINK_SYM[bit_index]), .p2c(link_sym[bit_index]));
  end
  (* keep *) sg13g2_IOPadIn u_pad_link_lock (.pad(LINK_LOCK), .p2c(link_lock));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();

  // east
  (* keep *) sg13g2_IOPadOut30mA u_pad_pclk (.pad(PCLK), .c2p(pclk));
  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_pad_pix
    (* keep *) sg13g2_IOPadOut30mA u_pad (.pad(PIX[bit_index]), .c2p(pix[bit_index]));
  end
  (* keep *) sg13g2_IOPadOut30mA u_pad_de (.pad(DE), .c2p(de));
  (* keep *) sg13g2_IOPadOut30mA u_pad_hsync (.pad(HSYNC), .c2p(hsync));
  (* keep *) sg13g2_IOPadOut30mA u_pad_vsync (.pad(VSYNC), .c2p(vsync));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();

  // south
  (* keep *) sg13g2_IOPadIn u_pad_clk (.pad(CLK), .p2c(clk));
  (* keep *) sg13g2_IOPadIn u_pad_rst_n (.pad(RST_N), .p2c(rst_n));
  (* keep *) sg13g2_IOPadIn u_pad_test_mode (.pad(TEST_MODE), .p2c(test_mode));
  (* keep *) sg13g2_IOPadIn u_pad_scan_en (.pad(SCAN_EN), .p2c(scan_en));
  (* keep *) sg13g2_IOPadIn u_pad_rclk (.pad(RCLK), .p2c(rclk));
  (* keep *) sg13g2_IOPadIn u_pad_ring_in (.pad(RING_IN), .p2c(ring_in));
  (* keep *) sg13g2_IOPadOut30mA u_pad_ring_out (.pad(RING_OUT), .c2p(ring_out));
  (* keep *) sg13g2_IOPadOut30mA u_pad_irq (.pad(IRQ), .c2p(irq));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();

  // north
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();

  tcon_core u_core (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .lclk      (lclk),
    .link_sym  (link_sym),
    .link_lock (link_lock),
    .rclk      (rclk),
    .ring_in   (ring_in),
    .ring_out  (ring_out),
    .irq       (irq),
    .pclk      (pclk),
    .pix       (pix),
    .de        (de),
    .hsync     (hsync),
    .vsync     (vsync)
  );
endmodule
