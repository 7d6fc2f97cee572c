source $::env(CONSTRAINTS_DIR)/func.sdc

# the flow repairs the functional and the BIST paths in one session, so the BIST enable is left free here
unset_case_analysis [get_pins */A_BIST_EN]
