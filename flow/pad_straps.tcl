# each core supply pad is strapped straight to its ring, because the grid generator reaches the pad ring's
# rails only beside the pads: its vias would land in the VDD pads' TopMetal2 obstruction, and on the sides
# whose ring runs on TopMetal2 its VSS stubs stop short of the inner ring
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set spacing [expr {2 * $dbu}]

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# side of a pad and its inward axis
proc pad_side {bbox} {
  set die [[ord::get_db_block] getDieArea]
  set gaps [dict create \
    south [expr {[$bbox yMin] - [$die yMin]}] north [expr {[$die yMax] - [$bbox yMax]}] \
    west [expr {[$bbox xMin] - [$die xMin]}] east [expr {[$die xMax] - [$bbox xMax]}]]
  return [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
}

# the ring segment of a net on one side: the outermost ring box along that side
proc ring_segment {net side} {
  set best ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING"} continue
      set horizontal [expr {[$box getDX] > [$box getDY]}]
      if {$side in {south north} && !$horizontal} continue
      if {$side in {west east} && $horizontal} continue
      set key [dict get {south yMin north yMax west xMin east xMax} $side]
      set value [$box $key]
      if {$best eq ""} {
        set best $box
      } elseif {($side in {south west} && $value < [$best $key]) || ($side in {north east} && $value > [$best $key])} {
        set best $box
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 110 "No ring of [$net getName] on the $side side."
  }
  return $best
}

# die rectangle from a depth range measured inward from the pad's outer edge and an along-edge range
proc pad_rect {bbox side depth_low depth_high along_low along_high} {
  switch $side {
    south { return [list [expr {[$bbox xMin] + $along_low}] [expr {[$bbox yMin] + $depth_low}] [expr {[$bbox xMin] + $along_high}] [expr {[$bbox yMin] + $depth_high}]] }
    north { return [list [expr {[$bbox xMin] + $along_low}] [expr {[$bbox yMax] - $depth_high}] [expr {[$bbox xMin] + $along_high}] [expr {[$bbox yMax] - $depth_low}]] }
    west  { return [list [expr {[$bbox xMin] + $depth_low}] [expr {[$bbox yMin] + $along_low}] [expr {[$bbox xMin] + $depth_high}] [expr {[$bbox yMin] + $along_high}]] }
    east  { return [list [expr {[$bbox xMax] - $depth_high}] [expr {[$bbox yMin] + $along_low}] [expr {[$bbox xMax] - $depth_low}] [expr {[$bbox yMin] + $along_high}]] }
  }
}

# the widest along-edge stretch of a strap that keeps clear of other nets' shapes on its layer
proc clear_stretch {rect side layer net spacing} {
  lassign $rect x0 y0 x1 y1
  set along_axis [expr {$side in {south north} ? 0 : 1}]
  set low [expr {$along_axis ? $y0 : $x0}]
  set high [expr {$along_axis ? $y1 : $x1}]
  set blocked {}
  foreach other [[ord::get_db_block] getNets] {
    if {$other eq $net || [$other getSigType] ni {POWER GROUND}} continue
    foreach swire [$other getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        if {[$box xMax] + $spacing <= $x0 || [$box xMin] - $spacing >= $x1} continue
        if {[$box yMax] + $spacing <= $y0 || [$box yMin] - $spacing >= $y1} continue
        if {$along_axis} {
          lappend blocked [list [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}]]
        } else {
          lappend blocked [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
        }
      }
    }
  }
  set best {}
  set start $low
  foreach span [concat [lsort -integer -index 0 $blocked] [list [list $high $high]]] {
    lassign $span from to
    if {$from > $start && ($best eq "" || $from - $start > [lindex $best 1] - [lindex $best 0])} {
      set best [list $start [expr {min($from, $high)}]]
    }
    set start [expr {max($start, $to)}]
  }
  if {$best eq "" || [lindex $best 1] - [lindex $best 0] < [um 10]} {
    utl::error FLW 111 "No room for a [$net getName] strap of 10 um on [$layer getName] at the $side pad."
  }
  if {$along_axis} {
    return [list $x0 [lindex $best 0] $x1 [lindex $best 1]]
  }
  return [list [lindex $best 0] $y0 [lindex $best 1] $y1]
}

# TopVia2 arrays already on the supply nets, where the grid's straps meet the rings
proc grid_vias {} {
  set found {}
  foreach name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] && [string match via6_7_* [[$box getBlockVia] getName]]} {
          lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $found
}

# a row of the grid's own via between two layers over an overlap, as many as fit along the strap, each kept
# 1.5 um from the grid's vias so that no two cut arrays merge or crowd
proc via_row {swire via rect side} {
  set box [$via getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set clearance [um 1.5]
  set existing [grid_vias]
  lassign $rect x0 y0 x1 y1
  set places {}
  if {$side in {south north}} {
    for {set x [expr {$x0 + $width / 2}]} {$x + $width / 2 <= $x1} {incr x [expr {$width + [um 1]}]} {
      lappend places $x [expr {($y0 + $y1) / 2}]
    }
  } else {
    for {set y [expr {$y0 + $height / 2}]} {$y + $height / 2 <= $y1} {incr y [expr {$height + [um 1]}]} {
      lappend places [expr {($x0 + $x1) / 2}] $y
    }
  }
  set count 0
  foreach {x y} $places {
    set free 1
    foreach other $existing {
      lassign $other ox0 oy0 ox1 oy1
      if {$x + $width / 2 + $clearance > $ox0 && $x - $width / 2 - $clearance < $ox1 &&
          $y + $height / 2 + $clearance > $oy0 && $y - $height / 2 - $clearance < $oy1} {
        set free 0
        break
      }
    }
    if {$free} {
      odb::dbSBox_create $swire $via $x $y STRIPE
      incr count
    }
  }
  if {!$count} {
    utl::error FLW 114 "No room for a via row on the [[$swire getNet] getName] strap."
  }
  return $count
}

# the grid generator's own TopVia2 array whose side across the ring matches the ring's width
proc find_via {ring side} {
  set thickness [expr {round(1000.0 * min([$ring getDX], [$ring getDY]) / [[ord::get_db_block] getDbUnitsPerMicron])}]
  set pattern [expr {$side in {south north} ? "via6_7_*_${thickness}_*" : "via6_7_${thickness}_*"}]
  set found ""
  foreach via [[ord::get_db_block] getVias] {
    if {[string match $pattern [$via getName]]} {
      set box [$via getBBox]
      set along [expr {$side in {south north} ? [$box xMax] - [$box xMin] : [$box yMax] - [$box yMin]}]
      if {$found eq "" || $along < $found_along} {
        set found $via
        set found_along $along
      }
    }
  }
  if {$found eq ""} {
    utl::error FLW 112 "No grid via matches $pattern."
  }
  return $found
}

set topmetal1 [$tech findLayer TopMetal1]
set topmetal2 [$tech findLayer TopMetal2]
set straps 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} continue
  set bbox [$inst getBBox]
  set side [pad_side $bbox]
  set pin [expr {$master eq "sg13g2_IOPadVdd" ? "vdd" : "vss"}]
  set net [[$inst findITerm $pin] getNet]
  set ring [ring_segment $net $side]
  set ring_layer [$ring getTechLayer]
  set ring_depth [dict get [dict create \
    south [expr {[$ring yMax] - [$bbox yMin]}] north [expr {[$bbox yMax] - [$ring yMin]}] \
    west [expr {[$ring xMax] - [$bbox xMin]}] east [expr {[$bbox xMax] - [$ring xMin]}]] $side]
  # where the ring runs on TopMetal1 the grid generator's own TopMetal2 stub already lands in the VSS pad
  if {$pin eq "vss" && $ring_layer eq $topmetal1} continue
  set swire [odb::dbSWire_create $net ROUTED]

  if {$pin eq "vdd"} {
    # TopMetal2 from the pad's core-side vdd pin to the outer ring
    set rect [pad_rect $bbox $side [um 141.5] $ring_depth [um 7.5] [um 72.5]]
    set rect [clear_stretch $rect $side $topmetal2 $net $spacing]
    odb::dbSBox_create $swire $topmetal2 {*}$rect STRIPE
    if {$ring_layer eq $topmetal1} {
      set overlap [pad_rect $bbox $side [expr {$ring_depth - ([$ring getDX] < [$ring getDY] ? [$ring getDX] : [$ring getDY])}] $ring_depth [um 7.5] [um 72.5]]
      lassign $rect x0 y0 x1 y1
      lassign $overlap ox0 oy0 ox1 oy1
      set overlap [list [expr {max($x0, $ox0)}] [expr {max($y0, $oy0)}] [expr {min($x1, $ox1)}] [expr {min($y1, $oy1)}]]
      via_row $swire [find_via $ring $side] $overlap $side
    }
  } else {
    # TopMetal1 from the pad's vss rail under the outer ring to the inner one
    set rect [pad_rect $bbox $side [um 160] $ring_depth [um 2] [um 78]]
    set rect [clear_stretch $rect $side $topmetal1 $net $spacing]
    odb::dbSBox_create $swire $topmetal1 {*}$rect STRIPE
    if {$ring_layer eq $topmetal2} {
      set thickness [expr {min([$ring getDX], [$ring getDY])}]
      set overlap [pad_rect $bbox $side [expr {$ring_depth - $thickness}] $ring_depth 0 [um 80]]
      lassign $rect x0 y0 x1 y1
      lassign $overlap ox0 oy0 ox1 oy1
      set overlap [list [expr {max($x0, $ox0)}] [expr {max($y0, $oy0)}] [expr {min($x1, $ox1)}] [expr {min($y1, $oy1)}]]
      via_row $swire [find_via $ring $side] $overlap $side
    }
  }
  incr straps
}
utl::info FLW 113 "$straps supply pads strapped to their rings."
