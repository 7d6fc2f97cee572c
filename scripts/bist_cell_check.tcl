foreach liberty $::env(BIST_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(BIST_DB)
set block [ord::get_db_block]

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc display {name} {
  string map {\\ {}} $name
}

proc in_bist {inst} {
  regexp {(^|\.)u_mbist\.} [$inst getName]
}

# buffer and inverter by their Liberty function, register by a D pin on a sequential cell (clock gates have none)
set kinds [dict create]
proc cell_kind {inst} {
  global kinds
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $kinds $name]} {
    set cell [get_lib_cells -quiet $name]
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      # an antenna diode only loads the net
      set kind diode
    } elseif {$cell eq ""} {
      set kind other
    } elseif {[get_property [lindex $cell 0] is_buffer]} {
      set kind buffer
    } elseif {[get_property [lindex $cell 0] is_inverter]} {
      set kind inverter
    } elseif {[$master isSequential] && [$master findMTerm D] ne "NULL"} {
      set kind register
    } else {
      set kind logic
    }
    dict set kinds $name $kind
  }
  dict get $kinds $name
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# true when the fan-in of a cell reaches an instance of the BIST engines through logic
proc reaches_bist {start} {
  set seen [dict create]
  set pending [list $start]
  while {[llength $pending] && [dict size $seen] < 20000} {
    set pending [lassign $pending inst]
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    if {[in_bist $inst]} {
      return 1
    }
    if {$inst ne $start && [cell_kind $inst] eq "register"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          lappend pending [$driver getInst]
        }
      }
    }
  }
  return 0
}

proc describe {inst} {
  set origin [expr {[reaches_bist $inst] ? "its fan-in reaches the BIST engines" : "its fan-in does not reach the BIST engines"}]
  return "[display [$inst getName]] ([[$inst getMaster] getName], $origin)"
}

# a macro input pin must be driven by a register outside the BIST engines through cells whose Liberty function
# is a buffer (buffers and hold delay cells) or an inverter, with an even number of inverters
proc trace_input {pin} {
  set chain {}
  set inversions 0
  set net [$pin getNet]
  while {[llength $chain] < 64} {
    if {$net eq "NULL"} {
      return [list error "is not connected"]
    }
    if {[llength [$net getBTerms]]} {
      return [list error "is driven from port [[lindex [$net getBTerms] 0] getName]"]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq "NULL"} {
      return [list error "has no driver"]
    }
    switch [cell_kind $driver] {
      buffer -
      inverter {
        if {[cell_kind $driver] eq "inverter"} {
          incr inversions
        }
        lappend chain $driver
        set input [signal_input $driver]
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
      }
      register {
        if {[in_bist $driver]} {
          return [list error "is driven by BIST register [describe $driver]"]
        }
        if {$inversions % 2} {
          return [list error "sees $inversions inverters from [display [$driver getName]]"]
        }
        return [list ok $driver [llength $chain]]
      }
      default {
        return [list error "is driven through [describe $driver]"]
      }
    }
  }
  return [list error "has a chain of more than 64 cells"]
}

# a macro output pin must reach only D pins of registers outside the BIST engines, through the same cells
proc trace_output {pin} {
  set macro [$pin getInst]
  set captures {}
  set longest 0
  if {[$pin getNet] eq "NULL"} {
    return [list error "is not connected"]
  }
  set pending [list [list [$pin getNet] 0 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inversions depth
    if {$depth > 64} {
      return [list error "has a chain of more than 64 cells"]
    }
    if {[llength [$net getBTerms]]} {
      return [list error "reaches port [[lindex [$net getBTerms] 0] getName]"]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      switch [cell_kind $load] {
        diode {
          continue
        }
        buffer -
        inverter {
          set output NULL
          foreach other [$load getITerms] {
            if {[$other isOutputSignal]} {
              set output [$other getNet]
            }
          }
          if {$output eq "NULL"} continue
          set parity [expr {$inversions + ([cell_kind $load] eq "inverter")}]
          lappend pending [list $output $parity [expr {$depth + 1}]]
        }
        register {
          if {[[$iterm getMTerm] getName] ne "D"} {
            return [list error "reaches pin [[$iterm getMTerm] getName] of [describe $load]"]
          }
          if {[in_bist $load]} {
            return [list error "is captured by BIST register [describe $load]"]
          }
          if {$inversions % 2} {
            return [list error "reaches [display [$load getName]] through an odd number of inverters"]
          }
          lappend captures $load
          set longest [expr {max($longest, $depth)}]
        }
        default {
          return [list error "reaches [describe $load] before its capture register"]
        }
      }
    }
  }
  if {![llength $captures]} {
    return [list error "reaches no capture register"]
  }
  return [list ok $captures $longest]
}

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_2048x64_c2_bm_bist"} {
    lappend macros [list [display [$inst getName]] $inst]
  }
}
if {[llength $macros] != 10} {
  fail "[llength $macros] SRAM macros, not 10"
}

foreach item [lsort -dictionary -index 0 $macros] {
  lassign $item name macro
  set before $failures
  set inputs 0
  set outputs 0
  set drivers [dict create]
  set captures [dict create]
  set deepest 0
  set buffered 0
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^A_(MEN|WEN|REN|ADDR|DIN|BM)(\[|$)} $pin]} {
      incr inputs
      set result [trace_input $iterm]
      if {[lindex $result 0] ne "ok"} {
        fail "$name $pin [lindex $result 1]"
        continue
      }
      dict set drivers [[lindex $result 1] getName] 1
      set deepest [expr {max($deepest, [lindex $result 2])}]
      if {[lindex $result 2]} {
        incr buffered
      }
    } elseif {[regexp {^A_DOUT\[} $pin]} {
      incr outputs
      set result [trace_output $iterm]
      if {[lindex $result 0] ne "ok"} {
        fail "$name $pin [lindex $result 1]"
        continue
      }
      foreach register [lindex $result 1] {
        dict set captures [$register getName] 1
      }
      set deepest [expr {max($deepest, [lindex $result 2])}]
      if {[lindex $result 2]} {
        incr buffered
      }
    }
  }
  if {$inputs != 142 || $outputs != 64} {
    fail "$name has $inputs functional inputs and $outputs data outputs, not 142 and 64"
  }
  set status [expr {$failures == $before ? "pass" : "FAIL"}]
  puts [format "%s %s: %d inputs from %d registers, %d outputs into %d registers, %d pins buffered, longest chain %d cells" \
    $status $name $inputs [dict size $drivers] $outputs [dict size $captures] $buffered $deepest]
}

if {$failures} {
  puts "bist cell check: $failures failures"
  exit 1
}
puts "bist cell check: no BIST cell or logic between the functional pins of [llength $macros] macros and their registers"
