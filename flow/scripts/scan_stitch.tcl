# Scan chains stitched by location, flops behind one clock gate in a row: eight on clk, one on ring_clk
source [file dirname [info script]]/setup.tcl
read_db $build_dir/3_2_slice.odb
source [file dirname [info script]]/timing.tcl

set report $build_dir/reports/3_3_scan_stitch.rpt
file delete -force $report
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The driver of a net: an instance pin, a port, or nothing
proc driver_of {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

# Clock port that reaches a pin through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 50} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq {}} {
      return ""
    }
    lassign $driver kind object
    if {$kind eq "port"} {
      return $object
    }
    set inst [$object getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc is_scan_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

# First stage of a synchronizer: its D comes from a tie cell, or from a flop on another clock
proc first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq {} || [lindex $driver 0] eq "port"} {
      return 0
    }
    set source [[lindex $driver 1] getInst]
    set master [[$source getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 1
    }
    if {[is_scan_flop $source]} {
      return [expr {[clock_root [$source findITerm CLK]] ne $domain}]
    }
    if {![regexp {^sg13g2_buf_} $master]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

# Scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root ni {clk ring_clk}} {
    error "[$inst getName] is clocked from '$root', not from clk or ring_clk"
  }
  set box [$inst getBBox]
  dict lappend domains $root [list $inst [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Serpentine order within a band
# Columns of 40 um run west to east, and the order turns at each column's end.
proc serpentine {flops} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr {int($x / 40.0)}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $height $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

# The clock gate that a flop's clock passes, or the clock port if none
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 50} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq {}} {
      return ""
    }
    lassign $driver kind object
    if {$kind eq "port"} {
      return $object
    }
    set source [$object getInst]
    set master [[$source getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      return [$source getName]
    }
    if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
      return ""
    }
    set net [[$source findITerm A] getNet]
  }
  return ""
}

# Serpentine order by clock group within a band
# Flops behind one clock gate follow each other, so that a scan-in path leaves a gate's branch of
# the tree only where one group ends. Groups go west to east by their mean x, and every other
# group's serpentine runs east to west, so that one group ends near where the next begins.
proc grouped_serpentine {flops} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [clock_group [lindex $flop 0]] $flop
  }
  set keyed {}
  dict for {group members} $groups {
    set sum 0.0
    foreach flop $members {
      set sum [expr {$sum + [lindex $flop 1]}]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] $group]
  }
  set order {}
  set reverse 0
  foreach item [lsort -real -index 0 $keyed] {
    set part [serpentine [dict get $groups [lindex $item 1]]]
    if {$reverse} {
      set part [lreverse $part]
    }
    lappend order {*}$part
    set reverse [expr {!$reverse}]
  }
  return $order
}

proc stitch {chain insts domain} {
  set block [ord::get_db_block]

  # The last flop must not be the first stage of a synchronizer
  set last [expr {[llength $insts] - 1}]
  while {$last >= 0 && [first_stage [lindex $insts $last] $domain]} {
    incr last -1
  }
  if {$last < 0} {
    error "scan chain $chain has no flop that may end it"
  }
  set end [lindex $insts $last]
  set insts [lreplace $insts $last $last]
  lappend insts $end

  set input [$block findBTerm "scan_in\[$chain\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $net
  }
  foreach inst $insts {
    [$inst findITerm SCD] connect $net
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }

  # The RTL ties each scan output low, and that tie is replaced by the chain's last flop.
  set output [$block findBTerm "scan_out\[$chain\]"]
  set old [$output getNet]
  $output disconnect
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $output connect $net
  return $insts
}

# Eight balanced bands on clk, south to north, and one chain on ring_clk
set chains {}
set flops [lsort -real -index 2 [dict get $domains clk]]
set count [llength $flops]
for {set chain 0} {$chain < 8} {incr chain} {
  set first [expr {$chain * $count / 8}]
  set last [expr {($chain + 1) * $count / 8 - 1}]
  lappend chains $chain clk [grouped_serpentine [lrange $flops $first $last]]
}
lappend chains 8 ring_clk [grouped_serpentine [dict get $domains ring_clk]]

set listing [open $build_dir/scan_chains.txt w]
puts $listing "# Scan chains written by flow/scripts/scan_stitch.tcl: chain, clock, flops from scan_in to scan_out"
foreach {chain domain insts} $chains {
  set insts [stitch $chain $insts $domain]
  set names [lmap inst $insts {string map {\\ ""} [$inst getName]}]
  puts $listing "$chain $domain [llength $insts] [join $names]"
  note [format "chain %d on %-8s %5d flops, %s to %s" $chain $domain [llength $insts] [lindex $names 0] [lindex $names end]]
}
close $listing

# Long scan nets
estimate_parasitics -placement
repair_design -max_wire_length 400
global_connect

write_db $build_dir/3_3_scan_stitch.odb
