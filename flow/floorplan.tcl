set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 1 "Master $name not found."
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc pad_instance {name side} {
  set block [ord::get_db_block]
  set supply_masters {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}
  if {[dict exists $supply_masters $name]} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq [dict get $supply_masters $name] && [string match *_$side [$inst getName]]} {
        return $inst
      }
    }
  } else {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
      foreach iterm [[$bterm getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
          return [$iterm getInst]
        }
      }
    }
  }
  utl::error FLW 2 "No pad found for $name on the $side side."
}

# bond order, south to north on the west and east sides, west to east on the south and north sides
set link_low {}
set link_high {}
for {set bit 0} {$bit < 27} {incr bit} {
  if {$bit < 14} {lappend link_low "LINK_SYM\[$bit\]"} else {lappend link_high "LINK_SYM\[$bit\]"}
}
set pix_low {}
set pix_high {}
for {set bit 0} {$bit < 16} {incr bit} {
  if {$bit < 8} {lappend pix_low "PIX\[$bit\]"} else {lappend pix_high "PIX\[$bit\]"}
}
set west_pads [concat IOVSS $link_low VDD LCLK VSS $link_high LINK_LOCK IOVDD]
set east_pads [concat IOVSS $pix_low VDD PCLK VSS $pix_high DE HSYNC VSYNC IOVDD]
set south_west_pads {RST_N TEST_MODE SCAN_EN CLK}
set south_supply_pads {IOVDD VDD VSS IOVSS}
set south_east_pads {RCLK RING_IN RING_OUT IRQ}
set north_pads {IOVDD VDD VSS IOVSS}

# sizes from the libraries
lassign [master_size sg13g2_IOPadIn] pad_width pad_height
lassign [master_size sg13g2_Corner] corner_size
lassign [master_size $::env(IO_BONDPAD_NAME)] bondpad_size
lassign [master_size sg13g2_Filler200] filler_width
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set io_offset [expr {$::env(IO_SEALRING_OFFSET) + $bondpad_size}]
# ring band of each side: offset from the core, two rings and the spacing between them on that side's layer
# (TopMetal1 west and east, TopMetal2 south and north), and the spacing to the pad cells; the deepest side sets it
lassign $::env(CORE_RING_SPACINGS) spacing_topmetal1 spacing_topmetal2
set ring_depth 0.0
foreach offset $::env(CORE_RING_OFFSETS) spacing [list $spacing_topmetal1 $spacing_topmetal2 $spacing_topmetal1 $spacing_topmetal2] {
  set ring_depth [expr {max($ring_depth, $offset + 2 * $::env(CORE_RING_WIDTH) + $spacing + $::env(CORE_RING_PAD_SPACING))}]
}
utl::info FLW 12 [format "Core ring band %.1f um per side." $ring_depth]
set io_depth [expr {$io_offset + $pad_height + $ring_depth}]

# cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  switch [$master getType] {
    CORE { set cell_area [expr {$cell_area + $area}] }
    BLOCK { set macro_area [expr {$macro_area + $area}] }
  }
}

# die side from utilization or from the longest pad row, whichever is larger
# the synthesized cell area is scaled by the growth expected from scan, clock tree and repair
set core_needed [expr {($cell_area * $::env(AREA_GROWTH) + $macro_area) / $::env(UTILIZATION_TARGET)}]
set die_by_area [expr {sqrt($core_needed) + 2 * $io_depth}]
set longest_row [tcl::mathfunc::max [llength $west_pads] [llength $east_pads] \
  [expr {[llength $south_west_pads] + [llength $south_supply_pads] + [llength $south_east_pads]}]]
set die_by_pads [expr {$longest_row * ($pad_width + $filler_width) + 2 * ($corner_size + $io_offset)}]
set die_side [expr {10.0 * ceil(max($die_by_area, $die_by_pads) / 10.0)}]
utl::info FLW 10 [format "Die %.1f um: %.1f um by utilization, %.1f um by the pad row (cells %.0f um2, macros %.0f um2)." \
  $die_side $die_by_area $die_by_pads $cell_area $macro_area]

# core box on the site grid
set core_low_x [expr {$site_width * ceil($io_depth / $site_width)}]
set core_low_y [expr {$row_height * ceil($io_depth / $row_height)}]
set core_high_x [expr {$core_low_x + $site_width * floor(($die_side - 2 * $io_depth) / $site_width)}]
set core_high_y [expr {$core_low_y + $row_height * floor(($die_side - 2 * $io_depth) / $row_height)}]
initialize_floorplan -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_low_x $core_low_y $core_high_x $core_high_y] -site $::env(PLACE_SITE)
foreach layer [[ord::get_db_tech] getLayers] {
  set grid [$block findTrackGrid $layer]
  if {$grid ne "NULL"} {
    odb::dbTrackGrid_destroy $grid
  }
}
source $::env(MAKE_TRACKS)
utl::info FLW 11 [format "Core %.2f x %.2f um." [expr {$core_high_x - $core_low_x}] [expr {$core_high_y - $core_low_y}]]

# pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# pad rows
make_fake_io_site -name IOLibSite -width 1 -height $pad_height
make_fake_io_site -name IOLibCSite -width $corner_size -height $corner_size
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# pads on the west and east sides share the row evenly, so no two pads abut
# place_pad takes the low edge of the pad along the row
set row_start [expr {$io_offset + $corner_size}]
set row_length [expr {$die_side - 2 * $row_start}]
foreach {row names} [list IO_WEST $west_pads IO_EAST $east_pads] {
  set side [string tolower [string range $row 3 end]]
  set pitch [expr {$row_length / [llength $names]}]
  set index 0
  foreach name $names {
    set low_edge [expr {round($row_start + ($index + 0.5) * $pitch - $pad_width / 2)}]
    place_pad -row $row -location $low_edge [[pad_instance $name $side] getName]
    incr index
  }
}

# south: the signal pads sit at the two ends, below the west and east strips, and the supplies in the middle
set pitch [expr {$row_length / [llength $west_pads]}]
set index 0
foreach name $south_west_pads {
  place_pad -row IO_SOUTH -location [expr {round($row_start + ($index + 0.5) * $pitch - $pad_width / 2)}] [[pad_instance $name south] getName]
  incr index
}
set index 0
foreach name [lreverse $south_east_pads] {
  place_pad -row IO_SOUTH -location [expr {round($die_side - $row_start - ($index + 0.5) * $pitch - $pad_width / 2)}] [[pad_instance $name south] getName]
  incr index
}
set index 0
set supply_start [expr {$die_side / 2 - [llength $south_supply_pads] * $pitch / 2}]
foreach name $south_supply_pads {
  place_pad -row IO_SOUTH -location [expr {round($supply_start + ($index + 0.5) * $pitch - $pad_width / 2)}] [[pad_instance $name south] getName]
  incr index
}

# north: supplies only, spread along the side
set pitch [expr {$row_length / [llength $north_pads]}]
set index 0
foreach name $north_pads {
  place_pad -row IO_NORTH -location [expr {round($row_start + ($index + 0.5) * $pitch - $pad_width / 2)}] [[pad_instance $name north] getName]
  incr index
}

# every pad must have a place
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
  if {![$inst isPlaced]} {
    utl::error FLW 3 "Pad [$inst getName] has no place in the bond order."
  }
}

place_corners sg13g2_Corner
set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond $::env(IO_BONDPAD_NAME) [get_cells -filter "ref_name =~ sg13g2_IOPad*" *] -offset [list [expr {($pad_width - $bondpad_size) / 2}] [expr {-$bondpad_size}]]
remove_io_rows
source $::env(FLOW_DIR)/port_pins.tcl
