source $::env(FLOW_DIR)/repair_procs.tcl
repair_design_all

# buffers from repair_design join the supply nets before the check
global_connect
source $::env(FLOW_DIR)/checks.tcl
check_macros
check_supplies global_place

# each mode's constraints in a session of its own, on this database
set database $::env(OBJECTS_DIR)/3_4_place_resized_check.odb
write_db $database
foreach mode {func mbist shift} {
  set report $::env(REPORTS_DIR)/3_4_constraints_$mode.txt
  if {[catch {exec env CHECK_MODE=$mode CHECK_ODB=$database CHECK_REPORT=$report CHECK_PLACED=1 \
      $::env(OPENROAD_EXE) -exit -no_splash -threads 1 $::env(FLOW_DIR)/check_constraints.tcl >@ stdout 2>@ stderr} result]} {
    utl::error FLW 60 "Constraints of mode $mode fail: see the lines above and $report.check_setup"
  }
}
file delete $database
