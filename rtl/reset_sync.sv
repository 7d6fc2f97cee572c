module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  input  logic rst_n_test,
  output logic rst_n
);

  logic clear_n;
  logic stage1;
  logic stage2;

  // the stages themselves follow RST_N under test_mode, so a soft reset bit
  // loaded by a shift pattern cannot clear them in the middle of a chain
  assign clear_n = test_mode ? rst_n_test : rst_n_async;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n = test_mode ? rst_n_test : stage2;

endmodule
