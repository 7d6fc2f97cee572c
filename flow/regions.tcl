source $::env(FLOW_DIR)/region_procs.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_HALO_UM) * $dbu)}]
set depth [expr {round($::env(BAND_REGION_UM) * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# macro boxes by band
set macro_boxes [dict create]
set macro_x_min [$core xMax]
set macro_x_max [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  regexp {g_band\\?\[(\d+)\\?\]} [$inst getName] -> band
  set box [$inst getBBox]
  dict set macro_boxes $band [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]
  set macro_x_min [expr {min($macro_x_min, [$box xMin])}]
  set macro_x_max [expr {max($macro_x_max, [$box xMax])}]
}

# strips beside the pad rows
# the ring's descrambler-setting synchronizer is clocked by LCLK, so it joins LCLK's tree in the west strip, and the
# ring's register crosses to it within its 11.1 ns bound
make_region west_strip [list [$core xMin] [$core yMin] [expr {$macro_x_min - $halo}] [$core yMax]] \
  {u_core.u_link_rx. u_core.u_update_packer. u_core.u_update_fifo. u_core.u_link_reset. \
   u_core.u_link_reset_sync. u_core.u_lclk_mux. u_core.u_reg_ring.u_descramble_sync.}
make_region east_strip [list [expr {$macro_x_max + $halo}] [$core yMin] [$core xMax] [$core yMax]] \
  {u_core.u_refresh_timing. u_core.u_scanout. u_core.u_reg_ring. u_core.u_core_status. \
   u_core.u_core_reset_ctrl. u_core.u_core_reset. u_core.u_ring_reset. u_core.u_ring_chip_reset. \
   u_core.u_rclk_mux.}

# each band's input and capture registers, clock gate and BIST engine in a strip of the channel at its pin edge
# the pins are on the south edge in R0 and on the north edge in MX
dict for {band macro} $macro_boxes {
  lassign $macro x_low y_low x_high y_high orientation
  if {$orientation eq "R0"} {
    set top [expr {$y_low - $halo}]
    set bottom [expr {$top - $depth}]
  } else {
    set bottom [expr {$y_high + $halo}]
    set top [expr {$bottom + $depth}]
  }
  set bottom [expr {[$core yMin] + $row_height * int(ceil(double($bottom - [$core yMin]) / $row_height))}]
  set top [expr {[$core yMin] + $row_height * int(floor(double($top - [$core yMin]) / $row_height))}]
  make_region band_$band [list $x_low $bottom $x_high $top] \
    [list "u_core.u_frame_memory.g_band\[$band\]." "u_core.u_mbist.g_engine\[$band\]."]
}

# BIST control has no fence of its own: the placer diverges on a region of a few dozen cells (GPL-0304),
# and its wiring to the ten engines already draws it to the central area

# logic without a name of its own follows the registers that it feeds
assign_logic_to_regions
assign_registers_to_regions
assign_logic_to_regions
report_regions
