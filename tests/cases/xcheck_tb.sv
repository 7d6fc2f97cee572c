`timescale 1ns / 1ps

module xcheck_tb;

  localparam int OUTPUTS = 6;
  localparam real RESET_NS = 1000.0;
  localparam real SETTLE_NS = 1000.0;
  localparam real WATCH_NS = 4000.0;

  reg         clk = 1'b0;
  reg         lclk = 1'b0;
  reg         rclk = 1'b0;
  reg         rst_n = 1'b0;
  wire        ring_out;
  wire        irq;
  wire        pclk;
  wire [15:0] pix;
  wire        de;
  wire        hsync;
  wire        vsync;

  // functional mode with the link and ring idle
  lemongrass_tcon dut (
    .CLK       (clk),
    .RST_N     (rst_n),
    .TEST_MODE (1'b0),
    .SCAN_EN   (1'b0),
    .LCLK      (lclk),
    .LINK_SYM  (27'd0),
    .LINK_LOCK (1'b0),
    .RCLK      (rclk),
    .RING_IN   (1'b0),
    .RING_OUT  (ring_out),
    .IRQ       (irq),
    .PCLK      (pclk),
    .PIX       (pix),
    .DE        (de),
    .HSYNC     (hsync),
    .VSYNC     (vsync)
  );

  always #5.8825 clk = !clk;
  always #5.5555 lclk = !lclk;
  always #50.0 rclk = !rclk;

  wire [OUTPUTS-1:0] controls = {pclk, de, hsync, vsync, ring_out, irq};
  string names [OUTPUTS] = '{"PCLK", "DE", "HSYNC", "VSYNC", "RING_OUT", "IRQ"};
  realtime first_unknown [OUTPUTS];
  int unknown_samples [OUTPUTS];
  logic sample;
  int samples;
  int failed;

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      first_unknown[i] = -1.0;
      unknown_samples[i] = 0;
    end
    samples = 0;

    #RESET_NS rst_n = 1'b1;
    #SETTLE_NS;

    // every control output is sampled at each falling CLK edge
    while ($realtime < RESET_NS + SETTLE_NS + WATCH_NS) begin
      @(negedge clk);
      samples++;
      for (int i = 0; i < OUTPUTS; i++) begin
        // Icarus reads $isunknown of a variable bit select as 1, so the bit is copied first
        sample = controls[OUTPUTS-1-i];
        if ($isunknown(sample)) begin
          if (unknown_samples[i] == 0) first_unknown[i] = $realtime;
          unknown_samples[i]++;
        end
      end
    end

    failed = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_samples[i]) begin
        $display("FAIL %s unknown in %0d of %0d samples, first at %0.1f ns (%0.1f ns after reset)",
                 names[i], unknown_samples[i], samples, first_unknown[i], first_unknown[i] - RESET_NS);
        failed++;
      end else begin
        $display("PASS %s known in all %0d samples", names[i], samples);
      end
    end
    if (failed)
      $display("FAIL xcheck: %0d of %0d control outputs unknown after reset", failed, OUTPUTS);
    else
      $display("PASS xcheck: no control output unknown from %0.0f to %0.0f ns after reset", SETTLE_NS, SETTLE_NS + WATCH_NS);
    $finish;
  end

endmodule
