# LCLK and PIX[3] change places with their bond pads, and the north IOVSS pad is taken out
read_db $::env(PAD_DB)
set block [ord::get_db_block]

proc pad_of {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "no pad for $port"
}

set first [pad_of LCLK]
set second [pad_of {PIX[3]}]
set moved [list $first $second \
  [$block findInst "IO_BOND_[$first getName]"] [$block findInst "IO_BOND_[$second getName]"]]
set places {}
foreach inst $moved {
  lappend places [list [$inst getOrient] {*}[$inst getLocation]]
}
foreach index {0 1 2 3} other {1 0 3 2} {
  lassign [lindex $places $other] orient x y
  [lindex $moved $index] setPlacementStatus PLACED
  [lindex $moved $index] setOrient $orient
  [lindex $moved $index] setLocation $x $y
}

odb::dbInst_destroy [$block findInst IO_BOND_u_pad_iovss_north]
odb::dbInst_destroy [$block findInst u_pad_iovss_north]
write_db $::env(PAD_BAD_DB)
