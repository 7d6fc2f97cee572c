module header_ecc (
  input  logic [63:0] header_in,
  input  logic [7:0]  check_in,
  output logic [63:0] header_out,
  output logic        corrected,
  output logic        uncorrectable
);

  typedef logic [6:0] position_table_t [64];

  // codeword positions of the header bits, skipping the powers of two
  function automatic position_table_t data_positions();
    position_table_t table_out;
    int position;
    position = 3;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      if ((position & (position - 1)) == 0) begin
        position = position + 1;
      end
      table_out[bit_index] = 7'(position);
      position = position + 1;
    end
    return table_out;
  endfunction

  localparam position_table_t POSITION = data_positions();

  logic [6:0] syndrome;
  logic       parity_odd;

  always_comb begin
    syndrome = check_in[6:0];
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      syndrome = syndrome ^ (header_in[bit_index] ? POSITION[bit_index] : 7'd0);
    end
  end

  assign parity_odd = ^{header_in, check_in};
  assign corrected = parity_odd && (syndrome <= 7'd71);
  assign uncorrectable = parity_odd ? (syndrome > 7'd71) : (syndrome != 7'd0);

  always_comb begin
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      header_out[bit_index] = header_in[bit_index] ^ (parity_odd && (syndrome == POSITION[bit_index]));
    end
  end

endmodule
