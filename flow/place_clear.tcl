source $::env(FLOW_DIR)/region_procs.tcl
remove_regions
place_clear_of_macros
