if {![info exists ::env(REPAIR_ODB)] || $::env(REPAIR_ODB) eq ""} {
  puts "Error: REPAIR_ODB is not set."
  exit 1
}
set file $::env(REPAIR_ODB)
if {![file exists $file]} {
  puts "Error: $file is missing."
  exit 1
}

set db [odb::dbDatabase_create]
odb::read_db $db $file
set chip [$db getChip]
if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
  puts "Error: $file has no block."
  exit 1
}
set block [$chip getBlock]
set dbu [$block getDbUnitsPerMicron]
set scale [expr {double($dbu) * $dbu}]

# buffer and inverter masters
set pins {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "CORE"} continue
    set inputs {}
    set outputs {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      switch [$mterm getIoType] {
        INPUT {lappend inputs [$mterm getName]}
        OUTPUT {lappend outputs [$mterm getName]}
      }
    }
    if {[llength $inputs] == 1 && [llength $outputs] == 1} {
      dict set pins [$master getName] [list {*}$inputs {*}$outputs]
    }
  }
}

# sort by name prefix
set classes {fanout wire load_slew max_cap max_length extracted_cap_buffer rebuffer split other}
set named [lrange $classes 0 end-1]
foreach class [list {*}$classes hold clock] {
  dict set counts $class 0
  dict set areas $class 0
  dict set masters $class {}
  dict set members $class {}
}
set repair {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![dict exists $pins $master_name]} continue
  set name [$inst getName]
  # a cell with one signal input and one signal output is a buffer or inverter, and one whose name
  # has no known prefix counts as other unless synthesis named it (_N_ or a dotted hierarchical path)
  switch -glob -- $name {
    clkbuf* - clkload* - clkfan* - clock_balance* - clock_far_buffer* - macro_clock_buffer* - clkmux_buffer* {
      set class clock
    }
    fanout* {set class fanout}
    wire* {set class wire}
    load_slew* {set class load_slew}
    max_cap* {set class max_cap}
    max_length* {set class max_length}
    extracted_cap_buffer* {set class extracted_cap_buffer}
    rebuffer* {set class rebuffer}
    split* {set class split}
    hold* - pad_hold_buffer* {set class hold}
    _* - *.* {continue}
    default {set class other}
  }
  dict incr counts $class
  dict set areas $class [expr {[dict get $areas $class] + [$master getWidth] * [$master getHeight]}]
  if {$class eq "clock"} continue
  dict set repair $name $master_name
  if {$class eq "hold"} continue
  dict update masters $class found {
    dict incr found $master_name
  }
  dict lappend members $class $inst
}

set known 0
foreach class $named {
  incr known [dict get $counts $class]
}
if {$known == 0} {
  puts "Error: no buffer of a known repair class in $file."
  exit 1
}

proc repair_pin {inst index} {
  set master [dict get $::repair [$inst getName]]
  return [$inst findITerm [lindex [dict get $::pins $master] $index]]
}

# source net of a buffer
proc source_net {inst} {
  set path {}
  while {1} {
    set name [$inst getName]
    if {[dict exists $::source $name]} {
      set net [dict get $::source $name]
      break
    }
    lappend path $name
    set net [[repair_pin $inst 0] getNet]
    if {$net eq "NULL"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![dict exists $::repair [$inst getName]] || [$inst getName] in $path} break
  }
  foreach name $path {
    dict set ::source $name $net
  }
  return $net
}

proc tree_loads {net} {
  set loads 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![dict exists $::repair [$inst getName]]} {
      incr loads
      continue
    }
    set output [[repair_pin $inst 1] getNet]
    if {$output ne "NULL"} {
      incr loads [tree_loads $output]
    }
  }
  return $loads
}

set source {}
set trees {}
foreach class $classes {
  set by_net {}
  foreach inst [dict get $members $class] {
    set net [source_net $inst]
    dict incr by_net [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  dict set trees $class $by_net
}

# summary by class
puts "database $file"
puts [format "%-22s %7s %10s  %s" class cells area_um2 masters]
set total 0
set total_area 0
foreach class $classes {
  set count [dict get $counts $class]
  set area [dict get $areas $class]
  incr total $count
  incr total_area $area
  set found [dict get $masters $class]
  set counted {}
  foreach master [lsort -dictionary [dict keys $found]] {
    lappend counted "$master [dict get $found $master]"
  }
  puts [string trimright [format "%-22s %7d %10.1f  %s" $class $count [expr {$area / $scale}] [join $counted ", "]]]
}
puts [format "%-22s %7d %10.1f" "design repair total" $total [expr {$total_area / $scale}]]
puts [format "%-22s %7d %10.1f" "hold (excluded)" [dict get $counts hold] [expr {[dict get $areas hold] / $scale}]]
puts [format "%-22s %7d %10.1f" "clock tree (excluded)" [dict get $counts clock] [expr {[dict get $areas clock] / $scale}]]

# source nets with the most buffers
set loads {}
foreach class $classes {
  set by_net [dict get $trees $class]
  if {[dict size $by_net] == 0} continue
  puts ""
  puts "$class: [dict size $by_net] source nets, the ten with the most buffers"
  puts [format "%7s %7s  %-20s %s" buffers loads driver net]
  set ranked [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -dictionary $by_net]]
  foreach {name count} [lrange $ranked 0 19] {
    if {$name eq ""} {
      puts [format "%7d %7s  %-20s %s" $count - - unconnected]
      continue
    }
    set net [$block findNet $name]
    if {![dict exists $loads $name]} {
      dict set loads $name [tree_loads $net]
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set driver [[[$driver getInst] getMaster] getName]
    } elseif {[llength [$net getBTerms]] > 0} {
      set driver port
    } else {
      set driver none
    }
    puts [format "%7d %7d  %-20s %s" $count [dict get $loads $name] $driver $name]
  }
}
