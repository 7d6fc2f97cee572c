# the placer charges every macro and blockage of the core against each region's free area (GPL-0304 follows),
# so both are lifted for global placement and put back after it; the cut rows keep most cells off the macros
# meanwhile, and clear_macro_areas moves the rest
set block [ord::get_db_block]
set ::held_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  lappend ::held_macros [list [$inst getName] [$inst getMaster] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus] $pins]
  odb::dbInst_destroy $inst
}
set ::held_blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::held_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}
utl::info FLW 74 "[llength $::held_macros] macros and [llength $::held_blockages] blockages lifted for global placement."
