set stages {
  synth base/1_synth.odb
  place base/3_place.odb
  cts base/4_cts.odb
  route base/5_route.odb
  final base/6_final.odb
  eco2 eco2/6_final.odb
  eco eco/6_final.odb
  eco_cap eco_cap/6_final.odb
}
set last eco_cap
if {[info exists ::env(AREA_LAST)]} {
  set last $::env(AREA_LAST)
}
if {$last ni [lrange [dict keys $stages] 1 end]} {
  puts "Error: AREA_LAST is $last, not one of [lrange [dict keys $stages] 1 end]."
  exit 1
}

# every database up to the last one must be there before any is read
set files {}
dict for {stage path} $stages {
  set file $::env(AREA_RESULTS)/$path
  if {![file exists $file]} {
    puts "Error: $file is missing."
    exit 1
  }
  dict set files $stage $file
  if {$stage eq $last} break
}

proc is_register {master} {
  return [regexp {^sg13g2_(s?df|dll|dlh)} $master]
}

# cells of each database, areas in square database units
set cells {}
set first {}
set totals {}
dict for {stage file} $files {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set fillers 0
  set taps 0
  set area 0
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![string match CORE* $type]} continue
    set name [$inst getName]
    set master_name [$master getName]
    if {$type eq "CORE_SPACER" || [string match sg13g2_fill_* $master_name] || [string match sg13g2_decap_* $master_name]} {
      incr fillers
      continue
    }
    set cell_area [expr {[$master getWidth] * [$master getHeight]}]
    if {$type eq "CORE_WELLTAP" || [string match tap* $name]} {
      set type CORE_WELLTAP
      incr taps
    } else {
      incr count
    }
    incr area $cell_area
    dict set found $name [list $master_name $cell_area $type]
    if {![dict exists $first $name]} {
      dict set first $name $stage
    }
  }
  dict set cells $stage $found
  dict set totals $stage [list $count [expr {$count + $taps + $fillers}] $area]
  odb::dbDatabase_destroy $db
}
set scale [expr {double($dbu) * $dbu}]

# growth by class, on the last database
set labels {
  synth "synthesis"
  removed "cells removed after synthesis"
  scan "scan replacement, synthesis to placement"
  chain "lockup latches, their ties, chain-end muxes"
  tie "tie cells, shared by nearby constant pins"
  tree "clock tree buffers, dummy loads and clones"
  balance "clock balancing delay cells"
  tree_edit "clock mux, macro pin and far-register buffers"
  flow_hold "hold buffers, flow repair"
  round_hold "hold buffers, routed rounds and final stage"
  design "design repair buffers"
  setup "setup repair buffers"
  resize "resizing of synthesized cells"
  antenna "antenna cells"
  tap "taps"
}
set rows {}
foreach key [dict keys $labels] {
  dict set rows $key {0 0 0}
}
proc add {key count changed area} {
  lassign [dict get $::rows $key] old_count old_changed old_area
  dict set ::rows $key [list [expr {$old_count + $count}] [expr {$old_changed + $changed}] [expr {$old_area + $area}]]
}

set synth [dict get $cells synth]
set placed [dict get $cells place]
set final [dict get $cells $last]
set unknown {}
dict for {name entry} $synth {
  lassign $entry master area
  add synth 1 0 $area
  if {![dict exists $final $name]} {
    add removed -1 0 [expr {-$area}]
    continue
  }
  set final_area [lindex [dict get $final $name] 1]
  if {[is_register $master] && [dict exists $placed $name]} {
    lassign [dict get $placed $name] placed_master placed_area
    if {$placed_master ne $master} {
      add scan 0 1 [expr {$placed_area - $area}]
    }
    set area $placed_area
    set master $placed_master
  }
  if {[lindex [dict get $final $name] 0] ne $master} {
    add resize 0 1 [expr {$final_area - $area}]
  }
}
dict for {name entry} $final {
  if {[dict exists $synth $name]} continue
  lassign $entry master area type
  set class ""
  if {$type eq "CORE_ANTENNACELL"} {
    set class antenna
  } elseif {$type eq "CORE_WELLTAP"} {
    set class tap
  } else {
    switch -glob -- $name {
      scan_lockup_* - scan_tie_* - scan_out_mux_* {set class chain}
      clkbuf_* - clkload* - clkfan_* - clone_* {set class tree}
      clock_balance_* {set class balance}
      clkmux_buffer_* - macro_clock_buffer_* - clock_far_buffer_* {set class tree_edit}
      hold* {set class [expr {[dict get $first $name] in {eco2 eco} ? "round_hold" : "flow_hold"}]}
      pad_hold_buffer_* {set class round_hold}
      wire* - fanout* - load_slew* - max_cap* - max_length* - extracted_cap_buffer_* {set class design}
      rebuffer* - split* - clone* {set class setup}
    }
    if {$class eq "" && [string match sg13g2_tie* $master]} {
      set class tie
    }
  }
  if {$class eq ""} {
    regsub {[0-9_].*$} $name {} prefix
    dict incr unknown "$prefix* $master"
    continue
  }
  add $class 1 0 $area
}

set final_area [lindex [dict get $totals $last] 2]
set final_count [dict size $final]
set count_sum 0
set area_sum 0
puts "build $::env(AREA_RESULTS), growth from synthesis to $last"
puts [format "%-44s %8s %8s %12s" class cells changed area_um2]
dict for {key row} $rows {
  lassign $row count changed area
  incr count_sum $count
  incr area_sum $area
  puts [format "%-44s %8d %8d %12.1f" [dict get $labels $key] $count $changed [expr {$area / $scale}]]
}
puts [format "%-44s %8d %8s %12.1f" "unexplained remainder" [expr {$final_count - $count_sum}] - \
  [expr {($final_area - $area_sum) / $scale}]]
puts [format "%-44s %8d %8s %12.1f" "standard cells at $last, fillers excluded" $final_count - [expr {$final_area / $scale}]]
dict for {key count} $unknown {
  puts "remainder: $count cells $key"
}

# totals of each database, for quoting
puts [format "%-6s %8s %12s %12s %8s" stage cells with_fill area_um2 growth]
set synth_area [lindex [dict get $totals synth] 2]
dict for {stage total} $totals {
  lassign $total count all area
  puts [format "%-6s %8d %12d %12.1f %8.3f" $stage $count $all [expr {$area / $scale}] [expr {double($area) / $synth_area}]]
}
puts "cells counts standard cells without fillers, decaps and taps, with_fill counts them all, and area leaves out fillers and decaps"

# hold buffers by the pin that their chain ends on
set db [odb::dbDatabase_create]
odb::read_db $db [dict get $files $last]
set block [[$db getChip] getBlock]
set hold_count 0
set scan_count 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]] && ![string match pad_hold_buffer_* [$inst getName]]} continue
  incr hold_count
  set current $inst
  set at_scan 0
  for {set step 0} {$step < 100} {incr step} {
    set next ""
    foreach output [$current getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} continue
        if {[[$load getMTerm] getName] eq "SCD"} {
          set at_scan 1
        } elseif {[string match hold* [[$load getInst] getName]]} {
          set next [$load getInst]
        }
      }
    }
    if {$at_scan || $next eq ""} break
    set current $next
  }
  incr scan_count $at_scan
}
odb::dbDatabase_destroy $db
puts "hold buffers at $last: $hold_count, $scan_count of them in front of a scan data input (SCD)"
