# last stage on the routed database: every driver that sign-off's extraction of the rounds' layout puts over
# its capacitance limit gets a buffer beside it that takes the whole wire, and every register that an input pad
# drives and that misses hold gets a delay cell. Only the nets that these cells touch are routed again, so the
# rest of the layout, its timing and its hold buffers stay as the rounds left them.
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

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
estimate_parasitics -placement
dict for {corner name} $spef_names {
  read_spef -corner $corner $::env(ECO_SPEF)/$name.spef
}

# drivers over their limit by extraction, pads aside, because the sign-off constraints hold the pads to their tables
sta::redirect_string_begin
report_check_types -max_capacitance -violators -max_count 100000 -no_line_splits -digits 6
set over [sta::redirect_string_end]
set drivers {}
foreach line [split $over "\n"] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq "" || [get_property $pin direction] ne "output"} continue
    if {[string match sg13g2_IOPad* [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]]} continue
    lappend drivers $name
  }
}

set buffers 0
foreach name [lsort -unique $drivers] {
  set pin [sta::find_pin $name]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -net [get_nets -of_objects $pin] -buffer_cell sg13g2_buf_4 \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name extracted_cap_buffer_final_$buffers -net_name extracted_cap_net_final_$buffers
  utl::info FLW 131 "$name gets extracted_cap_buffer_final_$buffers."
  incr buffers
}
utl::info FLW 132 "$buffers drivers over their capacitance limit by extraction get a buffer."

# a register fed straight from an input pad that extraction still puts short of hold gets a delay cell beside it,
# because the rounds' hold repair leaves the nets that a pad drives alone; 0.05 ns is the last round's margin
set delays 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPadIn* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm p2c] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getType] ne "CORE"} continue
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack >= 0.05} continue
    lassign [$iterm getAvgXY] found x y
    insert_buffer -net [get_nets -of_objects $pin] -buffer_cell sg13g2_dlygate4sd3_1 \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name pad_hold_buffer_$delays -net_name pad_hold_net_$delays
    utl::info FLW 136 "[$net getName] gets pad_hold_buffer_$delays, [get_full_name $pin] was [format %.3f $slack] ns short of hold."
    incr delays
    break
  }
}
utl::info FLW 137 "$delays pad nets get a delay cell for hold."

detailed_placement
check_placement -verbose

# nets whose pins were added or moved lose their wires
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
utl::info FLW 133 "[dict size $touched] nets routed again."
global_route -end_incremental

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(ECO_REPORTS)/eco_cap_route_drc.rpt -verbose 1

set antenna_pass 0
while {[check_antennas -report_file $::env(ECO_REPORTS)/eco_cap_antenna_$antenna_pass.log]} {
  if {$antenna_pass == 3} {
    utl::warn FLW 134 "Antenna violations remain after $antenna_pass repair passes."
    break
  }
  incr antenna_pass
  repair_antennas -ratio_margin 30
  detailed_route -output_drc $::env(ECO_REPORTS)/eco_cap_route_drc_antenna_$antenna_pass.rpt -verbose 1
}
utl::info FLW 135 "$antenna_pass antenna repair passes."

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_OUT)
