foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)

# the board's driver on a clock port would be counted into every arc of the model,
# so the SDC's driving cell is kept on the data inputs only
rename set_driving_cell set_board_driving_cell
proc set_driving_cell {args} {
  set data_inputs [all_inputs -no_clocks]
  set ports [lmap port [get_ports [lindex $args end]] {
    if {$port ni $data_inputs} continue
    set port
  }]
  set_board_driving_cell {*}[lrange $args 0 end-1] $ports
}

read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

write_timing_model -library_name lemongrass_tcon_$::env(VIEWS_CORNER) -cell_name lemongrass_tcon $::env(VIEWS_LIBERTY)
puts "wrote $::env(VIEWS_LIBERTY)"
