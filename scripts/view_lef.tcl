read_db $::env(VIEWS_ODB)

# the chip is not routed over, so every layer it uses is blocked whole
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
