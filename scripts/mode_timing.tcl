set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_2048x64_c2_bm_bist
set libraries [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $::env(SRAM_LIB_DIR)/${sram}_slow_1p08V_125C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $::env(SRAM_LIB_DIR)/${sram}_fast_1p32V_m55C.lib]]

# one session for each mode and corner
if {![info exists ::env(TIMING_MODE)]} {
  set failed 0
  foreach mode $::env(TIMING_MODES) {
    foreach corner {slow fast} {
      if {[catch {exec env TIMING_MODE=$mode TIMING_CORNER=$corner openroad -exit -no_splash -threads 1 [info script] >@ stdout 2>@ stderr}]} {
        set failed 1
      }
    }
  }
  exit $failed
}
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)

foreach file [dict get $libraries $corner] {
  if {![file exists $file]} {
    puts "Error: $file is missing."
    exit 1
  }
  read_liberty $file
}
read_db $::env(TIMING_ODB)
set ::clock_tree_built $::env(TIMING_TREE_BUILT)
read_sdc $::env(CONSTRAINTS_DIR)/$mode.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
switch $::env(TIMING_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_route {
    source $::env(FLOW_DIR)/fastroute.tcl
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  spef { read_spef $::env(TIMING_SPEF) }
  default {
    puts "Error: unknown parasitics $::env(TIMING_PARASITICS)."
    exit 1
  }
}

puts [format "timing %s %s setup_wns %.3f setup_tns %.3f hold_wns %.3f" $mode $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
if {$corner eq "slow"} {
  report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -fields {fanout cap slew} -digits 3
} else {
  report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -digits 3
}
