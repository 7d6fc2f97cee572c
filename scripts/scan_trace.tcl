read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set chain_count 6

proc trace_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc trace_is_buffer {inst} {
  regexp {^sg13g2_(buf_|dlygate4sd|inv_)} [[$inst getMaster] getName]
}

proc trace_pad_pin {port pin} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "port $port is missing"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set core_pin [[$iterm getInst] findITerm $pin]
    if {$core_pin ne "NULL"} {
      return $core_pin
    }
  }
  error "port $port has no pad cell"
}

# scan loads of a net, through buffers and inverters, with the number of inversions
proc trace_scan_loads {net} {
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inversions
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[trace_is_buffer $inst]} {
        set output [$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]]
        if {[$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$inversions + [string match sg13g2_inv_* $master]}]]
        }
      } elseif {($pin eq "SCD" && [string match sg13g2_sdf* $master]) ||
                ($pin eq "D" && [string match sg13g2_dllrq_* $master]) ||
                ($pin eq "A1" && [string match sg13g2_mux2_* $master] && [string match scan_out_mux_* [$inst getName]])} {
        lappend found [list $inst $inversions]
      }
    }
  }
  return $found
}

# a clock pin's root: the pad that starts it, or the pad on the functional input of a clock mux
proc trace_clock_root {net} {
  for {set depth 0} {$depth < 128} {incr depth} {
    set driver [trace_driver $net]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
      return [[lindex [[[$inst findITerm pad] getNet] getBTerms] 0] getName]
    } elseif {[string match sg13g2_mux2_* $master]} {
      set net [[$inst findITerm A0] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master] || [trace_is_buffer $inst]} {
      set net [[$inst findITerm [expr {[string match *lgcp* $master] ? "CLK" : "A"}]] getNet]
    } else {
      error "clock net [$net getName] is driven by [$inst getName] ($master)"
    }
  }
  error "clock net [$net getName] has no root"
}

set flops 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    incr flops
  }
}

set stream [open $::env(SCAN_CHAINS) w]
puts $stream "flops $flops"
for {set k 0} {$k < $chain_count} {incr k} {
  set net [[trace_pad_pin "LINK_SYM\[$k\]" p2c] getNet]
  set out_pin [trace_pad_pin "PIX\[$k\]" c2p]
  set lines {}
  set length 0
  while {1} {
    set loads [trace_scan_loads $net]
    if {[llength $loads] != 1} {
      set names [lmap load $loads {[lindex $load 0] getName}]
      error "chain $k forks or stops after [llength $lines] cells at net [$net getName]: [llength $loads] scan loads ($names)"
    }
    lassign [lindex $loads 0] inst inversions
    if {$inversions % 2} {
      error "chain $k inverts between net [$net getName] and [$inst getName]"
    }
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_mux2_* $master]} {
      break
    }
    if {[string match sg13g2_dllrq_* $master]} {
      set net [[$inst findITerm Q] getNet]
      lappend lines "[$inst getName] latch [trace_clock_root [[$inst findITerm GATE_N] getNet]] [$net getName]"
    } else {
      set net [[$inst findITerm Q] getNet]
      lappend lines "[$inst getName] flop [trace_clock_root [[$inst findITerm CLK] getNet]] [$net getName]"
      incr length
    }
    if {$net eq "NULL"} {
      error "chain $k stops at [$inst getName], whose output is open"
    }
    if {[llength $lines] > $flops + 1000} {
      error "chain $k loops"
    }
  }

  # the scan-out mux must reach PIX[k], select the chain under TEST_MODE and pass the pixel bit otherwise
  set select [[$inst findITerm S] getNet]
  set test_mode [[trace_pad_pin TEST_MODE p2c] getNet]
  while {$select ne $test_mode} {
    set driver [trace_driver $select]
    if {$driver eq "NULL" || ![trace_is_buffer [$driver getInst]] || [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
      error "scan-out mux [$inst getName] of chain $k is not selected by TEST_MODE"
    }
    set select [[[$driver getInst] findITerm A] getNet]
  }
  set reached 0
  set pending [list [[$inst findITerm X] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending out_net]
    foreach iterm [$out_net getITerms] {
      if {$iterm eq $out_pin} {
        set reached 1
      } elseif {![$iterm isOutputSignal] && [trace_is_buffer [$iterm getInst]] && ![string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
        lappend pending [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  if {!$reached} {
    error "scan-out mux [$inst getName] of chain $k does not drive PIX\[$k\]"
  }

  puts $stream "chain $k LINK_SYM\[$k\] PIX\[$k\] $length"
  puts $stream [join $lines "\n"]
  puts $stream "end"
  puts "chain $k: $length flops, [expr {[llength $lines] - $length}] lockup latches"
}
close $stream
