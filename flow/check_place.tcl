# macros and halos back after global placement
set block [ord::get_db_block]
foreach macro $::held_macros {
  lassign $macro name master location orientation status pins
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orientation
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
}
foreach box $::held_blockages {
  odb::dbBlockage_create $block {*}$box
}
utl::info FLW 75 "[llength $::held_macros] macros and [llength $::held_blockages] blockages back in place."

source $::env(FLOW_DIR)/checks.tcl
check_macros
check_supplies global_place
source $::env(FLOW_DIR)/region_procs.tcl
clear_macro_areas
report_regions
remove_regions

# scan chains are stitched by placement, ahead of legalization
if {[file exists $::env(FLOW_DIR)/scan_stitch.tcl]} {
  source $::env(FLOW_DIR)/scan_stitch.tcl
}

# constant pins share tie cells by place, ahead of legalization
source $::env(FLOW_DIR)/tie_share.tcl
