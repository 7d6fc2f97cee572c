read_db $::env(DIE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
puts [format "-rd width=%.3f -rd height=%.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
