source /opt/signoff/sdc.tcl

# core clock
create_clock -name CLK -period 11.765 [get_ports CLK]

# pixel clock, forwarded on its pad
create_generated_clock -name PCLK -source [get_ports CLK] -divide_by 8 [get_ports PCLK]

# link clock
create_clock -name LCLK -period 11.111 [get_ports LCLK]

# ring clock
create_clock -name RCLK -period 100.0 [get_ports RCLK]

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
# functional mode: the clock muxes pass the pad clocks and the reset synchronizers stay in circuit
set_case_analysis 0 [get_ports TEST_MODE]
# the timer keeps both inputs of a clock mux live under case analysis, so the core clock input is cut by hand
set_disable_timing -from A1 -to X [get_cells -filter "ref_name =~ sg13g2_mux2_*" *u_cell]

# scan enable, held low on the board outside scan test
set_case_analysis 0 [get_ports SCAN_EN]

# reset
# RST_N is asserted asynchronously and released through the synchronizers, so it gets a bound and no hold check
set_max_delay 11.1 -ignore_clock_latency -from [get_ports RST_N]
set_false_path -hold -from [get_ports RST_N]

# frame memory
# the macros run on their functional ports; the BIST port is idle in this mode
set_case_analysis 0 [get_pins */A_BIST_EN]

# link interface
set_input_delay -clock LCLK -max 4.4 [get_ports {LINK_SYM[*] LINK_LOCK}]
set_input_delay -clock LCLK -min 1.0 [get_ports {LINK_SYM[*] LINK_LOCK}]

# panel interface
set_output_delay -clock PCLK -max 40.0 [get_ports {PIX[*] DE HSYNC VSYNC}]
set_output_delay -clock PCLK -min -10.0 [get_ports {PIX[*] DE HSYNC VSYNC}]
# the east output registers load only on the divider phase two core cycles after the PCLK rise,
# so setup is counted from that edge and hold from the same edge one PCLK period earlier
set_multicycle_path -setup -start 6 -from [get_clocks CLK] -to [get_ports {PIX[*] DE HSYNC VSYNC}]
# hold partner of the multicycle above
set_multicycle_path -hold -start 7 -from [get_clocks CLK] -to [get_ports {PIX[*] DE HSYNC VSYNC}]

# ring interface
set_input_delay -clock RCLK -max 45.0 [get_ports RING_IN]
set_input_delay -clock RCLK -min 0.0 [get_ports RING_IN]
set_output_delay -clock RCLK -max 45.0 [get_ports {RING_OUT IRQ}]
set_output_delay -clock RCLK -min 0.0 [get_ports {RING_OUT IRQ}]

# crossings
# link to core: Gray pointers and synchronizers, bounded to one link period
set_max_delay 11.1 -ignore_clock_latency -from [get_clocks LCLK] -to [get_clocks CLK]
# no hold check across the asynchronous link to core crossing
set_false_path -hold -from [get_clocks LCLK] -to [get_clocks CLK]
# update FIFO write pointer: a tighter bound, so that its Gray bits still land within one LCLK period of each
# other once the launch and capture clock spreads are added
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks LCLK] -to [get_pins u_core.u_update_fifo.u_write_pointer_sync.stage1*/D]
# core to link: read pointer and settings, bounded to one link period
set_max_delay 11.1 -ignore_clock_latency -from [get_clocks CLK] -to [get_clocks LCLK]
# no hold check across the asynchronous core to link crossing
set_false_path -hold -from [get_clocks CLK] -to [get_clocks LCLK]
# update FIFO read pointer: the same tighter bound as the write pointer
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks CLK] -to [get_pins u_core.u_update_fifo.u_read_pointer_sync.stage1*/D]
# ring to core: handshake crossings, bounded to one core period
set_max_delay 11.1 -ignore_clock_latency -from [get_clocks RCLK] -to [get_clocks CLK]
# no hold check across the asynchronous ring to core crossing
set_false_path -hold -from [get_clocks RCLK] -to [get_clocks CLK]
# core to ring: status and handshake, bounded to one core period
set_max_delay 11.1 -ignore_clock_latency -from [get_clocks CLK] -to [get_clocks RCLK]
# no hold check across the asynchronous core to ring crossing
set_false_path -hold -from [get_clocks CLK] -to [get_clocks RCLK]
# ring to link: link settings sampled while LCLK runs, bounded to one link period
set_max_delay 11.1 -ignore_clock_latency -from [get_clocks RCLK] -to [get_clocks LCLK]
# no hold check across the asynchronous ring to link crossing
set_false_path -hold -from [get_clocks RCLK] -to [get_clocks LCLK]
