# a gate fed by a BIST engine register goes in front of band 3's capture register for A_DOUT[5],
# and another in front of band 6's A_ADDR[3]
read_db $::env(BIST_DB)
set block [ord::get_db_block]
set db [ord::get_db]

set bist_net NULL
foreach inst [$block getInsts] {
  if {[string match u_core.u_mbist.* [$inst getName]] && [$inst findITerm Q] ne "NULL" && [[$inst findITerm Q] getNet] ne "NULL"} {
    set bist_net [[$inst findITerm Q] getNet]
    break
  }
}
if {$bist_net eq "NULL"} {
  error "no BIST register found"
}

proc insert_gate {cell name net load} {
  set block [ord::get_db_block]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set gated [odb::dbNet_create $block ${name}_out]
  $load disconnect
  $load connect $gated
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $::bist_net
  [$gate findITerm X] connect $gated
  $gate setLocation {*}[[$load getInst] getLocation]
  $gate setPlacementStatus PLACED
}

set band3 [$block findInst {u_core.u_frame_memory.g_band\[3\].u_macro.u_sram}]
set dout [[$band3 findITerm {A_DOUT[5]}] getNet]
foreach iterm [$dout getITerms] {
  if {[$iterm isInputSignal]} {
    insert_gate sg13g2_and2_1 dout_mask $dout $iterm
    break
  }
}

set band6 [$block findInst {u_core.u_frame_memory.g_band\[6\].u_macro.u_sram}]
set addr [$band6 findITerm {A_ADDR[3]}]
insert_gate sg13g2_or2_1 addr_force [$addr getNet] $addr

write_db $::env(BIST_BAD_DB)
