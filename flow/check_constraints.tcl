set mode $::env(CHECK_MODE)
set report $::env(CHECK_REPORT)

define_corners slow fast
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $file
}
foreach file $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $file
}
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# a name in the constraints that matches nothing is an error, not a warning; each pattern of a list counts alone
proc strict_lookup {command args} {
  set options {}
  set patterns {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word in {-filter -of_objects}} {
      lappend options $word [lindex $args [incr index]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  if {"-quiet" in $options} {
    return [lenient_$command {*}$args]
  }
  if {![llength $patterns]} {
    set found [lenient_$command {*}$options]
    if {![llength $found]} {
      error "$command $args matches nothing"
    }
    return $found
  }
  set found {}
  foreach pattern $patterns {
    set matches [lenient_$command {*}$options $pattern]
    if {![llength $matches]} {
      error "$command $options $pattern matches nothing"
    }
    lappend found {*}$matches
  }
  return $found
}
set lookups {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $lookups {
  rename $command lenient_$command
  interp alias {} $command {} strict_lookup $command
}
read_sdc $::env(CONSTRAINTS_DIR)/$mode.sdc
foreach command $lookups {
  interp alias {} $command {}
  rename lenient_$command $command
}

# unconstrained endpoints, except scan pins that stay floating until the chains are stitched
# and ports that carry a forwarded clock
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report.check_setup
set faults 0
set floating 0
set section ""
set stream [open $report.check_setup]
while {[gets $stream line] >= 0} {
  if {[regexp {^Warning: (.*)$} $line -> section]} {
    if {![string match *unconstrained* $section]} {
      puts "check_setup: $section"
      incr faults
    }
    continue
  }
  set name [string trim $line]
  if {$name eq "" || ![string match *unconstrained* $section]} continue
  if {$name in $clock_sources} continue
  set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} $name]]
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $pin] && (![llength $net] || $net eq "NULL")} {
    incr floating
    continue
  }
  puts "unconstrained endpoint: $name"
  incr faults
}
close $stream

set output [open $report w]
puts $output "mode $mode"
puts $output "floating_scan_pins $floating"
puts $output "constraint_faults $faults"
if {$::env(CHECK_PLACED)} {
  estimate_parasitics -placement
}
puts $output [format "setup_wns_slow %.3f" [sta::worst_slack -corner slow -max]]
puts $output [format "setup_tns_slow %.3f" [sta::total_negative_slack -corner slow -max]]
puts $output [format "hold_wns_fast %.3f" [sta::worst_slack -corner fast -min]]
close $output
puts [exec cat $report]
if {$faults} {
  puts "Error: $faults constraint faults in mode $mode."
  exit 1
}
