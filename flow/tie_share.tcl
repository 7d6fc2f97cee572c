# Constant pins share tie cells.
#
# The floorplan step gives every constant pin a tie cell of its own (2,663 in run 11, 19,327 um2), most of them on the
# reset pins of the flops that have no reset. After global placement each tie sits beside its pin, so the pins are
# grouped by place: the core is cut into squares of TIE_SHARE_UM, and the pins of one kind in a square are taken in
# order along a short walk and shared out in groups of at most TIE_SHARE_FANOUT, the library's default fanout limit.
# Each group keeps one tie cell, placed at the group's centre, and the others are removed. A pin is then at most
# about 1.4 times TIE_SHARE_UM from its tie.
namespace eval tie_share {
  proc run {size_um fanout} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set size [expr {round($size_um * $dbu)}]
    set before 0
    set after 0
    foreach {master port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
      set squares [dict create]
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        incr before
        set net [[$inst findITerm $port] getNet]
        set loads {}
        if {$net ne "NULL"} {
          foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
              lappend loads $iterm
            }
          }
        }
        if {[llength $loads] != 1} {
          # a tie that already drives several pins or none is left as it is
          incr after
          continue
        }
        lassign [[lindex $loads 0] getAvgXY] found x y
        set key [list [expr {$x / $size}] [expr {$y / $size}]]
        dict lappend squares $key [list $x $y $inst $net [lindex $loads 0]]
      }
      dict for {key members} $squares {
        lassign $key column row
        # a serpentine over the square's rows of 10 um keeps each group together
        set keyed {}
        foreach member $members {
          lassign $member x y
          set band [expr {$y / (10 * $dbu)}]
          lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $member]
        }
        set ordered [lmap item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {lindex $item 2}]
        set count [llength $ordered]
        set groups [expr {($count + $fanout - 1) / $fanout}]
        for {set g 0} {$g < $groups} {incr g} {
          set first [expr {$g * $count / $groups}]
          set last [expr {($g + 1) * $count / $groups - 1}]
          set group [lrange $ordered $first $last]
          lassign [lindex $group 0] x y keep keep_net
          set sum_x 0
          set sum_y 0
          foreach member $group {
            lassign $member x y inst net load
            incr sum_x $x
            incr sum_y $y
            if {$inst eq $keep} continue
            $load disconnect
            $load connect $keep_net
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
          }
          set n [llength $group]
          set width [[$keep getMaster] getWidth]
          $keep setLocation [expr {$sum_x / $n - $width / 2}] [expr {$sum_y / $n}]
          $keep setPlacementStatus PLACED
          incr after
        }
      }
    }
    utl::info FLW 130 "Tie cells shared: $before before, $after after, at most $fanout pins each within squares of $size_um um."
  }
}

tie_share::run $::env(TIE_SHARE_UM) $::env(TIE_SHARE_FANOUT)
