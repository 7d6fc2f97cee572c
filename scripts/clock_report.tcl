set corners {slow fast}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_2048x64_c2_bm_bist
set libraries [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $::env(SRAM_LIB_DIR)/${sram}_slow_1p08V_125C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $::env(SRAM_LIB_DIR)/${sram}_fast_1p32V_m55C.lib]]

# one session a corner, because a generated clock's latency mixes corners in a shared session
if {![info exists ::env(CLOCK_CORNER)]} {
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
  if {![file exists $file]} {
    puts "Error: $file is missing."
    exit 1
  }
  read_liberty $file
}
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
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

# latencies of every register's active edge, midway between early and late, in ns
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set port_cells [port_registers {LINK_SYM* LINK_LOCK RING_IN} {PIX* DE HSYNC VSYNC PCLK RING_OUT IRQ}]
puts "corner $corner"
puts [format "%-6s %6s %8s %8s %8s %8s %6s %8s %8s" clock sinks min_ns mean_ns max_ns skew_ns ports port_ns port_off_ns]
dict for {clock pins} $latencies {
  set all {}
  set at_ports {}
  dict for {pin corners} $pins {
    set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
    lappend all $time
    if {[string map {\\ {}} [get_full_name [$pin instance]]] in $port_cells} {
      lappend at_ports $time
    }
  }
  lassign [summary $all] low mean high skew
  if {[llength $at_ports]} {
    lassign [summary $at_ports] port_low port_mean port_high port_spread
    set port_off [expr {max(abs($port_low - $mean), abs($port_high - $mean))}]
    set port_text [format "%6d %8.3f %8.3f" [llength $at_ports] $port_spread $port_off]
  } else {
    set port_text [format "%6d %8s %8s" 0 - -]
  }
  puts [format "%-6s %6d %8.3f %8.3f %8.3f %8.3f %s" $clock [llength $all] $low $mean $high $skew $port_text]
}

# each macro's clock against the registers that capture its read data
set capture_times {}
dict for {pin corners} [dict get $latencies CLK] {
  set name [string map {\\ {}} [get_full_name $pin]]
  if {[regexp {g_band\[(\d+)\]\.capture_q} $name -> band]} {
    dict lappend capture_times $band [sta::time_sta_ui [lindex [dict values $corners] 0]]
  }
}
puts [format "%-5s %10s %12s %10s" band macro_ns capture_ns early_ns]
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
  puts [format "%-5s %10.3f %12.3f %10.3f" $band $macro_time $capture_mean [expr {$capture_mean - $macro_time}]]
}
