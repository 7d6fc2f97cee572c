source $::env(FLOW_DIR)/checks.tcl
check_supplies
