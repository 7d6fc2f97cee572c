module frame_sram (
  input  logic        clk,
  input  logic        mem_enable,
  input  logic        write_enable,
  input  logic        read_enable,
  input  logic [10:0] addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data,
  input  logic        bist_enable,
  input  logic        bist_mem_enable,
  input  logic        bist_write_enable,
  input  logic        bist_read_enable,
  input  logic [10:0] bist_addr,
  input  logic        bist_data
);

  // both ports run on the band clock
  RM_IHPSG13_1P_2048x64_c2_bm_bist u_sram (
    .A_CLK(clk),
    .A_MEN(mem_enable),
    .A_WEN(write_enable),
    .A_REN(read_enable),
    .A_ADDR(addr),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(read_data),
    .A_BM(write_mask),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_enable),
    .A_BIST_MEN(bist_mem_enable),
    .A_BIST_WEN(bist_write_enable),
    .A_BIST_REN(bist_read_enable),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN({64{bist_data}}),
    .A_BIST_BM({64{1'b1}})
  );

endmodule
