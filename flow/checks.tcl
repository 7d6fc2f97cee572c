proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend macros $inst
    }
  }
  set errors 0
  foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      utl::warn FLW 40 "Macro [$inst getName] is not fixed."
      incr errors
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::warn FLW 41 "Macro [$inst getName] lies outside the core."
      incr errors
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      utl::warn FLW 42 "Macro [$inst getName] is off the manufacturing grid."
      incr errors
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getId] >= [$second getId]} continue
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        utl::warn FLW 43 "Macros [$first getName] and [$second getName] overlap."
        incr errors
      }
    }
  }
  if {$errors} {
    utl::error FLW 44 "Illegal macro placement: $errors faults."
  }
  utl::info FLW 45 "[llength $macros] macros placed legally."
}

proc check_supplies {{stage grid}} {
  set block [ord::get_db_block]
  set errors 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        utl::warn FLW 50 "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net."
        incr errors
      }
    }
  }
  if {$errors} {
    utl::error FLW 51 "$errors supply pins are unconnected."
  }
  # cells are not on their rails until legalized, so after global placement only the grid itself is traced
  foreach net {VDD VSS} {
    if {$stage eq "global_place"} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
  utl::info FLW 52 "Every supply pin is connected and the VDD and VSS grids are whole."
}
