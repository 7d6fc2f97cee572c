# hold slack of every endpoint with the flow's estimate and with sign-off's extraction, on one routed database
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_2048x64_c2_bm_bist
set corner_files [dict create \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $::env(SRAM_LIB_DIR)/${sram}_fast_1p32V_m55C.lib fast_1p32V_m40C] \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $::env(SRAM_LIB_DIR)/${sram}_slow_1p08V_125C.lib slow_1p08V_125C]]

foreach name {CORR_ODB CORR_SPEF CORR_MODE CORR_ESTIMATE CORR_CORNER CORR_OUT} {
  if {![info exists ::env($name)]} {
    puts "Error: $name is not set."
    exit 1
  }
}
if {$::env(CORR_ESTIMATE) ni {placement global_route}} {
  puts "Error: CORR_ESTIMATE is $::env(CORR_ESTIMATE), not placement or global_route."
  exit 1
}
set files [dict get $corner_files $::env(CORR_CORNER)]
set spef $::env(CORR_SPEF)/[lindex $files end].spef
foreach file [concat [lrange $files 0 end-1] [list $::env(CORR_ODB) $spef $::env(CONSTRAINTS_DIR)/$::env(CORR_MODE).sdc]] {
  if {![file exists $file]} {
    puts "Error: $file is missing."
    exit 1
  }
}

foreach file [lrange $files 0 end-1] {
  read_liberty $file
}
read_db $::env(CORR_ODB)
source $platform/setRC.tcl
set_wire_rc -clock -layers {Metal4 Metal5}
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/$::env(CORR_MODE).sdc
set_propagated_clock [all_clocks]

proc endpoint_slacks {} {
  sta::redirect_string_begin
  report_checks -path_delay min -format end -group_path_count 1000000 -endpoint_path_count 1 -digits 4
  set text [sta::redirect_string_end]
  set slacks [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin required arrival slack]} {
      dict set slacks $pin $slack
    }
  }
  if {![dict size $slacks]} {
    puts "Error: no endpoint slack could be read."
    exit 1
  }
  return $slacks
}

if {$::env(CORR_ESTIMATE) eq "global_route"} {
  source $::env(FLOW_DIR)/fastroute.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-$::env(MAX_ROUTING_LAYER)
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set estimate [endpoint_slacks]
read_spef $spef
set extracted [endpoint_slacks]

set stream [open $::env(CORR_OUT) w]
set deltas {}
set near {}
dict for {pin slack} $extracted {
  if {![dict exists $estimate $pin]} continue
  set delta [expr {[dict get $estimate $pin] - $slack}]
  puts $stream "$pin [dict get $estimate $pin] $slack"
  lappend deltas $delta
  if {$slack < 0.3} {
    lappend near $delta
  }
}
close $stream

proc quantiles {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set text {}
  foreach q {0.5 0.9 0.99 0.999 1.0} {
    lappend text [format "p%s %+.3f" [expr {$q * 100}] [lindex $sorted [expr {min($count - 1, int(($count - 1) * $q))}]]]
  }
  return [join $text "  "]
}
puts "mode $::env(CORR_MODE), corner $::env(CORR_CORNER), estimate $::env(CORR_ESTIMATE) against extraction"
puts "all endpoints ([llength $deltas]), estimate minus extraction: [quantiles $deltas]"
puts "extracted slack under 0.3 ns ([llength $near]): [quantiles $near]"
