source $::env(FLOW_DIR)/pad_straps.tcl
source $::env(FLOW_DIR)/checks.tcl
check_supplies
