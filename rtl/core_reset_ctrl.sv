module core_reset_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       core_reset_request,
  output logic       core_reset,
  output logic       pclk,
  output logic [2:0] pclk_phase
);

  logic request;

  bit_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_reset_request),
    .q     (request)
  );

  // the core is held from the start of phase 4 until the start of phase 4 after the request
  // clears. core_reset drops two edges earlier because the core's reset synchronizer delays the
  // release by two edges. core_held gates PCLK and changes only at the start of phase 4, so
  // every PCLK pulse is four cycles wide
  logic core_held;
  logic enter_edge;
  logic release_edge;

  assign enter_edge = pclk_phase == 3'd3;
  assign release_edge = pclk_phase == 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pclk_phase <= '0;
      pclk <= 1'b0;
      core_reset <= 1'b1;
      core_held <= 1'b1;
    end else begin
      pclk_phase <= pclk_phase + 3'd1;

      if (pclk_phase == 3'd7) begin
        pclk <= !core_held;
      end else if (pclk_phase == 3'd3) begin
        pclk <= 1'b0;
      end

      if (enter_edge && !core_held && request) begin
        core_reset <= 1'b1;
        core_held <= 1'b1;
      end else if (enter_edge && !core_reset) begin
        core_held <= 1'b0;
      end

      if (release_edge && core_reset && !request) begin
        core_reset <= 1'b0;
      end
    end
  end

endmodule
