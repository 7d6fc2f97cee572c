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

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the clock muxes drive the long nets to their trees' roots with a mux2_2 (1.1 ns at the slow corner in run 11), so a
# strong buffer beside each mux takes that load
set mux_buffers 0
foreach inst [$block getInsts] {
  if {![string match *clk_mux.u_cell [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  lassign [$inst getLocation] x y
  insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_16 \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkmux_buffer_$mux_buffers -net_name clkmux_net_$mux_buffers
  incr mux_buffers
}
utl::info FLW 86 "$mux_buffers clock mux outputs buffered."

# each macro's two clock pins get a buffer of their own after the band's clock gate: with the pins, the gated tree's
# root and the wire to both on its output, the gate took 0.69 ns at the slow corner and slewed past the macro's limit
# (run 12's placement), and the balancing below must see the gated tree as it will stay
set macro_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set pins {}
  foreach pin {A_CLK A_BIST_CLK} {
    lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin"]
  }
  lassign [[$inst findITerm A_CLK] getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 10}]] \
    -buffer_name macro_clock_buffer_$macro_buffers -net_name macro_clock_net_$macro_buffers
  incr macro_buffers
}
utl::info FLW 87 "$macro_buffers macro clock pin pairs buffered."

# registers that legalization left more than 400 um from their tree buffer get a buffer among them
set far_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getType] ne "CORE"} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getType] ne "CORE"} continue
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) < 400 * $dbu} continue
    lappend pins [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"]
    incr sum_x $x
    incr sum_y $y
  }
  if {![llength $pins]} continue
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins \
    -location [list [expr {double($sum_x) / [llength $pins] / $dbu}] [expr {double($sum_y) / [llength $pins] / $dbu}]] \
    -buffer_name clock_far_buffer_$far_buffers -net_name clock_far_net_$far_buffers
  incr far_buffers
}
utl::info FLW 88 "$far_buffers clock nets got a buffer among their far registers."

# the tree builder gives small gated trees a root that drives 16 buffers, against the cells' fanout limit of 8,
# so each such net is split into groups of eight along its longer side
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

# shift hold with every domain on the test clock, which the functional constraints leave out, so that paths between
# the roots through the clock muxes are repaired with the rest rather than in the routed rounds alone
unset_disable_timing -from A1 -to X [get_cells -filter "ref_name =~ sg13g2_mux2_*" *u_cell]
read_sdc $::env(CONSTRAINTS_DIR)/shift.sdc
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# reading the flow's constraints again leaves the shift mode's port delays on ports that they do not name (RST_N and
# PCLK), and the later stages write and read these constraints, so the test clock's port delays go first
unset_input_delay -clock [get_clocks CLK] [all_inputs]
unset_output_delay -clock [get_clocks CLK] [all_outputs]
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports {LCLK RCLK}]
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
