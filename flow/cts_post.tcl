foreach {iterm net} $::macro_clock_pins {
  $iterm connect $net
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match *u_clock_gate* [[$driver getInst] getName]]} {
    utl::error FLW 82 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on a clock gate output."
  }
}
utl::info FLW 83 "[expr {[llength $::macro_clock_pins] / 2}] macro clock pins back on their clock gates."

# port budgets follow the built tree, so the constraints are read again before timing repair
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
