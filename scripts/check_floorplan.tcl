set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "pass $message"
}

# flow settings
set settings [dict create]
set stream [open $::env(FLOW_CONFIG)]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $stream
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER UTILIZATION_TARGET MACRO_HALO_UM} {
  if {![dict exists $settings $name]} {
    fail "$name is not set in $::env(FLOW_CONFIG)"
  }
}
if {$failures} {
  exit 1
}

read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# routing layers: signals on Metal1 to Metal5, the grid on the Metal1 rails and Metal5 to TopMetal2
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set grid_layers {Metal1 Metal5 TopMetal1 TopMetal2}
set lowest [dict get $settings MIN_ROUTING_LAYER]
set highest [dict get $settings MAX_ROUTING_LAYER]
if {$lowest ni $signal_layers || $highest ni $signal_layers} {
  fail "signal layers $lowest to $highest leave Metal1 to Metal5"
} elseif {$highest ne "Metal5"} {
  fail "signal layers end at $highest, not Metal5"
} else {
  pass "signal layers $lowest to $highest"
}
# routed wires, read with the wire decoder, since dbWire has no shape list in Tcl
set wrong_signal {}
set wire_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op ni $wire_ops} continue
    set layer [[$decoder getLayer] getName]
    if {$layer ni $signal_layers} {
      lappend wrong_signal "[$net getName] on $layer"
      break
    }
  }
}
if {[llength $wrong_signal]} {
  fail "[llength $wrong_signal] signal nets are routed above Metal5, first [lindex $wrong_signal 0]"
} else {
  pass "routed signal wires on [join $signal_layers {, }]"
}
set grid_used {}
set wrong_grid {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "supply net $name missing"
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer ni $grid_layers} {
        dict incr wrong_grid $layer
      } elseif {$layer ni $grid_used} {
        lappend grid_used $layer
      }
    }
  }
}
if {[dict size $wrong_grid]} {
  fail "grid wires on [dict keys $wrong_grid]"
}
foreach layer $grid_layers {
  if {$layer ni $grid_used} {
    fail "grid has no wires on $layer"
  }
}
if {![dict size $wrong_grid] && [llength $grid_used] == [llength $grid_layers]} {
  pass "grid on [join $grid_used {, }]"
}

# utilization: cells and macros over the core, without fill, decap and pads
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[string match CORE* [$master getType]] && ![regexp {^sg13g2_(fill|decap)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set message [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100 * $utilization}] $cell_area $macro_area $core_area]
if {$utilization > [dict get $settings UTILIZATION_TARGET]} {
  fail "$message, above [expr {100 * [dict get $settings UTILIZATION_TARGET]}]%"
} else {
  pass $message
}

# macro keep-outs: a blockage over each halo and no cell inside it
set halo [expr {round([dict get $settings MACRO_HALO_UM] * $dbu)}]
foreach macro $macros {
  set box [$macro getBBox]
  set keep_out [list [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
    [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $halo)}]]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= [lindex $keep_out 0] && [$area yMin] <= [lindex $keep_out 1] &&
        [$area xMax] >= [lindex $keep_out 2] && [$area yMax] >= [lindex $keep_out 3] && ![$blockage isSoft]} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "macro [$macro getName] has no keep-out of [dict get $settings MACRO_HALO_UM] um"
  }
  set inside 0
  set in_halo 0
  foreach inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]] || ![$inst isPlaced]} continue
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      incr inside
    } elseif {$x > [lindex $keep_out 0] && $x < [lindex $keep_out 2] && $y > [lindex $keep_out 1] && $y < [lindex $keep_out 3]} {
      incr in_halo
    }
  }
  if {$inside} {
    fail "$inside cells on top of [$macro getName]"
  }
  if {$in_halo} {
    fail "$in_halo cells inside the keep-out of [$macro getName]"
  }
}

# macro orientation: every pin edge faces its band's channel, A for bands 0 to 4 and B for bands 5 to 9
set faces {}
foreach macro $macros {
  if {![regexp {g_band\\?\[(\d+)\\?\]} [$macro getName] -> band]} {
    fail "macro [$macro getName] has no band"
    continue
  }
  set box [$macro getBBox]
  set low 0
  set high 0
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    if {[$pin yMax] - [$box yMin] < [$box getDY] / 10} {
      incr low
    } elseif {[$box yMax] - [$pin yMin] < [$box getDY] / 10} {
      incr high
    }
  }
  if {($low > 0) == ($high > 0)} {
    fail "macro [$macro getName] has no single pin edge"
    continue
  }
  set channel [expr {$band < 5 ? "A" : "B"}]
  dict lappend faces $channel [list $band [expr {$low ? "south" : "north"}] $box]
}
set channel_span {}
foreach channel {A B} {
  if {![dict exists $faces $channel] || [llength [dict get $faces $channel]] != 5} {
    fail "channel $channel does not have five macros"
    continue
  }
  set top {}
  set bottom {}
  foreach entry [dict get $faces $channel] {
    lassign $entry band side box
    if {$side eq "south"} {
      lappend top [$box yMin]
    } else {
      lappend bottom [$box yMax]
    }
  }
  if {![llength $top] || ![llength $bottom]} {
    fail "the macros of channel $channel do not face each other"
    continue
  }
  set channel_low [tcl::mathfunc::max {*}$bottom]
  set channel_high [tcl::mathfunc::min {*}$top]
  if {$channel_low >= $channel_high} {
    fail "the pin edges of channel $channel face away from each other"
    continue
  }
  set crossing 0
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$box yMax] > $channel_low && [$box yMin] < $channel_high} {
      incr crossing
    }
  }
  if {$crossing} {
    fail "$crossing macros lie inside channel $channel"
    continue
  }
  dict set channel_span $channel [list $channel_low $channel_high]
  pass [format "channel %s is %.1f um high, with %d macros facing down and %d facing up" $channel \
    [expr {double($channel_high - $channel_low) / $dbu}] [llength $top] [llength $bottom]]
}
if {[dict exists $channel_span A] && [dict exists $channel_span B] &&
    [lindex [dict get $channel_span A] 0] <= [lindex [dict get $channel_span B] 1]} {
  fail "channel A is not north of channel B"
}

# pin sides: each port's pad on its side, the south signal pads at the two ends
set sides {
  west {LCLK LINK_SYM* LINK_LOCK}
  east {PCLK PIX* DE HSYNC VSYNC}
  south_west {CLK RST_N TEST_MODE SCAN_EN}
  south_east {RCLK RING_IN RING_OUT IRQ}
}
set quarter [expr {[$die dx] / 4}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expected ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$die yMin]}]
  set width [$die dx]
  set height [$die dy]
  set distances [list west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  if {$side eq "south"} {
    if {$x < $quarter} {
      set side south_west
    } elseif {$x > $width - $quarter} {
      set side south_east
    } else {
      set side south_middle
    }
  }
  if {$side ne $expected} {
    fail "port $name is on the $side side, not $expected"
  }
}
foreach side {west east south north} {
  set found {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)$} $master -> supply] && [string match *_$side [$inst getName]]} {
      lappend found $supply
    }
  }
  if {[lsort $found] ne {IOVdd IOVss Vdd Vss}} {
    fail "the $side side has supply pads [lsort $found]"
  }
}
pass "port sides checked for [llength [$block getBTerms]] ports"

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all targets met"
