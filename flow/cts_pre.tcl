source $::env(FLOW_DIR)/region_procs.tcl
place_clear_of_macros

# clock nets are routed on Metal4 and Metal5 (fastroute.tcl), whose resistance is a quarter to a half of the
# lower layers', so the tree is built and balanced with their wire estimate
set_wire_rc -clock -layers {Metal4 Metal5}

# the macro clock pins leave the band clocks while the tree is built, and go back on the clock gate outputs after it,
# so that each macro is clocked a few hundred picoseconds ahead of its capture registers
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 80 "[$inst getName]/$pin has no clock."
    }
    lappend ::macro_clock_pins $iterm $net
    $iterm disconnect
  }
}
utl::info FLW 81 "[expr {[llength $::macro_clock_pins] / 2}] macro clock pins held out of the tree."
