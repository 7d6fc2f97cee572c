// the macro model and the bench both list this file, so it is compiled once behind a guard
`ifndef TCON_TB_PKG_SV
`define TCON_TB_PKG_SV

package tb_pkg;

  localparam int BANDS = 10;
  localparam int MACRO_WORDS = 2048;

  typedef struct {
    realtime time_ns;
    bit write;
    bit [10:0] address;
    bit [63:0] data;
  } macro_access_t;

  // planted fault, none while fault_macro is negative
  int fault_macro = -1;
  int fault_address = 0;
  int fault_bit = 0;
  bit fault_value = 1'b0;

  // set by the bench once RST_N has acted, so random starts are not judged
  bit checks_enabled = 1'b0;
  real clk_period_ns = 11.765;

  // functional accesses, written data is the stored word after the write
  bit log_enable = 1'b0;
  macro_access_t access_log[int][$];

  // A_BIST_EN edges over all macros
  int bist_rises = 0;
  int bist_falls = 0;
  int bist_enabled_count = 0;
  realtime bist_first_rise_ns = 0.0;
  realtime bist_last_fall_ns = 0.0;
  int guard_violations = 0;

  // March C- order as seen on the BIST port of each macro
  int march_errors[BANDS];
  int march_operations[BANDS];
  int march_completed[BANDS];

  int unnamed_macros = 0;

  function automatic int band_from_path(string path);
    int position;
    int value;
    int digits;
    position = -1;
    for (int i = 0; i + 5 <= path.len(); i++) begin
      if (path.substr(i, i + 4) == "band[")
        position = i + 5;
    end
    if (position < 0)
      return -1;
    value = 0;
    digits = 0;
    while (position < path.len() && path[position] >= "0" && path[position] <= "9") begin
      value = value * 10 + (path[position] - "0");
      position++;
      digits++;
    end
    if (digits == 0 || value >= BANDS)
      return -1;
    return value;
  endfunction

  function automatic void clear_logs();
    for (int band = 0; band < BANDS; band++)
      access_log[band].delete();
  endfunction

  function automatic void clear_bist_record();
    bist_rises = 0;
    bist_falls = 0;
    bist_enabled_count = 0;
    bist_first_rise_ns = 0.0;
    bist_last_fall_ns = 0.0;
    for (int band = 0; band < BANDS; band++) begin
      march_errors[band] = 0;
      march_operations[band] = 0;
      march_completed[band] = 0;
    end
  endfunction

endpackage

`endif
