# Clock tree stages by level, found by walking each tree from its port

# Level 1 is what the port drives, level 2 what level 1 drives, and so on. A stage is a buffer, a
# clock gate or an inverter (the tree builder's dummy loads); registers and SRAMs end the walk. Returns {instance clock level cell dbInst}
# for each.
proc tree_stages {} {
  set block [ord::get_db_block]
  set stages {}
  foreach port {clk ring_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "tree levels: the block has no port $port"
    }
    set nets [list [$bterm getNet]]
    set level 0
    while {[llength $nets] > 0} {
      incr level
      if {$level > 64} {
        error "tree levels: $port has more than 64 levels, so the walk found a loop"
      }
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {[$iterm getIoType] ne "INPUT"} continue
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[string match sg13g2_buf_* $master]} {
            set output [[$inst findITerm X] getNet]
          } elseif {[string match sg13g2_inv_* $master]} {
            set output [[$inst findITerm Y] getNet]
          } elseif {[string match sg13g2_*lgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            set output [[$inst findITerm GCLK] getNet]
          } else {
            continue
          }
          lappend stages [list [$inst getName] $port $level $master $inst]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
      set nets $next
    }
  }
  return $stages
}

# Stage count and cells of each clock and level, then totals by cell
proc report_tree_levels {} {
  set rows [dict create]
  set totals [dict create]
  foreach stage [tree_stages] {
    lassign $stage name port level master
    dict update rows "$port $level" cells {
      dict incr cells $master
    }
    dict incr totals "$port $master"
  }
  puts ""
  puts "Clock tree stages by level (level 1 is driven by the port)"
  puts ""
  puts [format "%-9s %5s %6s  %s" clock level stages cells]
  foreach key [dict keys $rows] {
    lassign $key port level
    set cells [dict get $rows $key]
    set count [tcl::mathop::+ {*}[dict values $cells]]
    set text [lmap master [lsort [dict keys $cells]] {string cat "$master " [dict get $cells $master]}]
    puts [format "%-9s %5d %6d  %s" $port $level $count [join $text ", "]]
  }
  puts ""
  puts "Clock tree stages by cell"
  puts ""
  foreach key [lsort [dict keys $totals]] {
    lassign $key port master
    puts [format "%-9s %-16s %6d" $port $master [dict get $totals $key]]
  }
  puts ""
}

# One line for each stage, for the power table
proc write_tree_levels {file} {
  set channel [open $file w]
  puts $channel "instance\tclock\tlevel\tcell"
  foreach stage [tree_stages] {
    puts $channel [join [lrange $stage 0 3] "\t"]
  }
  close $channel
}
