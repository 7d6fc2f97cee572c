proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_pad_net {port pin} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error DFT 101 "Port $port is missing."
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set core_pin [[$iterm getInst] findITerm $pin]
    if {$core_pin ne "NULL"} {
      return $core_pin
    }
  }
  utl::error DFT 102 "Port $port has no pad cell."
}

# a clock net's root is the pad or clock mux that starts it; buffers and clock gates are passed through
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      utl::error DFT 103 "Clock net [$net getName] has no driver."
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
      foreach iterm [[[$inst findITerm pad] getNet] getBTerms] {
        return [$iterm getName]
      }
    }
    if {[string match sg13g2_mux2_* $master]} {
      return [scan_clock_root [[$inst findITerm A0] getNet]]
    }
    if {[string match sg13g2_*lgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      utl::error DFT 104 "Clock net [$net getName] is driven by [$inst getName] ($master), which is neither a buffer, a clock gate, a clock mux nor a pad."
    }
    set net [[lindex $inputs 0] getNet]
  }
  utl::error DFT 105 "Clock net [$net getName] has no root within 64 cells."
}

proc scan_hilbert {size x y} {
  set index 0
  for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set right [expr {($x & $step) > 0}]
    set up [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# reverses stretches of a walk that cross themselves (2-opt, within a window, both ends kept)
proc scan_untangle {units window} {
  set count [llength $units]
  for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    for {set i 1} {$i < $count - 2} {incr i} {
      lassign [lindex $units $i-1] ax ay
      lassign [lindex $units $i] bx by
      for {set j [expr {$i + 1}]} {$j < min($count - 1, $i + $window)} {incr j} {
        lassign [lindex $units $j] cx cy
        lassign [lindex $units $j+1] dx dy
        if {abs($ax - $cx) + abs($ay - $cy) + abs($bx - $dx) + abs($by - $dy) <
            abs($ax - $bx) + abs($ay - $by) + abs($cx - $dx) + abs($cy - $dy)} {
          set units [lreplace $units $i $j {*}[lreverse [lrange $units $i $j]]]
          lassign [lindex $units $i] bx by
          set improved 1
        }
      }
    }
    if {!$improved} break
  }
  return $units
}

# the clock gate whose output clocks a flop, or nothing for a flop on its root's own tree
proc scan_gate {inst} {
  set driver [scan_driver [[$inst findITerm CLK] getNet]]
  if {$driver ne "NULL" && [string match sg13g2_*lgcp_* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] getName]
  }
  return ""
}

# squares as tall as the slice are walked west to east, and in each square the flops of one clock gate after another,
# each group along a Hilbert curve from the square's south-west to its south-east corner
proc scan_walk {list} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap unit $list {lindex $unit 0}]
  set ys [lmap unit $list {lindex $unit 1}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set width [expr {[tcl::mathfunc::max {*}$xs] - $x_min + 1}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - $y_min + 1, 20 * $dbu)}]
  set squares [expr {max(1, round(double($width) / $height))}]
  set square_width [expr {double($width) / $squares}]
  set groups [dict create]
  foreach unit $list {
    lassign $unit x y members gate
    set square [expr {min($squares - 1, int(($x - $x_min) / $square_width))}]
    set grid_x [expr {min(1023, int(($x - $x_min - $square * $square_width) / $square_width * 1024))}]
    set grid_y [expr {min(1023, int(double($y - $y_min) / $height * 1024))}]
    dict lappend groups [list $square $gate] [list [scan_hilbert 1024 $grid_x $grid_y] $unit]
  }
  # groups of a square in the order in which the curve first meets them
  set keyed {}
  dict for {key items} $groups {
    set items [lsort -integer -index 0 $items]
    lappend keyed [list [lindex $key 0] [lindex $items 0 0] [lmap item $items {lindex $item 1}]]
  }
  set walk {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend walk {*}[scan_untangle [lindex $item 2] 60]
  }
  return $walk
}

proc scan_place {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 6
set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set mux_master [[ord::get_db] findMaster sg13g2_mux2_1]

# scan flops and their roots
set flops {}
set non_scan {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    lappend flops $inst
  } elseif {[string match sg13g2_df* $master]} {
    lappend non_scan [$inst getName]
  }
}
if {[llength $non_scan]} {
  utl::error DFT 110 "[llength $non_scan] flops have no scan twin, for example [lindex $non_scan 0]."
}
foreach inst $flops {
  if {[[$inst findITerm SCE] getNet] ne "NULL"} {
    utl::error DFT 111 "[$inst getName] already has its scan enable connected; the design is stitched."
  }
  set root([$inst getName]) [scan_clock_root [[$inst findITerm CLK] getNet]]
}

# synchronizer pairs
# a first stage is followed by its own second stage, so that its output feeds that flop alone and no chain ends on it
set second_of {}
foreach inst $flops {
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net eq "NULL"} continue
  set names [string map {\\ {}} "[$inst getName] [$q_net getName]"]
  if {![regexp {(^|\.)stage1(\[[0-9]+\])?(\$_\S+)?(\s|$)} $names]} continue
  set seconds {}
  foreach iterm [$q_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      lappend seconds [$iterm getInst]
    }
  }
  if {[llength $seconds] != 1} {
    utl::error DFT 112 "Synchronizer first stage [$inst getName] ([$q_net getName]) drives [llength $seconds] flops."
  }
  dict set second_of [$inst getName] [lindex $seconds 0]
}
set paired {}
foreach second [dict values $second_of] {
  dict set paired [$second getName] 1
}

# units in each root, with their position
set units {}
foreach inst $flops {
  set name [$inst getName]
  if {[dict exists $paired $name]} continue
  set members [list $inst]
  if {[dict exists $second_of $name]} {
    lappend members [dict get $second_of $name]
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend units $root($name) [list $x $y $members [scan_gate $inst]]
}

# roots in order of their mean x, so chains run west to east
set root_order {}
dict for {name list} $units {
  set sum 0.0
  foreach unit $list {
    set sum [expr {$sum + [lindex $unit 0]}]
  }
  lappend root_order [list $name [expr {$sum / [llength $list]}]]
}
set root_order [lmap item [lsort -real -index 1 $root_order] {lindex $item 0}]

# chain ends, and chains in order of the height of their pads
set ends {}
for {set k 0} {$k < $chain_count} {incr k} {
  set scan_in [scan_pad_net "LINK_SYM\[$k\]" p2c]
  set scan_out [scan_pad_net "PIX\[$k\]" c2p]
  set scan_in_xy($k) [[$scan_in getInst] getLocation]
  set in_y [lindex $scan_in_xy($k) 1]
  set out_y [lindex [[$scan_out getInst] getLocation] 1]
  lappend ends [list $k [expr {($in_y + $out_y) / 2}]]
  set scan_in_net($k) [$scan_in getNet]
  set scan_out_pin($k) $scan_out
}
set chain_by_height [lmap item [lsort -integer -index 1 $ends] {lindex $item 0}]

# each root is cut by height into equal slices, one a chain
foreach name $root_order {
  set list [lsort -integer -index 1 [dict get $units $name]]
  set total 0
  foreach unit $list {
    incr total [llength [lindex $unit 2]]
  }
  set count 0
  foreach unit $list {
    set size [llength [lindex $unit 2]]
    set slice [expr {min($chain_count - 1, (2 * $count + $size) * $chain_count / (2 * $total))}]
    lappend slices([lindex $chain_by_height $slice],$name) $unit
    incr count $size
  }
}

# within a slice, flops behind one clock gate follow each other, so that a chain leaves a gated tree seldom
foreach k $chain_by_height {
  set order($k) {}
  foreach name $root_order {
    if {![info exists slices($k,$name)]} continue
    foreach unit [scan_walk $slices($k,$name)] {
      lappend order($k) {*}[lindex $unit 2]
    }
  }
}

# stitching
set scan_en [[scan_pad_net SCAN_EN p2c] getNet]
set test_mode [[scan_pad_net TEST_MODE p2c] getNet]
if {$scan_en eq "NULL" || $test_mode eq "NULL"} {
  utl::error DFT 113 "SCAN_EN or TEST_MODE has no core-side net."
}
set lockups 0
for {set k 0} {$k < $chain_count} {incr k} {
  set previous_net $scan_in_net($k)
  set previous NULL
  set lines {}
  set length 0
  set wire 0
  lassign $scan_in_xy($k) x_last y_last
  foreach inst $order($k) {
    set name [$inst getName]
    if {$previous ne "NULL" && $root([$previous getName]) ne $root($name)} {
      # lockup latch on the launching flop's clock, open while it is low, so the next root gets half a cycle of hold
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${k}_$lockups"]
      set tie [odb::dbInst_create $block $tie_master "scan_tie_${k}_$lockups"]
      set tie_net [odb::dbNet_create $block "scan_tie_${k}_${lockups}_hi"]
      set latch_net [odb::dbNet_create $block "scan_lockup_${k}_${lockups}_q"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      # beside the launching flop, so the latch shares its clock branch and its region
      lassign [$previous getLocation] x y
      set x [expr {$x + [[$previous getMaster] getWidth]}]
      scan_place $latch $x $y
      scan_place $tie [expr {$x + [$lockup_master getWidth]}] $y
      lappend lines "[$latch getName] latch $root([$previous getName]) [$latch_net getName]"
      set previous_net $latch_net
      incr lockups
    }
    [$inst findITerm SCD] connect $previous_net
    [$inst findITerm SCE] connect $scan_en
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net eq "NULL"} {
      set q_net [odb::dbNet_create $block "scan_q_$name"]
      [$inst findITerm Q] connect $q_net
    }
    lappend lines "$name flop $root($name) [$q_net getName]"
    lassign [$inst getLocation] x y
    set wire [expr {$wire + abs($x - $x_last) + abs($y - $y_last)}]
    lassign [list $x $y] x_last y_last
    set previous_net $q_net
    set previous $inst
    incr length
  }

  # scan out replaces the pixel bit under TEST_MODE
  set functional_net [$scan_out_pin($k) getNet]
  set mux [odb::dbInst_create $block $mux_master "scan_out_mux_$k"]
  set out_net [odb::dbNet_create $block "scan_out_$k"]
  $scan_out_pin($k) disconnect
  [$mux findITerm A0] connect $functional_net
  [$mux findITerm A1] connect $previous_net
  [$mux findITerm S] connect $test_mode
  [$mux findITerm X] connect $out_net
  $scan_out_pin($k) connect $out_net
  set pin_box [$scan_out_pin($k) getBBox]
  scan_place $mux [[$block getCoreArea] xMax] [$pin_box yMin]
  lassign [$mux getLocation] x y
  set wire [expr {$wire + abs($x - $x_last) + abs($y - $y_last)}]

  set lengths($k) $length
  set description($k) $lines
  utl::info DFT 120 "Chain $k from LINK_SYM\[$k\] to PIX\[$k\]: $length flops, [format %.1f [expr {$wire / 1000.0 / $dbu}]] mm between cells."
}
global_connect

# chain description
if {[info exists ::env(SCAN_CHAINS)]} {
  set chain_file $::env(SCAN_CHAINS)
} else {
  set chain_file $::env(RESULTS_DIR)/scan_chains.txt
}
set stream [open $chain_file w]
puts $stream "flops [llength $flops]"
for {set k 0} {$k < $chain_count} {incr k} {
  puts $stream "chain $k LINK_SYM\[$k\] PIX\[$k\] $lengths($k)"
  puts $stream [join $description($k) "\n"]
  puts $stream "end"
}
close $stream
utl::info DFT 121 "[llength $flops] flops on $chain_count chains with $lockups lockup latches, described in $chain_file."
