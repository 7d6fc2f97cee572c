# round on the routed database: new, resized and moved cells are placed and routed again, every other wire stays
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_2048x64_c2_bm_bist
set libraries [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $::env(SRAM_LIB_DIR)/${sram}_slow_1p08V_125C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $::env(SRAM_LIB_DIR)/${sram}_fast_1p32V_m55C.lib]]
set spef_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
source $::env(SCRIPTS_DIR)/util.tcl

define_corners slow fast
dict for {corner files} $libraries {
  foreach file $files {
    read_liberty -corner $corner $file
  }
}
read_db $::env(ECO_IN)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

source $::env(FLOW_DIR)/port_pins.tcl
source $::env(FLOW_DIR)/region_procs.tcl
place_clear_of_macros

# cells and places before the round
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# nets that the round creates or changes lose their extracted parasitics, and without a placement estimate
# underneath they would count as having no wire at all; the estimate must follow the start of incremental
# routing, or the resizer stops on an inconsistent parasitics state (EST-0104)
estimate_parasitics -placement
dict for {corner name} $spef_names {
  read_spef -corner $corner $::env(ECO_SPEF)/$name.spef
}

set dbu [$block getDbUnitsPerMicron]
proc routed_net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return $pins
}

source $::env(FLOW_DIR)/repair_procs.tcl
# the new nets are judged by placement estimates, which miss the routes' detours
set ::env(CAP_MARGIN) $::env(ECO_CAP_MARGIN)
set pins_before [routed_net_pins]
repair_design_all 1

# a net whose load was resized loses its extracted parasitics too, and its placement estimate can be less
# than half of them where it runs past a macro, so the nets that kept their pins are read back from the
# SPEF
set unchanged [open $::env(ECO_REPORTS)/spef_nets.txt w]
dict for {name pins} [routed_net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
    puts $unchanged $name
  }
}
close $unchanged
estimate_parasitics -placement
dict for {corner name} $spef_names {
  exec python3 $::env(FLOW_DIR)/spef_nets.py $::env(ECO_SPEF)/$name.spef $::env(ECO_REPORTS)/spef_nets.txt \
    $::env(ECO_REPORTS)/$name.spef >@ stdout
  read_spef -corner $corner $::env(ECO_REPORTS)/$name.spef
}

# the resizer judges the nets it repairs by its own estimate, so a net that extraction still puts over its
# driver's capacitance limit gets a buffer beside the driver that takes the whole wire; the pads carry the
# board's load, which the sign-off constraints hold to the pads' tables
sta::redirect_string_begin
report_check_types -max_capacitance -violators -max_count 100000 -no_line_splits -digits 6
set over [sta::redirect_string_end]
set cap_buffers 0
set names {}
foreach line [split $over "\n"] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    lappend names $name
  }
}
foreach name [lsort -unique $names] {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq "" || [get_property $pin direction] ne "output"} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} continue
  lassign [$iterm getAvgXY] found x y
  insert_buffer -net [get_nets -of_objects $pin] -buffer_cell sg13g2_buf_4 \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name extracted_cap_buffer_$cap_buffers -net_name extracted_cap_net_$cap_buffers
  incr cap_buffers
}
utl::info FLW 99 "$cap_buffers drivers over their capacitance limit by extraction get a buffer."
repair_design_all 1
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# shift and capture with all domains on the test clock, which the functional constraints leave out
# the functional constraints cut the clock muxes' CLK inputs, which the test clock takes in shift
unset_disable_timing -from A1 -to X [get_cells -filter "ref_name =~ sg13g2_mux2_*" *u_cell]
read_sdc $::env(CONSTRAINTS_DIR)/shift.sdc
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports {LCLK RCLK}]
set_propagated_clock [all_clocks]

detailed_placement
check_placement -verbose

# nets whose pins were added, resized or moved lose their wires
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 95 "[dict size $touched] nets routed again."
global_route -end_incremental

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-$::env(MAX_ROUTING_LAYER)
write_db $::env(ECO_REPORTS)/eco_placed.odb
detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1

# on a detailed-routed database the antenna repair takes one pass at a time, and one pass and route
# left two nets over the ratio in run 8, so pass and route are repeated while any net breaks the rule
set antenna_pass 0
while {[check_antennas -report_file $::env(ECO_REPORTS)/eco_antenna_$antenna_pass.log]} {
  # sign-off's antenna check reports what is left
  if {$antenna_pass == 3} {
    utl::warn FLW 97 "Antenna violations remain after $antenna_pass repair passes."
    break
  }
  incr antenna_pass
  repair_antennas -ratio_margin 30
  detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc_antenna_$antenna_pass.rpt -verbose 1
}
utl::info FLW 98 "$antenna_pass antenna repair passes."

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_OUT)
