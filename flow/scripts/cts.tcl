# Clock trees: a hand-placed trunk and spine for clk, leaf trees below, timing repair at both corners
source [file dirname [info script]]/setup.tcl
read_db $build_dir/3_4_place_detail.odb
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/post_place.tcl

set report $build_dir/reports/4_1_cts.rpt
set start_time [clock seconds]
proc elapsed {} {
  return [expr {[clock seconds] - $::start_time}]
}
file delete -force $report
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no placed shape"
  }
  return [list [um $x] [um $y]]
}

# Sinks of clk
# The port drives flip-flops, the clock gates and the SRAMs directly until the tree is built.
set clock_net [[$block findBTerm clk] getNet]
set flops {}
set gates {}
set macros {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    lappend macros $iterm
  } elseif {[string match sg13g2_*lgcp* [$master getName]]} {
    lappend gates $iterm
  } elseif {[regexp {^sg13g2_s?df} [$master getName]]} {
    lappend flops $iterm
  } else {
    error "clk reaches [[$iterm getInst] getName] ([$master getName]), which is neither a register, a clock gate nor an SRAM"
  }
}
note [format "clk sinks: %d flip-flops, %d clock gates, %d SRAMs" [llength $flops] [llength $gates] [llength $macros]]

# Floorplan landmarks
# The west channel lies between the core edge and the first macro column, and the band between
# the macro rows along the south and north edges.
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set row_height 3.78
set macro_x0 $core_x1
set band_y0 $core_y0
set band_y1 $core_y1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set macro_x0 [expr {min($macro_x0, [um [$box xMin]])}]
  if {[um [$box yMin]] - $core_y0 < $row_height} {
    set band_y0 [expr {max($band_y0, [um [$box yMax]])}]
  }
  if {$core_y1 - [um [$box yMax]] < $row_height} {
    set band_y1 [expr {min($band_y1, [um [$box yMin]])}]
  }
}
set channel_x [expr {($core_x0 + $macro_x0) / 2}]
set band_y [expr {($band_y0 + $band_y1) / 2}]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
note [format "west channel at x %.1f um, band from y %.1f to %.1f um" $channel_x $band_y0 $band_y1]

# Buffer chains
# A chain runs from one point to another, first along y and then along x, with a buffer at least
# every step um and the last one at the far end. It returns the net that the last buffer drives.
# At the slow corner a stage costs about 0.1 ns in the buffer itself and little in 400 um of
# wire, so the stages are long.
set trunk_cell sg13g2_buf_16
set branch_cell sg13g2_buf_8
set step 400.0
set buffer_count 0
proc add_buffer {master x y input} {
  set block [ord::get_db_block]
  set name clk_trunk_[incr ::buffer_count]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $output
}
proc chain {master input from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set vertical [expr {abs($y1 - $y0)}]
  set length [expr {$vertical + abs($x1 - $x0)}]
  set count [expr {max(1, int(ceil($length / $::step)))}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / $count}]
    if {$along <= $vertical} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $along}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $vertical)}]
      set y $y1
    }
    set net [add_buffer $master $x $y $net]
  }
  return $net
}

# Spine along the band
# Below the hub the spine splits in two, level after level, with equal lengths on both sides, so
# that every tap sees the same delay. Each tap feeds the registers of one stripe of the band.
set spine_nodes {}
proc spine {input x half_width level} {
  lappend ::spine_nodes [list $level $x $input]
  if {$level == $::levels} {
    return
  }
  foreach side {-1 1} {
    set child_x [expr {$x + $side * $half_width / 2}]
    set net [chain $::trunk_cell $input [list $x $::band_y] [list $child_x $::band_y]]
    spine $net $child_x [expr {$half_width / 2}] [expr {$level + 1}]
  }
}
proc nearest_node {level x} {
  set best {}
  foreach node $::spine_nodes {
    lassign $node node_level node_x net
    if {$node_level != $level} continue
    if {$best eq {} || abs($node_x - $x) < abs([lindex $best 0] - $x)} {
      set best [list $node_x $net]
    }
  }
  return $best
}

set sink_x0 $core_x1
set sink_x1 $core_x0
foreach iterm [concat $flops $gates $macros] {
  lassign [pin_xy $iterm] x y
  set sink_x0 [expr {min($sink_x0, $x)}]
  set sink_x1 [expr {max($sink_x1, $x)}]
}
set levels 3
set hub_x [expr {($sink_x0 + $sink_x1) / 2}]

# Trunk from the pin, north in the west channel, then east along the band to the hub
$clock_net setSigType CLOCK
set root [add_buffer $trunk_cell $channel_x $pin_y $clock_net]
set north [chain $trunk_cell $root [list $channel_x $pin_y] [list $channel_x $band_y]]
set hub [chain $trunk_cell $north [list $channel_x $band_y] [list $hub_x $band_y]]
spine $hub $hub_x [expr {($sink_x1 - $sink_x0) / 2}] 0
set taps [lmap node [lsort -real -index 1 $spine_nodes] {
  if {[lindex $node 0] != $levels} continue
  lrange $node 1 2
}]
set stripe_width [expr {($sink_x1 - $sink_x0) / [llength $taps]}]
note [format "trunk and spine: %d buffers, %d taps %.1f um apart, hub at x %.1f um" $buffer_count [llength $taps] $stripe_width $hub_x]

proc stripe_of {x} {
  set index [expr {int(floor(($x - $::sink_x0) / $::stripe_width))}]
  return [expr {max(0, min([llength $::taps] - 1, $index))}]
}

# Branches
# Every tap drives one buffer for the free-running registers of its stripe. The clock gates are
# fed from the first level of the spine, because their registers sit one gate and one leaf tree
# deeper, and the SRAMs from the second, so that they can be brought ahead of the registers.
# The rest of the balance is trimmed once the leaf trees exist.
set gate_level 1
set macro_level 2
set branches {}
set tree_nets {}
set stripe_nets {}
set stripe_roots {}
foreach tap $taps {
  lassign $tap x net
  lappend stripe_nets [add_buffer $branch_cell $x $band_y $net]
  lappend stripe_roots clk_trunk_$buffer_count
}
set stripe_sinks [lrepeat [llength $taps] {}]
foreach iterm $flops {
  lassign [pin_xy $iterm] x y
  set index [stripe_of $x]
  $iterm disconnect
  $iterm connect [lindex $stripe_nets $index]
  lset stripe_sinks $index end+1 [sta_pin $iterm]
}
foreach net $stripe_nets root $stripe_roots sinks $stripe_sinks {
  lappend tree_nets [$net getName]
  dict set branches $root [dict create kind registers sinks $sinks]
}
set halo 15.0
foreach iterm [concat $gates $macros] {
  lassign [pin_xy $iterm] x y
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    # End the chain in front of the SRAM's pin row, clear of its keep-out
    lassign [nearest_node $macro_level $x] start_x start_net
    set end_y [expr {$y < $band_y ? $y + $halo : $y - $halo}]
    set end_x [expr {$x > $core_x1 - $halo ? $x - $halo : ($x < $core_x0 + $halo ? $x + $halo : $x)}]
    set kind macro
  } else {
    lassign [nearest_node $gate_level $x] start_x start_net
    set end_x $x
    set end_y $y
    set kind gate
  }
  set first clk_trunk_[expr {$buffer_count + 1}]
  set net [chain $branch_cell $start_net [list $start_x $band_y] [list $end_x $end_y]]
  $iterm disconnect
  $iterm connect $net
  if {$kind eq "gate"} {
    set gated [[$inst findITerm GCLK] getNet]
    lappend tree_nets [$gated getName]
    set sinks {}
    foreach load [$gated getITerms] {
      if {[$load isInputSignal] && [$load getInst] ne $inst} {
        lappend sinks [sta_pin $load]
      }
    }
    dict set branches $first [dict create kind registers sinks $sinks]
  } else {
    dict set branches $first [dict create kind macro sinks [list [sta_pin $iterm]]]
  }
}
foreach node $spine_nodes {
  lassign $node level x net
  set fanout [expr {[llength [$net getITerms]]}]
  if {$fanout > 8} {
    error [format "the spine node at x %.1f um drives %d branches, more than the fanout limit of 8" $x $fanout]
  }
}

# Leaf trees
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take 8 sinks at most.
lappend tree_nets [[[$block findBTerm ring_clk] getNet] getName]
clock_tree_synthesis -clk_nets [join $tree_nets " "] \
  -buf_list {sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -repair_clock_nets
global_connect

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance
# Every branch of registers is brought to the latest one, measured midway between its earliest
# and latest sink, by buffers added ahead of its first buffer. The SRAMs are then brought to a
# fixed lead on the registers' mean, because their read data is the tightest setup path and
# their input hold times are the tightest hold paths. A round of padding costs a full timing
# update, so each round adds every branch's pads at once.
set macro_lead 0.25
set pad_cell sg13g2_buf_4
set pad_count 0
proc branch_middle {name} {
  set low {}
  set high {}
  foreach pin [dict get $::branches $name sinks] {
    set latency [sink_latency $pin slow]
    set low [expr {$low eq {} ? $latency : min($low, $latency)}]
    set high [expr {$high eq {} ? $latency : max($high, $latency)}]
  }
  return [expr {($low + $high) / 2}]
}
proc add_pad {name} {
  set block [ord::get_db_block]
  set first [$block findInst $name]
  set input [[$first findITerm A] getNet]
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $::pad_cell] clk_pad_[incr ::pad_count]]
  $pad setLocation {*}[$first getLocation]
  $pad setPlacementStatus PLACED
  set net [odb::dbNet_create $block [$pad getName]_net]
  $net setSigType CLOCK
  [$first findITerm A] disconnect
  [$pad findITerm A] connect $input
  [$pad findITerm X] connect $net
  [$first findITerm A] connect $net
}
proc pad_to {targets} {
  set unit [dict map {name target} $targets {expr {0.1}}]
  set middles [dict map {name target} $targets {branch_middle $name}]
  for {set round 0} {$round < 4} {incr round} {
    set added {}
    dict for {name target} $targets {
      set count [expr {int(floor(($target - [dict get $middles $name]) / [dict get $unit $name] + 0.5))}]
      for {set index 0} {$index < $count} {incr index} {
        add_pad $name
      }
      if {$count > 0} {
        dict set added $name $count
      }
    }
    if {$added eq {}} {
      return
    }
    dict for {name count} $added {
      set middle [branch_middle $name]
      dict set unit $name [expr {max(0.03, ($middle - [dict get $middles $name]) / $count)}]
      dict set middles $name $middle
    }
  }
}

set middles {}
dict for {name branch} $branches {
  if {[dict get $branch kind] eq "registers" && [dict get $branch sinks] ne {}} {
    dict set middles $name [branch_middle $name]
  }
}
set target [tcl::mathfunc::max {*}[dict values $middles]]
pad_to [dict map {name middle} $middles {set target}]

set total 0.0
set count 0
dict for {name branch} $branches {
  if {[dict get $branch kind] ne "registers"} continue
  foreach pin [dict get $branch sinks] {
    set total [expr {$total + [sink_latency $pin slow]}]
    incr count
  }
}
set register_mean [expr {$total / $count}]
set targets {}
dict for {name branch} $branches {
  if {[dict get $branch kind] eq "macro"} {
    dict set targets $name [expr {$register_mean - $macro_lead}]
  }
}
pad_to $targets
note [format "balance: %d pad buffers, register mean %.3f ns at the slow corner, SRAM lead %.2f ns" $pad_count $register_mean $macro_lead]
dict for {name branch} $branches {
  if {[dict get $branch sinks] eq {}} continue
  set low {}
  set high {}
  foreach pin [dict get $branch sinks] {
    set latency [sink_latency $pin slow]
    set low [expr {$low eq {} ? $latency : min($low, $latency)}]
    set high [expr {$high eq {} ? $latency : max($high, $latency)}]
  }
  note [format "  %-14s %-9s %5d sinks  %.3f to %.3f ns" $name [dict get $branch kind] [llength [dict get $branch sinks]] $low $high]
}
note "clock tree built after [elapsed] s"

# Legal places for the new buffers
# The sliced registers stay in their slots.
lock_slices LOCKED
detailed_placement
lock_slices PLACED
global_connect

# Timing repair at both corners, with port budgets against the built tree
constrain_built_tree
estimate_parasitics -placement
note "constraints read again after [elapsed] s"
note "after the tree: setup [corner_slack max slow] ns slow, [corner_slack max fast] ns fast; hold [corner_slack min slow] ns slow, [corner_slack min fast] ns fast"

set setup_margin 0.05
set hold_margin 0.10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
lock_slices LOCKED
detailed_placement
lock_slices PLACED
check_placement -verbose
global_connect
estimate_parasitics -placement
note "repair done after [elapsed] s"
note "after repair: setup [corner_slack max slow] ns slow, [corner_slack max fast] ns fast; hold [corner_slack min slow] ns slow, [corner_slack min fast] ns fast"

report_cts -out_file $build_dir/reports/4_1_cts_tree.rpt
tee -file $report -append [list report_clock_latency -scenes slow]
tee -file $report -append [list report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end]
tee -file $report -append [list report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end]
tee -file $report -append [list report_checks -path_delay max -scenes slow -fields {slew cap fanout}]
tee -file $report -append [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
tee -file $report -append [list report_design_area]

write_db $build_dir/4_1_cts.odb
