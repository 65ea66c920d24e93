# Metal-only ECO, first stage: the patched logic on spare cells of the released routed database
# No cell is added, removed, moved or resized. Spare inputs leave their tie nets for the change's
# nets, spare outputs drive them, and released loads move to the patched nets.
source [file dirname [info script]]/setup.tcl
set released_dir $::env(MPS_RELEASED)
set patched_netlist $::env(MPS_PATCHED_NETLIST)
read_db $released_dir/6_final.odb

set report $build_dir/reports/7_1_eco_spare.rpt
file delete -force $report
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit 8

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Instances by name as the netlists write them
set instances [dict create]
set channel [open $build_dir/eco_released_cells.txt w]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  dict set instances $name $inst
  puts $channel $name
}
close $channel

# Edit list
set liberty [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $sram_masters {
  lappend liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
file mkdir $build_dir/eco_patch
set top_layer $::env(MPS_ECO_TOP_LAYER)
exec python3 [file dirname [info script]]/eco_patch.py $released_dir/1_2_yosys.v $patched_netlist \
  $build_dir/eco_released_cells.txt --liberty {*}$liberty --prefix eco2_ --work $build_dir/eco_patch \
  --def $released_dir/6_final.def --top-layer $top_layer --high-nets $build_dir/eco_high_nets.txt \
  > $build_dir/eco_edits.tcl 2>@ stderr

# Nets routed above the top layer in the release: the change must not reroute one
set high [dict create]
set channel [open $build_dir/eco_high_nets.txt]
foreach name [split [read $channel] "\n"] {
  if {$name ne ""} {
    dict set high $name 1
  }
}
close $channel
proc is_high {net} {
  return [dict exists $::high [$net getName]]
}

set registers {}
set gates {}
set rewires {}
proc eco_spare_register {name pins} {
  lappend ::registers [list $name $pins]
}
proc eco_spare_gate {name master output pins} {
  lappend ::gates [list $name $master $output $pins]
}
proc eco_rewire {from to} {
  lappend ::rewires [list $from $to]
}
source $build_dir/eco_edits.tcl
note "edit list: [llength $registers] registers, [llength $gates] gates, [llength $rewires] rewired nets"

proc released_inst {name} {
  if {![dict exists $::instances $name]} {
    error "$name is not in the released database"
  }
  return [dict get $::instances $name]
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Released pins of the change, for the choice of group
set anchors {}
foreach entry [concat $gates $registers] {
  foreach {pin source} [lindex $entry end] {
    if {[lindex $source 0] eq "pin"} {
      lappend anchors [center [[released_inst [lindex $source 1]] getBBox]]
    }
  }
}
foreach entry $rewires {
  set from [lindex $entry 0]
  set net [[[released_inst [lindex $from 1]] findITerm [lindex $from 2]] getNet]
  foreach iterm [$net getITerms] {
    lappend anchors [center [[$iterm getInst] getBBox]]
  }
}

# Spare cells by group, with the group's centre
set spares [dict create]
set group_sum [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(g[0-9]+)_} [$inst getName] -> group]} continue
  dict lappend spares $group $inst
  lassign [center [$inst getBBox]] x y
  if {![dict exists $group_sum $group]} {
    dict set group_sum $group [list 0 0 0]
  }
  lassign [dict get $group_sum $group] sx sy n
  dict set group_sum $group [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
}
set group_center [dict create]
dict for {group sum} $group_sum {
  lassign $sum sx sy n
  dict set group_center $group [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# Groups by the summed distance from their centre to the change's released pins
set ranking {}
dict for {group point} $group_center {
  lassign $point gx gy
  set total 0
  foreach anchor $anchors {
    lassign $anchor ax ay
    set total [expr {$total + abs($ax - $gx) + abs($ay - $gy)}]
  }
  lappend ranking [list $group $total]
}
set ranking [lsort -integer -index 1 $ranking]

# Cells the change needs: the gates, a flop for each register and a buffer for each register's reset
set needed {}
foreach entry $gates {
  lappend needed [list gate [lindex $entry 0] [lindex $entry 1]]
}
foreach entry $registers {
  lappend needed [list flop [lindex $entry 0] sg13g2_sdfrbpq_1]
  lappend needed [list buffer [lindex $entry 0] sg13g2_buf_2]
}

# Each cell from the best-ranked group that still has one of its master; the change stays in one
# group where that group holds all of it, and a cell that no group within reach holds stops the stage
set reach 400.0
set used [dict create]
set taken [dict create]
set best_group [lindex $ranking 0 0]
foreach item $needed {
  lassign $item kind name master
  set found {}
  foreach entry $ranking {
    set group [lindex $entry 0]
    lassign [dict get $group_center $group] gx gy
    lassign [dict get $group_center $best_group] bx by
    if {[um [expr {abs($gx - $bx) + abs($gy - $by)}]] > $reach} continue
    foreach inst [dict get $spares $group] {
      if {[[$inst getMaster] getName] ne $master || [dict exists $taken $inst]} continue
      set found $inst
      break
    }
    if {$found ne {}} break
  }
  if {$found eq {}} {
    error "no free $master within $reach um of group $best_group for $kind $name: the groups run short"
  }
  dict set taken $found 1
  dict set used "$kind $name" $found
  note "  $kind $name on [$found getName] ($master)"
}
note "groups ranked by distance to the change: [lrange $ranking 0 3]"

# Connections
# The spare cells and their tie nets are kept from repair, which also bars edits: the flag is
# lifted for the edit and set again after it.
set kept_insts {}
dict for {item inst} $used {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept_insts $inst
  }
}
set kept_nets {}
set touched [dict create]
proc touch {net} {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend ::kept_nets $net
  }
  dict set ::touched [$net getName] $net
}

proc new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  touch $net
  return $net
}

proc flop_of {register} {
  return [dict get $::used "flop $register"]
}

proc source_net {source} {
  lassign $source kind name pin
  switch $kind {
    net {
      return [new_net $name]
    }
    pin {
      set net [[[released_inst $name] findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "$name/$pin drives no net"
      }
      return $net
    }
    new {
      set flop [flop_of $name]
      set net [[$flop findITerm Q] getNet]
      if {$net eq "NULL"} {
        set net [new_net eco2_[regsub -all {[^A-Za-z0-9_]+} [regsub {\$.*} $name {}] _]]
        [$flop findITerm Q] connect $net
      }
      return $net
    }
    port {
      return [[$::block findBTerm $name] getNet]
    }
  }
  error "source $source has no net in a metal-only change"
}

# A spare input leaves its tie net for the given net.
proc connect_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# Gates
foreach entry $gates {
  lassign $entry name master output pins
  set inst [dict get $used "gate $name"]
  set iterm [$inst findITerm $output]
  if {[$iterm getNet] ne "NULL"} {
    error "[$inst getName]/$output is not open"
  }
  $iterm connect [new_net $name]
  foreach {pin source} $pins {
    if {[lindex $source 0] eq "const" && [lindex $source 1] == 0} continue
    if {[lindex $source 0] eq "const"} {
      error "$name/$pin wants a constant 1"
    }
    connect_input $inst $pin [source_net $source]
  }
}

# Released loads onto the patched nets
set moved_pins {}
foreach entry $rewires {
  lassign $entry from to
  set driver [[released_inst [lindex $from 1]] findITerm [lindex $from 2]]
  set net [$driver getNet]
  set target [source_net $to]
  touch $net
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    set inst [$iterm getInst]
    if {[string match spare_* [$inst getName]] && [dict exists $taken $inst]} continue
    note "  [$inst getName]/[[$iterm getMTerm] getName] moves from [$net getName] to [$target getName]"
    lappend moved_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    $iterm disconnect
    $iterm connect $target
  }
}

# Nets of a buffer tree below a root net
proc tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  return $nets
}

# Clock nets from a leaf up to the root, through buffers and clock gates
proc clock_path {net} {
  set path {}
  for {set depth 0} {$depth < 60 && $net ne "NULL"} {incr depth} {
    lappend path $net
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} break
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return $path
}

proc distance {a b} {
  lassign [center [$a getBBox]] ax ay
  lassign [center [$b getBBox]] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Registers
# The reset (specification, section Spare cells): the spare buffer takes the place of the nearest
# load of the reset tree and drives that load and the flop, so no net passes eight loads.
# Scan: the flop goes into the chain link whose two flops lie nearest to it on its own leaf, or
# failing that nearest at all, and takes its scan enable from the nearest scan enable net with a
# free load.
set reset_reach 60.0
set chain_lines {}
set channel [open $released_dir/scan_chains.txt]
foreach line [split [read $channel] "\n"] {
  lappend chain_lines $line
}
close $channel
set scan_enable [[$block findBTerm scan_en] getNet]

foreach entry $registers {
  lassign $entry name pins
  set flop [flop_of $name]
  set buffer [dict get $used "buffer $name"]
  dict for {pin source} $pins {
    switch $pin {
      CLK {
        if {$source ne {port {clk}}} {
          error "$name is clocked by $source; spare flops sit on clk leaves"
        }
      }
      RESET_B {
        # the nearest reset net with a free load takes the flop; only where every reset net
        # near it is full does the spare buffer stand in for one of the nearest net's loads
        set free {}
        set full {}
        foreach net [tree_nets [source_net $source]] {
          if {[is_high $net]} continue
          set count [expr {[llength [$net getITerms]] - 1}]
          foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set d [distance [$iterm getInst] $flop]
            if {$count < $fanout_limit && ($free eq {} || $d < [lindex $free 0])} {
              set free [list $d $net]
            }
            if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
            if {$full eq {} || $d < [lindex $full 0]} {
              set full [list $d $iterm]
            }
          }
        }
        if {$free ne {} && [um [lindex $free 0]] <= $reset_reach} {
          set reset_net [lindex $free 1]
          connect_input $flop RESET_B $reset_net
          note "  reset: [$flop getName]/RESET_B on [$reset_net getName], [llength [$reset_net getITerms]] pins now, nearest pin [format %.1f [um [lindex $free 0]]] um away"
        } elseif {$full ne {}} {
          set load [lindex $full 1]
          set reset_net [$load getNet]
          set local [new_net eco2_[regsub -all {[^A-Za-z0-9_]+} [regsub {\$.*} $name {}] _]_reset]
          touch $reset_net
          $load disconnect
          $load connect $local
          connect_input $buffer A $reset_net
          [$buffer findITerm X] connect $local
          connect_input $flop RESET_B $local
          dict set used "reset $name" $buffer
          note "  reset: [$buffer getName] takes [[$load getInst] getName]/[[$load getMTerm] getName] from [$reset_net getName] and drives it and [$flop getName]"
        } else {
          error "$name: the reset tree of $source has no load"
        }
      }
      D {
        connect_input $flop D [source_net $source]
      }
      default {
        error "$name/$pin has no place on a spare flop"
      }
    }
  }

  # Chain link
  # A link costs the tree levels from the flop's leaf up to where each of its two flops joins
  # the flop's clock path, and then its length: a link across branches would need hold cells.
  set leaf [[$flop findITerm CLK] getNet]
  set path [clock_path $leaf]
  set best {}
  foreach line $chain_lines {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    set flops [lrange $line 3 end]
    for {set index 0} {$index < [llength $flops] - 1} {incr index} {
      set from [lindex $flops $index]
      set to [lindex $flops [expr {$index + 1}]]
      if {![dict exists $instances $from] || ![dict exists $instances $to]} continue
      if {[is_high [[[dict get $instances $to] findITerm SCD] getNet]]} continue
      set length [expr {[distance [dict get $instances $from] $flop] + [distance [dict get $instances $to] $flop]}]
      if {[um $length] > 300} continue
      set levels 0
      foreach end [list $from $to] {
        set other [clock_path [[[dict get $instances $end] findITerm CLK] getNet]]
        set up 0
        foreach net $path {
          if {$net in $other} break
          incr up
        }
        incr levels $up
      }
      set cost [list $levels $length]
      if {$best eq {} || $levels < [lindex $best 0 0] || ($levels == [lindex $best 0 0] && $length < [lindex $best 0 1])} {
        set best [list $cost [lindex $line 0] $index $from $to]
      }
    }
  }
  if {$best eq {}} {
    error "$name: no chain link within 300 um"
  }
  lassign $best cost chain index from to
  set next [[dict get $instances $to] findITerm SCD]
  set link_net [$next getNet]
  set q_net [source_net [list new $name Q]]
  touch $link_net
  $next disconnect
  $next connect $q_net
  lappend moved_pins "[[dict get $instances $to] getName]/SCD"
  connect_input $flop SCD $link_net
  note "  scan: [$flop getName] goes into chain $chain between $from and $to, [lindex $cost 0] tree levels apart, [format %.1f [um [lindex $cost 1]]] um of link"
  dict set chain_insert $chain [list $index [$flop getName]]

  set best {}
  foreach net [tree_nets $scan_enable] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1 >= $fanout_limit} continue
    if {[is_high $net]} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set d [distance [$iterm getInst] $flop]
      if {$best eq {} || $d < [lindex $best 0]} {
        set best [list $d $net]
      }
    }
  }
  if {$best eq {}} {
    error "$name: no scan enable net with a free load"
  }
  connect_input $flop SCE [lindex $best 1]
  note "  scan enable: [$flop getName]/SCE on [[lindex $best 1] getName], driver [format %.1f [um [lindex $best 0]]] um away"
}

# Chain listing with the new flops
set channel [open $build_dir/scan_chains.txt w]
foreach line $chain_lines {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    puts $channel $line
    continue
  }
  set chain [lindex $line 0]
  if {[info exists chain_insert] && [dict exists $chain_insert $chain]} {
    lassign [dict get $chain_insert $chain] index flop
    set flops [linsert [lrange $line 3 end] [expr {$index + 1}] $flop]
    set line [join [list $chain [lindex $line 1] [llength $flops] {*}$flops] " "]
  }
  puts $channel $line
}
close $channel

# Fanout of every net that the change touched
set over {}
dict for {name net} $touched {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  if {$pins - 1 > $fanout_limit} {
    lappend over "$name ([expr {$pins - 1}] loads)"
  }
}
if {$over ne {}} {
  error "nets over $fanout_limit loads: $over"
}

foreach inst $kept_insts {
  $inst setDoNotTouch 1
}
foreach net [lsort -unique $kept_nets] {
  $net setDoNotTouch 1
}

# No touched net may have released wiring above the top layer, so those masks stay as released.
dict for {name net} $touched {
  if {[is_high $net]} {
    error "touched net $name is routed above $top_layer in the release"
  }
}

# Wires of the touched nets go; the route stage draws them anew
set touched_names {}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend touched_names $name
}
set channel [open $build_dir/eco_touched_nets.txt w]
puts $channel [join [lsort $touched_names] "\n"]
close $channel
note "touched nets: [llength $touched_names]"

# Spare list with the used cells marked, and the cells for the layout picture
set channel [open $released_dir/spare_cells.tsv]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel
set by_inst [dict create]
dict for {item inst} $used {
  if {[lindex $item 0] eq "buffer"} continue
  dict set by_inst [$inst getName] [lindex $item 1]
}
set channel [open $build_dir/spare_cells.tsv w]
foreach line $lines {
  set name [lindex [split $line "\t"] 0]
  if {[dict exists $by_inst $name]} {
    append line "\tused by [dict get $by_inst $name]"
  }
  puts $channel $line
}
close $channel
set channel [open $build_dir/eco_cells.txt w]
puts $channel [join [dict keys $by_inst] "\n"]
close $channel

# Pins whose paths the change makes: each used cell's output, the flop's data, scan and reset
# inputs, and the released pins that now take a new net
set channel [open $build_dir/eco_pins.txt w]
foreach name [dict keys $by_inst] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL}} continue
    if {[$iterm isOutputSignal] || ([regexp {^sg13g2_sdf} [[$inst getMaster] getName]] && [$mterm getName] in {D SCD SCE RESET_B})} {
      puts $channel "$name/[$mterm getName]"
    }
  }
}
foreach pin $moved_pins {
  puts $channel $pin
}
close $channel

write_db $build_dir/7_1_eco_spare.odb
write_def $build_dir/7_1_eco_spare.def
