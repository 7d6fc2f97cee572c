source /opt/signoff/sdc.tcl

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
# shift mode: the clock muxes put every register on CLK and the resets come straight from RST_N
set_case_analysis 1 [get_ports TEST_MODE]
# the scan enable holds every flop on its scan input
set_case_analysis 1 [get_ports SCAN_EN]
# the timer keeps both inputs of a clock mux live under case analysis, so the pad clock input is cut by hand
set_disable_timing -from A0 -to X [get_cells -filter "ref_name =~ sg13g2_mux2_*" *u_cell]

# tester
set_input_delay -clock CLK -max 10.0 [get_ports {RST_N LINK_SYM[*] LINK_LOCK RING_IN}]
set_input_delay -clock CLK -min 0.0 [get_ports {RST_N LINK_SYM[*] LINK_LOCK RING_IN}]
set_output_delay -clock CLK -max 10.0 [get_ports {PCLK PIX[*] DE HSYNC VSYNC RING_OUT IRQ}]
set_output_delay -clock CLK -min 0.0 [get_ports {PCLK PIX[*] DE HSYNC VSYNC RING_OUT IRQ}]
