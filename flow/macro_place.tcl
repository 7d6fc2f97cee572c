set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]
set halo [expr {round($::env(MACRO_HALO_UM) * $dbu)}]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

# frame memory macros, by master, with the band from the instance name
set macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} continue
  if {![regexp {g_band\\?\[(\d+)\\?\]} [$inst getName] -> band]} {
    utl::error FLW 20 "Macro [$inst getName] has no band in its name."
  }
  if {[dict exists $macros $band]} {
    utl::error FLW 21 "Band $band has two macros."
  }
  dict set macros $band $inst
}
if {[dict size $macros] != 10} {
  utl::error FLW 22 "Found [dict size $macros] frame memory macros, expected 10."
}
set master [[dict get $macros 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]

# the signal pins must lie on one long edge; find which
set pin_low 0
set pin_high 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  set box [$mterm getBBox]
  if {[$box yMax] <= $height / 10} {
    incr pin_low
  } elseif {[$box yMin] >= $height - $height / 10} {
    incr pin_high
  } else {
    utl::error FLW 23 "Pin [$mterm getName] of [$master getName] is not on a long edge."
  }
}
if {$pin_low && $pin_high} {
  utl::error FLW 24 "[$master getName] has pins on both long edges."
}
if {$pin_low} {
  set facing_south R0
  set facing_north MX
} else {
  set facing_south MX
  set facing_north R0
}
utl::info FLW 25 "[$master getName] has its pins on the [expr {$pin_low ? {south} : {north}}] edge in R0."

# columns: the west strip first, then three macro columns one halo pair apart, then the east strip
set west_column [expr {$core_left + $site_width * round($::env(WEST_STRIP_UM) * $dbu / $site_width)}]
set column_pitch [expr {$width + $site_width * int(ceil(2.0 * $halo / $site_width))}]
set middle_column [expr {$west_column + $column_pitch}]
set east_column [expr {$middle_column + $column_pitch}]
set east_strip [expr {$core_right - $east_column - $width}]
if {$east_strip < 2 * $halo} {
  utl::error FLW 26 [format "East strip of %.1f um is too narrow." [expr {double($east_strip) / $dbu}]]
}

# rows: 1 and 4 on the core edges, 2 and 3 back to back, channels A and B share what is left
set rows_gap [expr {$row_height * int(ceil(double($halo) / $row_height))}]
set channel [expr {($core_top - $core_bottom - 4 * $height - $rows_gap) / 2}]
if {$channel < 2 * $halo} {
  utl::error FLW 27 [format "Channels of %.1f um are too narrow." [expr {double($channel) / $dbu}]]
}
set row4 [expr {$core_bottom}]
set row3 [expr {$row_height * int(ceil(double($row4 + $height + $channel) / $row_height))}]
set row2 [expr {$row_height * int(ceil(double($row3 + $height + $rows_gap) / $row_height))}]
set row1 [expr {$row_height * int(floor(double($core_top - $height) / $row_height))}]
utl::info FLW 28 [format "Channel A %.1f um, channel B %.1f um, west strip %.1f um, east strip %.1f um." \
  [expr {double($row1 - $row2 - $height) / $dbu}] [expr {double($row3 - $row4 - $height) / $dbu}] \
  [expr {double($west_column - $core_left) / $dbu}] [expr {double($east_strip) / $dbu}]]

# band, column, row, pin side
set slots [list \
  0 $west_column $row1 $facing_south \
  4 $middle_column $row1 $facing_south \
  2 $east_column $row1 $facing_south \
  1 $west_column $row2 $facing_north \
  3 $east_column $row2 $facing_north \
  6 $west_column $row3 $facing_south \
  8 $east_column $row3 $facing_south \
  7 $west_column $row4 $facing_north \
  5 $middle_column $row4 $facing_north \
  9 $east_column $row4 $facing_north]
foreach {band x y orientation} $slots {
  set inst [dict get $macros $band]
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

source $::env(FLOW_DIR)/checks.tcl
check_macros
