set corners {slow typ fast}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_2048x64_c2_bm_bist
set libraries [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $::env(SRAM_LIB_DIR)/${sram}_slow_1p08V_125C.lib] \
  typ [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $::env(SRAM_LIB_DIR)/${sram}_typ_1p20V_25C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $::env(SRAM_LIB_DIR)/${sram}_fast_1p32V_m55C.lib]]
set spef_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set spread_limit 0.5

proc need {file} {
  if {![file exists $file]} {
    puts "Error: $file is missing."
    exit 1
  }
}

# CLOCK_SPEF names one extraction for every corner, or a folder with one file a corner
proc spef_file {corner} {
  set spef $::env(CLOCK_SPEF)
  if {[file isdirectory $spef]} {
    set spef $spef/[dict get $::spef_names $corner].spef
  }
  need $spef
  return $spef
}

need $::env(CLOCK_ODB)
need $::env(CLOCK_SDC)

# one session a corner, because a generated clock's latency mixes corners in a shared session
if {![info exists ::env(CLOCK_CORNER)]} {
  if {[info exists ::env(CLOCK_SPEF)]} {
    foreach corner $corners {
      spef_file $corner
    }
  }
  set failed 0
  foreach corner $corners {
    if {[catch {exec env CLOCK_CORNER=$corner openroad -exit -no_splash -threads 1 [info script] >@ stdout 2>@ stderr}]} {
      set failed 1
    }
  }
  exit $failed
}
set corner $::env(CLOCK_CORNER)

foreach file [dict get $libraries $corner] {
  need $file
  read_liberty $file
}
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
# the flow routes clock nets on Metal4 and Metal5 and estimates them so
set_wire_rc -clock -layers {Metal4 Metal5}
if {[info exists ::env(CLOCK_SPEF)]} {
  set parasitics [spef_file $corner]
  read_spef $parasitics

  # a routed clock net left without parasitics means the extraction is of another layout
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated [sta::redirect_string_end]
  set missing {}
  foreach line [split $unannotated \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [$pin net] eq "NULL"} continue
    set net [sta::sta_to_db_net [$pin net]]
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
      lappend missing [$net getName]
    }
  }
  if {[llength $missing]} {
    puts "Error: [llength $missing] routed clock nets have no parasitics in $parasitics, first [lindex $missing 0]."
    exit 1
  }
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

proc summary {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $low $mean $high [expr {$high - $low}]]
}

# registers on the data paths of the pads, found through buffers, pads and logic, with the static test and reset pins
# left out
proc is_register {inst} {
  return [regexp {^sg13g2_(s?df|dll|dlh)} [[$inst getMaster] getName]]
}

proc port_registers {inputs outputs} {
  set block [ord::get_db_block]
  set found {}
  set seen {}
  set nets {}
  foreach bterm [$block getBTerms] {
    foreach pattern $inputs {
      if {[string match $pattern [$bterm getName]]} {
        lappend nets [$bterm getNet]
      }
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ni {INPUT INOUT}} continue
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getId]]} continue
      dict set seen [$inst getId] 1
      if {[is_register $inst]} {
        lappend found [string map {\\ {}} [$inst getName]]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  set seen {}
  set nets {}
  foreach bterm [$block getBTerms] {
    foreach pattern $outputs {
      if {[string match $pattern [$bterm getName]]} {
        lappend nets [$bterm getNet]
      }
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ni {OUTPUT INOUT}} continue
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getId]]} continue
      dict set seen [$inst getId] 1
      if {[is_register $inst]} {
        lappend found [string map {\\ {}} [$inst getName]]
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc instance_name {pin} {
  return [string map {\\ {}} [get_full_name [$pin instance]]]
}

# latencies of every active clock edge, midway between early and late, in ns
# the macro clock pins are planned early against their capture registers, and the lockup latches open on the
# falling edge and time only shift, so both are kept apart from the ordinary registers
set latencies [::clock_arrival::latencies]
set macro_cells [::clock_arrival::macros]
set port_cells [port_registers {LINK_SYM* LINK_LOCK RING_IN} {PIX* DE HSYNC VSYNC PCLK RING_OUT IRQ}]
set pclk_cells [port_registers {} {PIX* DE HSYNC VSYNC PCLK}]
set groups {}
dict for {clock pins} $latencies {
  dict for {pin corners} $pins {
    set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
    set name [instance_name $pin]
    if {[[[$pin instance] cell] name] in $macro_cells} {
      dict lappend groups macro,$clock [list $time [get_full_name $pin]]
    } elseif {[string match scan_lockup_* $name]} {
      dict lappend groups lockup,$clock [list $time $name]
    } else {
      dict lappend groups register,$clock [list $time $name]
      if {$clock eq "CLK" && $name in $pclk_cells} {
        dict lappend groups register,PCLK [list $time $name]
      }
    }
  }
}

puts "corner $corner, parasitics $parasitics"

# ordinary registers
puts [format "%-6s %9s %8s %8s %8s %9s %6s %6s %8s %11s" \
  clock registers min_ns mean_ns max_ns spread_ns target ports port_ns port_off_ns]
set over {}
foreach clock {CLK LCLK RCLK PCLK} {
  if {![dict exists $groups register,$clock]} {
    puts "Error: no register is clocked by $clock."
    exit 1
  }
  set entries [lsort -real -index 0 [dict get $groups register,$clock]]
  set times [lmap entry $entries {lindex $entry 0}]
  lassign [summary $times] low mean high spread
  set at_ports {}
  foreach entry $entries {
    if {[lindex $entry 1] in $port_cells} {
      lappend at_ports [lindex $entry 0]
    }
  }
  if {[llength $at_ports]} {
    lassign [summary $at_ports] port_low port_mean port_high port_spread
    set port_off [expr {max(abs($port_low - $mean), abs($port_high - $mean))}]
    set port_text [format "%6d %8.3f %11.3f" [llength $at_ports] $port_spread $port_off]
  } else {
    set port_text [format "%6d %8s %11s" 0 - -]
  }
  set verdict [expr {$spread < $spread_limit ? "met" : "over"}]
  puts [format "%-6s %9d %8.3f %8.3f %8.3f %9.3f %6s %s" $clock [llength $times] $low $mean $high $spread $verdict $port_text]
  if {$verdict eq "over"} {
    lappend over $clock $spread [lindex $entries 0] [lindex $entries end]
  }
}
puts "PCLK counts the registers behind the PCLK pad and the east outputs, which are all on CLK"

# cells from the pad to each ordinary register's clock pin, through the functional input of each clock mux
proc pad_levels {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  for {set levels 0} {$levels < 64} {incr levels} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return -1
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
      return $levels
    }
    if {[string match sg13g2_mux2_* $master]} {
      set iterm [$inst findITerm A0]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set iterm [$inst findITerm CLK]
    } else {
      set inputs {}
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
          lappend inputs $candidate
        }
      }
      if {[llength $inputs] != 1} {
        return -1
      }
      set iterm [lindex $inputs 0]
    }
  }
  return -1
}
set register_pins {}
dict for {clock pins} $latencies {
  dict for {pin corners} $pins {
    set name [instance_name $pin]
    if {[[[$pin instance] cell] name] in $macro_cells || [string match scan_lockup_* $name]} continue
    dict lappend register_pins $clock $pin
  }
}
puts [format "%-6s %9s %10s %11s %10s" clock registers levels_min levels_mean levels_max]
foreach clock {CLK LCLK RCLK} {
  set levels {}
  foreach pin [dict get $register_pins $clock] {
    set count [pad_levels $pin]
    if {$count < 0} {
      puts "Error: no path of buffers, gates and muxes from a pad to [get_full_name $pin]."
      exit 1
    }
    lappend levels $count
  }
  lassign [summary $levels] low mean high
  puts [format "%-6s %9d %10d %11.2f %10d" $clock [llength $levels] $low $mean $high]
}

# lockup latches
puts [format "%-6s %9s %8s %8s %8s" clock lockups min_ns mean_ns max_ns]
foreach clock {CLK LCLK RCLK} {
  if {![dict exists $groups lockup,$clock]} {
    puts [format "%-6s %9d %8s %8s %8s" $clock 0 - - -]
    continue
  }
  set times [lmap entry [dict get $groups lockup,$clock] {lindex $entry 0}]
  lassign [summary $times] low mean high
  puts [format "%-6s %9d %8.3f %8.3f %8.3f" $clock [llength $times] $low $mean $high]
}

# each macro's clock against the registers that capture its read data
set capture_times {}
foreach entry [dict get $groups register,CLK] {
  lassign $entry time name
  if {[regexp {g_band\[(\d+)\]\.capture_q} $name -> band]} {
    dict lappend capture_times $band $time
  }
}
set band_lines {}
set earlies {}
foreach cell [get_cells -filter "ref_name == $sram" *] {
  regexp {g_band\\?\[(\d+)\\?\]} [get_full_name $cell] -> band
  set macro_pin [get_pins -of_objects $cell -filter "lib_pin_name == A_CLK"]
  set macro_times [::clock_arrival::at_vertex [lindex [$macro_pin vertices] 0] rise 1]
  if {![dict exists $macro_times CLK] || ![dict exists $capture_times $band]} {
    puts "Error: band $band has no clocked macro or capture registers."
    exit 1
  }
  set macro_time [sta::time_sta_ui [lindex [dict values [dict get $macro_times CLK]] 0]]
  set captures [dict get $capture_times $band]
  set capture_mean [expr {[tcl::mathop::+ {*}$captures] / [llength $captures]}]
  lappend earlies [expr {$capture_mean - $macro_time}]
  lappend band_lines [format "%-5s %10.3f %12.3f %10.3f" $band $macro_time $capture_mean [expr {$capture_mean - $macro_time}]]
}
if {![dict exists $groups macro,CLK]} {
  puts "Error: no macro clock pin is clocked by CLK."
  exit 1
}
puts [format "%-6s %10s %8s %8s %8s %9s %9s" clock macro_pins min_ns mean_ns max_ns spread_ns early_ns]
foreach clock {CLK LCLK RCLK} {
  if {![dict exists $groups macro,$clock]} continue
  set times [lmap entry [dict get $groups macro,$clock] {lindex $entry 0}]
  lassign [summary $times] low mean high spread
  set early [format %9s -]
  if {$clock eq "CLK"} {
    set early [format %9.3f [lindex [summary $earlies] 1]]
  }
  puts [format "%-6s %10d %8.3f %8.3f %8.3f %9.3f %s" $clock [llength $times] $low $mean $high $spread $early]
}
puts [format "%-5s %10s %12s %10s" band macro_ns capture_ns early_ns]
puts [join $band_lines \n]

foreach {clock spread first last} $over {
  puts [format "FLAG %s register spread %.3f ns over %.1f ns at the %s corner, from %.3f ns (%s) to %.3f ns (%s)" \
    $clock $spread $spread_limit $corner {*}$first {*}$last]
}
