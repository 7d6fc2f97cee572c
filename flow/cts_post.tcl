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

# the tree builder gives small gated trees a root that drives 16 buffers, against the cells' fanout limit of 8,
# so each such net is split into groups of eight along its longer side
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  set count [llength $loads]
  if {$count <= 8} continue
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set loads [lsort -integer -index $axis $loads]
  set groups [expr {($count + 7) / 8}]
  set size [expr {($count + $groups - 1) / $groups}]
  for {set first 0} {$first < $count} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load x y inst mterm
      lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $mterm"]
      incr sum_x $x
      incr sum_y $y
    }
    set location [list [expr {double($sum_x) / [llength $group] / $dbu}] [expr {double($sum_y) / [llength $group] / $dbu}]]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location $location \
      -buffer_name clkfan_$split -net_name clkfan_net_$split
    incr split
  }
}
utl::info FLW 84 "$split buffers split clock nets over fanout 8."

source $::env(FLOW_DIR)/clock_balance.tcl

source $::env(FLOW_DIR)/repair_procs.tcl
estimate_parasitics -placement
repair_design_all 1
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
