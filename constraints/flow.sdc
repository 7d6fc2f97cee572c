source $::env(CONSTRAINTS_DIR)/func.sdc

# the flow repairs the functional and the BIST paths in one session, so the BIST enable is left free here
unset_case_analysis [get_pins */A_BIST_EN]

# scan enable left free, so that shift and capture paths get repaired with the rest
# its window is the tester's from the shift mode
unset_case_analysis [get_ports SCAN_EN]
set_input_delay -clock CLK -max 10.0 [get_ports SCAN_EN]
set_input_delay -clock CLK -min 5.0 [get_ports SCAN_EN]
