source $::env(FLOW_DIR)/checks.tcl
check_macros
check_supplies global_place
