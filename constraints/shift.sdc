# shift clock
create_clock -name CLK -period 50.0 [get_ports CLK]

set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# board
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 10.0 [all_outputs]
set_max_fanout 8 [current_design]

# test pins
# test mode: the clock muxes put the LCLK and RCLK roots on CLK, the reset synchronizers pass RST_N,
# and PIX[5:0] carry the chain ends
set_case_analysis 1 [get_ports TEST_MODE]
# the tester holds the link and ring clocks low, which the clock muxes block anyway, so no register sees them
set_case_analysis 0 [get_ports {LCLK RCLK}]

# SCAN_EN is left free so that capture paths are timed as well as shift paths
# the former domains all run on CLK in test mode, and only here do the paths between them get a hold check
set_input_delay -clock CLK -max 10.0 [get_ports SCAN_EN]
set_input_delay -clock CLK -min 5.0 [get_ports SCAN_EN]

# RST_N reaches every flop's reset through the synchronizer bypass, so the tester holds it to the shift clock
# and it gets recovery and removal checks in place of the bound that func gives it
set_input_delay -clock CLK -max 10.0 [get_ports RST_N]
set_input_delay -clock CLK -min 5.0 [get_ports RST_N]

# tester
# inputs change from 5 to 10 ns after the shift clock's rise at the pin, and outputs are strobed 10 ns before it
set_input_delay -clock CLK -max 10.0 [get_ports {LINK_SYM[*] LINK_LOCK RING_IN}]
set_input_delay -clock CLK -min 5.0 [get_ports {LINK_SYM[*] LINK_LOCK RING_IN}]
set_output_delay -clock CLK -max 10.0 [get_ports {PCLK PIX[*] DE HSYNC VSYNC RING_OUT IRQ}]
set_output_delay -clock CLK -min 0.0 [get_ports {PCLK PIX[*] DE HSYNC VSYNC RING_OUT IRQ}]
