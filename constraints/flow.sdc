source $::env(CONSTRAINTS_DIR)/func.sdc

# the flow repairs the functional and the BIST paths in one session, so the BIST enable is left free here
unset_case_analysis [get_pins */A_BIST_EN]

# scan enable left free, so that shift and capture paths get repaired with the rest
# at the functional period it arrives 3.5 ns after the clock, earlier than the tester's 5 ns in shift
unset_case_analysis [get_ports SCAN_EN]
set_input_delay -clock CLK -max 3.5 [get_ports SCAN_EN]
set_input_delay -clock CLK -min 3.5 [get_ports SCAN_EN]
