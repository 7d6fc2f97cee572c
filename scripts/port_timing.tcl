# Worst setup and hold slack at the chip's data pins, one group of ports at a time, on the final database with
# sign-off's extracted parasitics and the func constraints: the figures of the integration notes' port tables.
# PORT_ODB, PORT_SDC, PORT_SPEF (a folder with one SPEF a corner) and SRAM_LIB_DIR name the inputs.
set corners {slow typ fast}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_2048x64_c2_bm_bist
set libraries [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $::env(SRAM_LIB_DIR)/${sram}_slow_1p08V_125C.lib] \
  typ [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $::env(SRAM_LIB_DIR)/${sram}_typ_1p20V_25C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $::env(SRAM_LIB_DIR)/${sram}_fast_1p32V_m55C.lib]]
set spef_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

# each group: name, direction, port patterns
set groups {
  link_inputs in {LINK_SYM[*] LINK_LOCK}
  ring_input in {RING_IN}
  east_outputs out {PIX[*] DE HSYNC VSYNC}
  ring_outputs out {RING_OUT IRQ}
}

proc need {file} {
  if {![file exists $file]} {
    puts "Error: $file is missing."
    exit 1
  }
}

foreach name {PORT_ODB PORT_SDC PORT_SPEF SRAM_LIB_DIR} {
  if {![info exists ::env($name)]} {
    puts "Error: $name is not set."
    exit 1
  }
}
need $::env(PORT_ODB)
need $::env(PORT_SDC)

# one session a corner, because a generated clock's latency mixes corners in a shared session
if {![info exists ::env(PORT_CORNER)]} {
  set failed 0
  foreach corner $corners {
    need $::env(PORT_SPEF)/[dict get $spef_names $corner].spef
  }
  foreach corner $corners {
    if {[catch {exec env PORT_CORNER=$corner openroad -exit -no_splash -threads 1 [info script] >@ stdout 2>@ stderr}]} {
      set failed 1
    }
  }
  exit $failed
}
set corner $::env(PORT_CORNER)

foreach file [dict get $libraries $corner] {
  need $file
  read_liberty $file
}
read_db $::env(PORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PORT_SPEF)/[dict get $spef_names $corner].spef

set failed 0
foreach {group direction patterns} $groups {
  set ports [get_ports -quiet $patterns]
  if {[llength $ports] == 0} {
    puts "Error: no port matches $patterns."
    set failed 1
    continue
  }
  set line [format "port_timing %-4s %-12s %2d ports" $corner $group [llength $ports]]
  foreach {check delay} {setup max hold min} {
    if {$direction eq "in"} {
      set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
    } else {
      set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
    }
    if {[llength $paths] == 0} {
      puts "Error: no $check path at $group ($patterns) at the $corner corner."
      set failed 1
      continue
    }
    set worst [lindex $paths 0]
    foreach path $paths {
      if {[get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    set pin [expr {$direction eq "in" ? [get_full_name [get_property $worst startpoint]] \
      : [get_full_name [get_property $worst endpoint]]}]
    append line [format "  %s %+.3f ns (%s)" $check [get_property $worst slack] $pin]
  }
  puts $line
}
exit $failed
