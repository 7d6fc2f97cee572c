# signal ports sit on the Metal5 shape of their pad cell's pad terminal, which the bond pad above joins to
# TopMetal2; declared on the bond pad itself they would count as signal wiring above Metal5
set block [ord::get_db_block]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set pad ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      set pad $iterm
    }
  }
  if {$pad eq ""} {
    utl::error FLW 90 "Port [$bterm getName] has no pad cell."
  }
  set box [$pad getBBox]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  $bpin setPlacementStatus FIRM
  incr moved
}
utl::info FLW 91 "$moved signal ports on their pad terminals' Metal5."
