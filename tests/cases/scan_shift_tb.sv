`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 6;
  localparam real HALF_PERIOD = 25.0;

  logic        clk = 1'b0;
  logic [26:0] link_sym = '0;
  wire         ring_out;
  wire         irq;
  wire         pclk;
  wire  [15:0] pix;
  wire         de;
  wire         hsync;
  wire         vsync;

  // test mode, shift enabled, reset released; the link and ring clocks stay low
  lemongrass_tcon dut (
    .CLK       (clk),
    .RST_N     (1'b1),
    .TEST_MODE (1'b1),
    .SCAN_EN   (1'b1),
    .LCLK      (1'b0),
    .LINK_SYM  (link_sym),
    .LINK_LOCK (1'b0),
    .RCLK      (1'b0),
    .RING_IN   (1'b0),
    .RING_OUT  (ring_out),
    .IRQ       (irq),
    .PCLK      (pclk),
    .PIX       (pix),
    .DE        (de),
    .HSYNC     (hsync),
    .VSYNC     (vsync)
  );

  string lengths;
  int length [CHAINS];
  int block;
  int checked [CHAINS];
  int errors [CHAINS];
  int failed;

  // a block of ones, a block of zeros, an alternating block, then ones again
  function automatic logic pattern(int index);
    if (index < block) return 1'b1;
    if (index < 2 * block) return 1'b0;
    if (index < 3 * block) return index[0] ? 1'b0 : 1'b1;
    return 1'b1;
  endfunction

  initial begin
    if (!$value$plusargs("lengths=%s", lengths) ||
        $sscanf(lengths, "%d,%d,%d,%d,%d,%d", length[0], length[1], length[2], length[3], length[4], length[5]) != CHAINS) begin
      $display("FAIL scan shift: chain lengths not given (+lengths=L0,...,L5)");
      $finish;
    end else begin
      run();
    end
  end

  task automatic run();
    block = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] > block) block = length[k];
      checked[k] = 0;
      errors[k] = 0;
    end

    // after t rising edges PIX[k] shows the bit that entered t - length[k] edges before
    for (int t = 0; t < 5 * block; t++) begin
      #(HALF_PERIOD - 10.0);
      for (int k = 0; k < CHAINS; k++) begin
        if (t >= length[k] && t - length[k] < 4 * block) begin
          checked[k]++;
          if (pix[k] !== pattern(t - length[k])) begin
            if (errors[k] < 5)
              $display("chain %0d: edge %0d shows %b, expected %b", k, t, pix[k], pattern(t - length[k]));
            errors[k]++;
          end
        end
        link_sym[k] = pattern(t);
      end
      #10.0 clk = 1'b1;
      #HALF_PERIOD clk = 1'b0;
    end

    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("%s chain %0d: %0d flops, %0d bits checked, %0d wrong",
               errors[k] || checked[k] != 4 * block ? "FAIL" : "PASS", k, length[k], checked[k], errors[k]);
      if (errors[k] || checked[k] != 4 * block) failed++;
    end
    if (failed)
      $display("FAIL scan shift: %0d of %0d chains", failed, CHAINS);
    else
      $display("PASS scan shift: %0d chains at 20 MHz", CHAINS);
    $finish;
  endtask

endmodule
