# Register clock arrivals of CLK and LCLK are trimmed after the tree, ahead of timing repair.
#
# The tree builder balances each clock net on its own, so the registers behind the band and FIFO row gates come
# 0.3 to 0.5 ns after the ungated ones (run 13's placement, slow corner, placement estimate).
#
# Each tree is walked from its pad with a budget, the 98th percentile of the clock's register arrivals. A node is a
# buffer or clock gate on the tree, and its worst is the 98th percentile of the registers below it (the latest one
# below 50 registers), so that a few late registers do not keep the delay off a whole subtree. A node whose worst is
# early by at least 0.15 ns gets delay cells in front of its clock input, and their delay is taken off the budget of
# the nodes below it. A register that stays early by 0.30 ns or more on its leaf net gets cells of its own. Three
# passes, each timed again, take up what a cell's real delay left. On run 13's placement the trim took 262 cells
# with the latest register as a node's worst and thresholds of 0.10 and 0.25 ns, and 118 as it stands, with the
# tree's buf_8 leaves, for a spread of 0.37 ns in place of 0.32 ns.
# RCLK's tree is left alone; the clock muxes are not walked from CLK, since TEST_MODE is 0 in the functional
# constraints, and the lockup latches and macro clock pins are not balanced (the macros hang on their band gates'
# outputs, so they move with their band).

namespace eval clock_balance {
  variable budget_quantile 0.98
  variable node_quantile 0.98
  variable node_threshold 0.15
  variable sink_threshold 0.30
  variable passes 3
  # cells and the delay each gives at the slow corner into a buffer or a register clock pin, largest first
  variable cells {sg13g2_dlygate4sd3_1 0.62 sg13g2_dlygate4sd2_1 0.36 sg13g2_dlygate4sd1_1 0.28 sg13g2_buf_2 0.13}
  variable count 0
  variable arrivals {}
  variable children
  variable leaves

  proc is_register {inst} {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [string match scan_lockup_* [$inst getName]]} {
      return 0
    }
    return [regexp {^sg13g2_(s?df|dll|dlh)} [$master getName]]
  }

  proc output_net {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return [$iterm getNet]
      }
    }
    return ""
  }

  proc pin_of {iterm} {
    return [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"]
  }

  # a node's worst: the latest register below it, or, over many registers, a high percentile, so that a few late
  # registers do not keep a delay off the whole subtree
  proc worst_of {times} {
    variable node_quantile
    set times [lsort -real $times]
    if {[llength $times] < 50} {
      return [lindex $times end]
    }
    return [lindex $times [expr {int(([llength $times] - 1) * $node_quantile)}]]
  }

  # register arrivals below a net; records the nodes and registers on each net
  proc scan {net through_mux} {
    variable arrivals
    variable children
    variable leaves
    set below_times {}
    set children($net) {}
    set leaves($net) {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        set pin [pin_of $iterm]
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
          utl::error FLW 120 "[$inst getName] has no clock arrival."
        }
        lappend arrivals $arrival
        lappend leaves($net) [list $pin $inst $arrival]
        lappend below_times $arrival
        continue
      }
      set below [output_net $inst]
      if {$below eq "" || [$below getSigType] ne "CLOCK"} continue
      if {[string match *mux* [[$inst getMaster] getName]] && !$through_mux} continue
      set node_times [scan $below $through_mux]
      if {![llength $node_times]} continue
      lappend children($net) [list $iterm [worst_of $node_times]]
      lappend below_times {*}$node_times
    }
    return $below_times
  }

  # the largest cell whose delay fits, or nothing
  proc insert {pin inst delay} {
    variable cells
    variable count
    foreach {cell nominal} $cells {
      if {$nominal > $delay} continue
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $cell -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_balance_$count -net_name clock_balance_net_$count
      incr count
      return $nominal
    }
    return 0
  }

  proc descend {net budget} {
    variable children
    variable leaves
    variable node_threshold
    variable sink_threshold
    foreach leaf $leaves($net) {
      lassign $leaf pin inst arrival
      set added 0
      while {$budget - $arrival - $added >= $sink_threshold} {
        set step [insert $pin $inst [expr {$budget - $arrival - $added}]]
        if {!$step} break
        set added [expr {$added + $step}]
      }
    }
    foreach child $children($net) {
      lassign $child iterm worst
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set added 0
      if {[string match sg13g2_buf* $master] || [string match sg13g2_slgcp* $master]} {
        # cells in series in front of one node, so that its subtree needs no cells of its own
        while {$budget - $worst - $added >= $node_threshold} {
          set step [insert [pin_of $iterm] $inst [expr {$budget - $worst - $added}]]
          if {!$step} break
          set added [expr {$added + $step}]
        }
      }
      descend [output_net $inst] [expr {$budget - $added}]
    }
  }

  proc spread {pad through_mux} {
    variable arrivals
    set arrivals {}
    set root [output_net [[ord::get_db_block] findInst $pad]]
    scan $root $through_mux
    set sorted [lsort -real $arrivals]
    return [list $root $sorted]
  }

  proc run {} {
    variable passes
    variable count
    variable budget_quantile
    # the flow's constraints hold TEST_MODE at 0 here, so each register has its functional clock only
    report_wns
    foreach {pad through_mux} {u_pad_clk 0 u_pad_lclk 1} {
      estimate_parasitics -placement
      lassign [spread $pad $through_mux] root sorted
      utl::info FLW 121 "$pad before balancing: [llength $sorted] registers, [format %.3f [lindex $sorted 0]] to [format %.3f [lindex $sorted end]] ns."
    }
    for {set pass 0} {$pass < $passes} {incr pass} {
      set before $count
      foreach {pad through_mux} {u_pad_clk 0 u_pad_lclk 1} {
        estimate_parasitics -placement
        lassign [spread $pad $through_mux] root sorted
        set budget [lindex $sorted [expr {int(([llength $sorted] - 1) * $budget_quantile)}]]
        descend $root $budget
      }
      utl::info FLW 122 "Balancing pass $pass: [expr {$count - $before}] delay cells."
    }
    foreach {pad through_mux} {u_pad_clk 0 u_pad_lclk 1} {
      estimate_parasitics -placement
      lassign [spread $pad $through_mux] root sorted
      utl::info FLW 123 "$pad after balancing: [llength $sorted] registers, [format %.3f [lindex $sorted 0]] to [format %.3f [lindex $sorted end]] ns."
    }
    utl::info FLW 124 "$count delay cells balance the clock trees."
  }
}

clock_balance::run
