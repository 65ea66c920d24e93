# Shared tie cells
# repair_tie_fanout gives every tied pin a tie cell of its own, about 4,800 here for the reset pins of
# the flip-flops without a reset and the SRAMs' test pins. Once the registers sit where they stay, the
# loads are grouped by a square of the die, up to the kit's fanout limit a group. Each group keeps one
# tie cell, moved to the middle of its loads, and the others are removed.
proc share_ties {bin_um max_fanout} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {round($bin_um * $dbu)}]
  set before 0
  set after 0
  foreach tie_master {sg13g2_tiehi sg13g2_tielo} {
    # Tie cells of this master with their one load, by square
    set groups [dict create]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $tie_master} continue
      set output [lindex [$inst getITerms] [lsearch -exact [lmap iterm [$inst getITerms] {[$iterm getMTerm] getName}] [expr {$tie_master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]]]
      set net [$output getNet]
      if {$net eq "NULL"} {
        error "tie cell [$inst getName] drives no net"
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if {$iterm ne $output} {
          lappend loads $iterm
        }
      }
      if {[llength [$net getBTerms]] > 0 || [llength $loads] != 1} {
        # Left as it is: a port or more than one load
        continue
      }
      set load [lindex $loads 0]
      set box [[$load getInst] getBBox]
      set key [list [expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]]
      dict lappend groups $key [list $inst $net $load]
      incr before
    }

    # Up to max_fanout loads on each kept tie cell
    dict for {key members} $groups {
      for {set first 0} {$first < [llength $members]} {incr first $max_fanout} {
        set group [lrange $members $first [expr {$first + $max_fanout - 1}]]
        lassign [lindex $group 0] keep keep_net
        set sum_x 0
        set sum_y 0
        foreach member $group {
          lassign $member inst net load
          set box [[$load getInst] getBBox]
          incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
          incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
          if {$inst ne $keep} {
            $load disconnect
            $load connect $keep_net
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
          }
        }
        set n [llength $group]
        $keep setLocation [expr {$sum_x / $n}] [expr {$sum_y / $n}]
        $keep setPlacementStatus PLACED
        incr after
      }
    }
  }
  return [list $before $after]
}
