module RM_IHPSG13_1P_2048x64_c2_bm_bist (
    A_CLK,
    A_MEN,
    A_WEN,
    A_REN,
    A_ADDR,
    A_DIN,
    A_DLY,
    A_DOUT,
    A_BM,
    A_BIST_CLK,
    A_BIST_EN,
    A_BIST_MEN,
    A_BIST_WEN,
    A_BIST_REN,
    A_BIST_ADDR,
    A_BIST_DIN,
    A_BIST_BM
);

  input A_CLK;
  input A_MEN;
  input A_WEN;
  input A_REN;
  input [10:0] A_ADDR;
  input [63:0] A_DIN;
  input A_DLY;
  output [63:0] A_DOUT;
  input [63:0] A_BM;
  input A_BIST_CLK;
  input A_BIST_EN;
  input A_BIST_MEN;
  input A_BIST_WEN;
  input A_BIST_REN;
  input [10:0] A_BIST_ADDR;
  input [63:0] A_BIST_DIN;
  input [63:0] A_BIST_BM;

  logic [63:0] memory [0:2047];
  logic [63:0] read_data;
  int band;

  assign A_DOUT = read_data;

  // the band number comes from the instance path (g_band[B]), or from the order of elaboration
  initial begin
    band = tb_pkg::band_from_path($sformatf("%m"));
    if (band < 0) begin
      band = tb_pkg::unnamed_macros % tb_pkg::BANDS;
      tb_pkg::unnamed_macros++;
      $display("note: macro %m has no band in its path, taken as band %0d", band);
    end
    for (int address = 0; address < 2048; address++)
      memory[address] = {$urandom, $urandom};
    read_data = {$urandom, $urandom};
  end

  function automatic logic [63:0] with_fault(input logic [63:0] word, input int address);
    logic [63:0] result;
    result = word;
    if (tb_pkg::fault_macro == band && tb_pkg::fault_address == address)
      result[tb_pkg::fault_bit] = tb_pkg::fault_value;
    return result;
  endfunction

  // march C- order checker
  int march_element;
  int march_index;
  int march_step;
  int first_direction;
  int last_direction;

  function automatic void march_fail(input string text);
    if (tb_pkg::march_errors[band] == 0)
      $display("%t: macro %0d march order: %s (element %0d, word %0d, step %0d)", $realtime, band, text,
               march_element, march_index, march_step);
    tb_pkg::march_errors[band]++;
  endfunction

  function automatic void march_reset();
    march_element = 0;
    march_index = 0;
    march_step = 0;
    first_direction = 0;
    last_direction = 0;
  endfunction

  function automatic void march_check(input bit write, input bit [10:0] address, input logic [63:0] data,
                                      input logic [63:0] mask);
    int direction;
    int steps;
    bit expect_write;
    bit expect_ones;
    int expected_address;

    tb_pkg::march_operations[band]++;
    if (march_element > 5) begin
      march_fail("access after the last element");
      return;
    end

    steps = (march_element == 0 || march_element == 5) ? 1 : 2;
    case (march_element)
      0: begin expect_write = 1'b1; expect_ones = 1'b0; end
      1: begin expect_write = (march_step == 1); expect_ones = (march_step == 1); end
      2: begin expect_write = (march_step == 1); expect_ones = (march_step == 0); end
      3: begin expect_write = (march_step == 1); expect_ones = (march_step == 1); end
      4: begin expect_write = (march_step == 1); expect_ones = (march_step == 0); end
      default: begin expect_write = 1'b0; expect_ones = 1'b0; end
    endcase

    // elements 0 and 5 may run either way, decided by their first word
    if (march_element == 0 || march_element == 5) begin
      if (march_index == 0) begin
        if (address == 11'd0)
          direction = 1;
        else if (address == 11'd2047)
          direction = -1;
        else
          direction = 1;
        if (march_element == 0)
          first_direction = direction;
        else
          last_direction = direction;
      end
      direction = (march_element == 0) ? first_direction : last_direction;
    end else begin
      direction = (march_element <= 2) ? 1 : -1;
    end
    expected_address = (direction > 0) ? march_index : 2047 - march_index;

    if (write != expect_write)
      march_fail(write ? "write where a read is due" : "read where a write is due");
    else if (address != expected_address[10:0])
      march_fail($sformatf("address %0d where %0d is due", address, expected_address));
    else if (write && data !== (expect_ones ? {64{1'b1}} : 64'd0))
      march_fail($sformatf("write data %h", data));
    else if (write && mask !== {64{1'b1}})
      march_fail("bit mask not all ones");

    march_step++;
    if (march_step == steps) begin
      march_step = 0;
      march_index++;
      if (march_index == 2048) begin
        march_index = 0;
        march_element++;
        if (march_element == 6)
          tb_pkg::march_completed[band]++;
      end
    end
  endfunction

  task automatic access(input logic enable, input logic write, input logic read, input logic [10:0] address,
                        input logic [63:0] data, input logic [63:0] mask, input bit bist);
    logic [63:0] word;
    tb_pkg::macro_access_t entry;
    if (enable !== 1'b1 || (write !== 1'b1 && read !== 1'b1))
      return;
    if (bist)
      march_check(write === 1'b1, address, data, mask);
    if (write === 1'b1) begin
      word = with_fault((memory[address] & ~mask) | (data & mask), address);
      memory[address] = word;
      if (read === 1'b1) begin
        read_data <= word;
        if (tb_pkg::checks_enabled)
          $error("macro %0d: write-through at word %0d", band, address);
      end
    end else begin
      word = with_fault(memory[address], address);
      read_data <= word;
    end
    if (!bist && tb_pkg::log_enable) begin
      entry.time_ns = $realtime;
      entry.write = (write === 1'b1);
      entry.address = address;
      entry.data = word;
      tb_pkg::access_log[band].push_back(entry);
    end
  endtask

  // datasheet rule: no access in the cycle before and the cycle after A_BIST_EN changes, so
  // A_MEN and A_BIST_MEN must be low at the edge that launches the change and at the next edge
  realtime last_edge_ns = -1.0e9;
  bit last_edge_enabled = 1'b0;
  realtime change_ns = -1.0e9;
  logic bist_enable_seen = 1'b0;

  // the port is chosen by A_BIST_EN as sampled at the clock edge
  always @(posedge A_CLK) begin
    if (A_BIST_EN === 1'b0)
      access(A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM, 1'b0);
  end

  always @(posedge A_BIST_CLK) begin
    if (A_BIST_EN === 1'b1)
      access(A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM, 1'b1);
  end

  always @(posedge A_CLK or posedge A_BIST_CLK) begin
    bit enabled;
    if ($realtime != last_edge_ns) begin
      enabled = (A_MEN === 1'b1) || (A_BIST_MEN === 1'b1);
      if (tb_pkg::checks_enabled && enabled && ($realtime - change_ns) < 1.5 * tb_pkg::clk_period_ns) begin
        tb_pkg::guard_violations++;
        $error("macro %0d: memory enabled in the cycle after A_BIST_EN changed", band);
      end
      last_edge_ns = $realtime;
      last_edge_enabled = enabled;
    end
  end

  always @(A_BIST_EN) begin
    if (tb_pkg::checks_enabled && A_BIST_EN !== bist_enable_seen && (A_BIST_EN === 1'b0 || A_BIST_EN === 1'b1)) begin
      if (last_edge_enabled && ($realtime - last_edge_ns) < 0.5 * tb_pkg::clk_period_ns) begin
        tb_pkg::guard_violations++;
        $error("macro %0d: memory enabled in the cycle before A_BIST_EN changed", band);
      end
      change_ns = $realtime;
      if (A_BIST_EN === 1'b1) begin
        if (tb_pkg::bist_rises == 0)
          tb_pkg::bist_first_rise_ns = $realtime;
        tb_pkg::bist_rises++;
        tb_pkg::bist_enabled_count++;
        march_reset();
      end else begin
        tb_pkg::bist_falls++;
        if (tb_pkg::bist_enabled_count > 0)
          tb_pkg::bist_enabled_count--;
        tb_pkg::bist_last_fall_ns = $realtime;
      end
    end
    bist_enable_seen = A_BIST_EN;
  end

endmodule
