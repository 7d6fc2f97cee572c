proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc make_region {name box prefixes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
    # a register that synthesis renamed keeps the name of the net it drives
    set names [list [plain_name $inst]]
    if {[string index [lindex $names 0] 0] eq "_"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend names [string map {\\ {}} [[$iterm getNet] getName]]
        }
      }
    }
    set matched 0
    foreach prefix $prefixes {
      foreach candidate $names {
        if {[string first $prefix $candidate] == 0} {
          set matched 1
        }
      }
    }
    if {$matched} {
      $group addInst $inst
      incr members
    }
  }
  if {!$members} {
    utl::error FLW 70 "Region $name matches no instance."
  }
}

proc is_register {inst} {
  return [regexp {^sg13g2_(s?df|dll|dlh|slgcp|lgcp)} [[$inst getMaster] getName]]
}

# groups of the registers, macros and pads that a cell's outputs reach through combinational logic;
# anything outside a group counts as "free", and more than one group as "mixed"
proc region_reach {inst} {
  global region_reach_memo
  set key [$inst getId]
  if {[info exists region_reach_memo($key)]} {
    return $region_reach_memo($key)
  }
  set region_reach_memo($key) {}
  set reached {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set other [$load getInst]
      if {$other eq $inst} continue
      set group [$other getGroup]
      if {$group ne "NULL"} {
        lappend reached [$group getName]
      } elseif {[[$other getMaster] getType] ne "CORE" || [is_register $other]} {
        lappend reached free
      } else {
        lappend reached {*}[region_reach $other]
      }
      set reached [lsort -unique $reached]
      if {[llength $reached] > 1} {
        set region_reach_memo($key) mixed
        return mixed
      }
    }
  }
  set region_reach_memo($key) $reached
  return $reached
}

proc assign_logic_to_regions {} {
  global region_reach_memo
  array unset region_reach_memo
  set block [ord::get_db_block]
  set groups [dict create]
  foreach group [$block getGroups] {
    dict set groups [$group getName] $group
  }
  set assigned 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
    set reached [region_reach $inst]
    if {[llength $reached] == 1 && [dict exists $groups $reached]} {
      [dict get $groups $reached] addInst $inst
      incr assigned
    }
  }
  utl::info FLW 71 "$assigned unnamed cells join the region of the registers they feed."
}

# registers that no prefix names (synthesis renamed them after a net above their module or after no net at
# all, such as the link parser's pixel and header registers) would be kept out of the fences around the logic
# they work with, so each joins the one region that the cells around it share, found through up to three levels
# of logic that has no region yet; repeated, since such registers often feed one another
proc register_neighbour_regions {inst} {
  set regions {}
  set seen [dict create [$inst getId] 1]
  set front [list $inst]
  for {set level 0} {$level < 3 && [llength $front]} {incr level} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        # resets, the scan enable and unbuilt clocks reach every region
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 50} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {[dict exists $seen [$neighbour getId]]} continue
          dict set seen [$neighbour getId] 1
          if {[$neighbour getGroup] ne "NULL"} {
            lappend regions [[$neighbour getGroup] getName]
          } elseif {[[$neighbour getMaster] getType] eq "CORE" && ![is_register $neighbour]} {
            lappend next $neighbour
          }
        }
      }
    }
    set front $next
  }
  return [lsort -unique $regions]
}

proc assign_registers_to_regions {} {
  set block [ord::get_db_block]
  set assigned 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE" || ![is_register $inst]} continue
      # registers named inside a module, such as the bank mux's, are left outside the fences on purpose
      set name [plain_name $inst]
      set output [$inst findITerm Q]
      if {[string index $name 0] eq "_" && $output ne "NULL" && [$output getNet] ne "NULL"} {
        set name [string map {\\ {}} [[$output getNet] getName]]
      }
      if {[regexp {^u_core\.u_} $name]} continue
      set regions [register_neighbour_regions $inst]
      if {[llength $regions] == 1} {
        [$block findGroup [lindex $regions 0]] addInst $inst
        incr assigned
        set changed 1
      }
    }
  }
  utl::info FLW 78 "$assigned registers outside every prefix join the region of their neighbours."
}

proc inside_any {boxes x y} {
  foreach box $boxes {
    lassign $box x_low y_low x_high y_high
    if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} {
      return 1
    }
  }
  return 0
}

# cells that global placement or repair left over a macro or its halo are moved just outside its nearest edge,
# because the macros are taller than the legalizer's search
proc clear_macro_areas {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set halo [expr {round($::env(MACRO_HALO_UM) * $dbu)}]
  set margin [expr {round(2 * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }

  # macros whose halos overlap (rows 2 and 3 back to back) count as one box
  set merging 1
  while {$merging} {
    set merging 0
    for {set first 0} {$first < [llength $boxes] && !$merging} {incr first} {
      for {set second [expr {$first + 1}]} {$second < [llength $boxes]} {incr second} {
        lassign [lindex $boxes $first] a_x_low a_y_low a_x_high a_y_high
        lassign [lindex $boxes $second] b_x_low b_y_low b_x_high b_y_high
        if {$a_x_low < $b_x_high && $b_x_low < $a_x_high && $a_y_low < $b_y_high && $b_y_low < $a_y_high} {
          set merged [list [expr {min($a_x_low, $b_x_low)}] [expr {min($a_y_low, $b_y_low)}] \
            [expr {max($a_x_high, $b_x_high)}] [expr {max($a_y_high, $b_y_high)}]]
          set boxes [lreplace [lreplace $boxes $second $second] $first $first $merged]
          set merging 1
          break
        }
      }
    }
  }

  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced] || [$inst isFixed]} continue
    set cell [$inst getBBox]
    set width [$cell getDX]
    set height [$cell getDY]
    set x [expr {[$cell xMin] + $width / 2}]
    set y [expr {[$cell yMin] + $height / 2}]
    foreach box $boxes {
      lassign $box x_low y_low x_high y_high
      if {$x <= $x_low || $x >= $x_high || $y <= $y_low || $y >= $y_high} continue
      set choices {}
      if {$x_low - $width - $margin >= [$core xMin]} {
        lappend choices [list [expr {$x - $x_low}] [expr {$x_low - $width - $margin}] [$cell yMin]]
      }
      if {$x_high + $width + $margin <= [$core xMax]} {
        lappend choices [list [expr {$x_high - $x}] [expr {$x_high + $margin}] [$cell yMin]]
      }
      if {$y_low - $height - $margin >= [$core yMin]} {
        lappend choices [list [expr {$y - $y_low}] [$cell xMin] [expr {$y_low - $height - $margin}]]
      }
      if {$y_high + $height + $margin <= [$core yMax]} {
        lappend choices [list [expr {$y_high - $y}] [$cell xMin] [expr {$y_high + $margin}]]
      }
      foreach choice [lsort -integer -index 0 $choices] {
        lassign $choice - new_x new_y
        if {![inside_any $boxes [expr {$new_x + $width / 2}] [expr {$new_y + $height / 2}]]} {
          $inst setLocation $new_x $new_y
          incr moved
          break
        }
      }
      break
    }
  }
  utl::info FLW 76 "$moved cells moved off the macros and their halos."
}

# the fences serve global placement alone: the legalizer packs region members from the region's corners
# (cells moved over 1 mm), and repair buffers, which join no group, cannot be legalized inside a fence
proc remove_regions {} {
  set block [ord::get_db_block]
  set count 0
  foreach region [$block getRegions] {
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    incr count
  }
  utl::info FLW 77 "$count regions removed after global placement."
}

# every detailed placement in the flow, including the ones inside the stock clock tree and global route steps,
# first moves cells off the macros
proc place_clear_of_macros {} {
  if {[info commands ::detailed_placement_unchecked] ne ""} return
  rename ::detailed_placement ::detailed_placement_unchecked
  proc ::detailed_placement {args} {
    clear_macro_areas
    uplevel 1 [list ::detailed_placement_unchecked {*}$args]
  }
}

proc report_regions {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set region_area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / ($dbu * $dbu)}]
    set members 0
    set outside 0
    set cell_area 0.0
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        incr members
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        if {![$inst isPlaced]} continue
        set cell [$inst getBBox]
        if {[$cell xMin] < [$box xMin] || [$cell yMin] < [$box yMin] || [$cell xMax] > [$box xMax] || [$cell yMax] > [$box yMax]} {
          incr outside
        }
      }
    }
    utl::info FLW 73 [format "Region %-12s %7.1f x %6.1f um at (%.1f %.1f), %5d cells, %4.1f%% full, %d outside." \
      [$region getName] [expr {double([$box xMax] - [$box xMin]) / $dbu}] [expr {double([$box yMax] - [$box yMin]) / $dbu}] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      $members [expr {100.0 * $cell_area / $region_area}] $outside]
  }
}
