# the resizer leaves nets under case analysis alone, so TEST_MODE is lifted while it runs
# and the test-mode net gets a buffer tree like any other
proc repair_design_all {{propagated 0}} {
  unset_case_analysis [get_ports TEST_MODE]
  repair_design_helper
  source $::env(FLOW_SDC)
  if {$propagated} {
    set_propagated_clock [all_clocks]
  }
}
