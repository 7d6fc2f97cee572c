module link_descrambler
  import tcon_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic [26:0]     symbols,
  input  logic            symbols_valid,
  input  logic            descramble_enable,

  output logic            symbol_valid,
  output logic [2:0][7:0] symbol_byte,
  output logic [2:0]      symbol_data,
  output logic [2:0]      symbol_packet,
  output logic [2:0]      symbol_line_start,
  output logic [2:0]      symbol_line_end,
  output logic [2:0]      symbol_update_end,
  output logic [2:0]      symbol_unknown
);

  localparam logic [15:0] LFSR_TAPS = 16'h0039;
  localparam logic [15:0] LFSR_SEED = 16'hFFFF;

  function automatic logic [15:0] lfsr_advance(input logic [15:0] state);
    logic [15:0] next;
    next = state;
    for (int step = 0; step < 8; step++) begin
      next = {next[14:0], 1'b0} ^ (next[15] ? LFSR_TAPS : 16'h0000);
    end
    return next;
  endfunction

  function automatic logic [7:0] lfsr_key(input logic [15:0] state);
    logic [15:0] next;
    logic [7:0]  key;
    next = state;
    for (int step = 0; step < 8; step++) begin
      key[step] = next[15];
      next = {next[14:0], 1'b0} ^ (next[15] ? LFSR_TAPS : 16'h0000);
    end
    return key;
  endfunction

  logic [15:0]     lfsr;
  logic [15:0]     lfsr_next;
  logic [2:0][7:0] key;
  logic [2:0][7:0] raw_byte;
  logic [2:0]      raw_control;
  logic [2:0]      raw_reset;

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      raw_byte[slot] = symbols[9*slot +: 8];
      raw_control[slot] = symbols[9*slot + 8];
      raw_reset[slot] = raw_control[slot] && (raw_byte[slot] == K_SR);
    end
  end

  // keystream for the three symbols, with SR restarting the sequence
  always_comb begin
    lfsr_next = lfsr;
    for (int slot = 0; slot < 3; slot++) begin
      key[slot] = lfsr_key(lfsr_next);
      lfsr_next = raw_reset[slot] ? LFSR_SEED : lfsr_advance(lfsr_next);
    end
  end

  // symbols of a cycle without lock are discarded and do not advance the sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr <= LFSR_SEED;
      symbol_valid <= 1'b0;
      symbol_data <= '0;
      symbol_packet <= '0;
      symbol_line_start <= '0;
      symbol_line_end <= '0;
      symbol_update_end <= '0;
      symbol_unknown <= '0;
    end else begin
      symbol_valid <= symbols_valid;
      if (symbols_valid) begin
        lfsr <= lfsr_next;
      end
      for (int slot = 0; slot < 3; slot++) begin
        symbol_data[slot] <= !raw_control[slot];
        symbol_packet[slot] <= raw_control[slot] && (raw_byte[slot] == K_SS);
        symbol_line_start[slot] <= raw_control[slot] && (raw_byte[slot] == K_LS);
        symbol_line_end[slot] <= raw_control[slot] && (raw_byte[slot] == K_LE);
        symbol_update_end[slot] <= raw_control[slot] && (raw_byte[slot] == K_EU);
        symbol_unknown[slot] <= raw_control[slot] && !(raw_byte[slot] inside {K_SR, K_FILL, K_SS, K_LS, K_LE, K_EU});
      end
    end
  end

  // data bytes
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      symbol_byte[slot] <= raw_byte[slot] ^ ((descramble_enable && !raw_control[slot]) ? key[slot] : 8'h00);
    end
  end

endmodule
