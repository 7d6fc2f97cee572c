read_db $::env(VIEWS_ODB)

# core fillers hold no devices, while every pad cell stays, so the supply pads keep their pins
set fillers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fillers [$master getName]
    }
  }
}
write_verilog -include_pwr_gnd -remove_cells $fillers $::env(VIEWS_NETLIST)
puts "wrote $::env(VIEWS_NETLIST)"
