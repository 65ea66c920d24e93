# Clock trees: a hand-placed trunk and spine for clk, leaf trees below, timing repair at both corners
source [file dirname [info script]]/setup.tcl
read_db $build_dir/3_4_place_detail.odb
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/post_place.tcl
source [file dirname [info script]]/tree_levels.tcl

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

# Buffers by level
# Every clock buffer toggles in every cycle that its branch runs. The trunk and the spine drive
# up to 600 um of wire and several branches, and keep the kit's strongest buffer. A chain
# towards a gate or an SRAM drives one buffer at the end of up to 600 um, and a pad only the
# first buffer of its branch. The leaf trees are built with strong buffers and then sized to
# their loads, each to the smallest buffer from the leaf size up that holds the slew target.
# The ring clock runs at a fifth of the rate.
set level_cell [dict create \
  trunk     sg13g2_buf_16 \
  branch    sg13g2_buf_8 \
  pad       sg13g2_buf_2 \
  leaf      sg13g2_buf_2 \
  ring_root sg13g2_buf_8 \
  ring      sg13g2_buf_4]
dict for {level cell} $level_cell {
  if {[[ord::get_db] findMaster $cell] eq "NULL"} {
    error "the $level level's buffer $cell is not in the library"
  }
}

# Buffer chains
# A chain runs from one point to another, first along y and then along x, with a buffer at least
# every step um and the last one at the far end. It returns the net that the last buffer drives.
# At the slow corner a stage costs about 0.12 ns in the buffer itself and less than that in 600 um
# of wire, so the stages are long.
set step 600.0
set buffer_count 0
proc add_buffer {input x y {prefix clk_trunk} {level trunk}} {
  set master [dict get $::level_cell $level]
  set block [ord::get_db_block]
  set name ${prefix}_[incr ::buffer_count]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $output
}
proc chain {input from to {level trunk}} {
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
    set net [add_buffer $net $x $y clk_trunk $level]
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
    set net [chain $input [list $x $::band_y] [list $child_x $::band_y]]
    spine $net $child_x [expr {$half_width / 2}] [expr {$level + 1}]
  }
}
# The nearest spine node of the first of the levels that has a load to spare under the fanout
# limit of 8
proc node_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr loads
    }
  }
  return $loads
}
proc nearest_node {levels x} {
  foreach level $levels {
    set best {}
    foreach node $::spine_nodes {
      lassign $node node_level node_x net
      if {$node_level != $level || [node_loads $net] >= 8} continue
      if {$best eq {} || abs($node_x - $x) < abs([lindex $best 0] - $x)} {
        set best [list $node_x $net]
      }
    }
    if {$best ne {}} {
      return $best
    }
  }
  error "no spine node of the levels $levels has a load to spare for a branch at x $x um"
}

set sink_x0 $core_x1
set sink_x1 $core_x0
foreach iterm [concat $flops $gates $macros] {
  lassign [pin_xy $iterm] x y
  set sink_x0 [expr {min($sink_x0, $x)}]
  set sink_x1 [expr {max($sink_x1, $x)}]
}
set levels 2
set hub_x [expr {($sink_x0 + $sink_x1) / 2}]

# Trunk from the pin, north in the west channel, then east along the band to the hub
$clock_net setSigType CLOCK
set root [add_buffer $clock_net $channel_x $pin_y]
set north [chain $root [list $channel_x $pin_y] [list $channel_x $band_y]]
set hub [chain $north [list $channel_x $band_y] [list $hub_x $band_y]]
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
# Every tap drives one buffer for the free-running registers of its stripe. The SRAMs are fed
# from the second level of the spine, so that they can be brought ahead of the registers. The
# clock gates are fed from the hub through feeder buffers, eight gates to a feeder, because their
# registers sit one gate and one leaf tree deeper than a stripe's. Each SRAM and each gate gets
# its own chain of branch buffers, and a gate moves to the middle of its registers. The rest of
# the balance is trimmed once the leaf trees exist.
set macro_levels {2 3}
set branches {}
set tree_nets {}
set stripe_nets {}
set stripe_roots {}
foreach tap $taps {
  lassign $tap x net
  lappend stripe_nets [add_buffer $net $x $band_y clk_trunk branch]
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
set gate_loads {}
foreach iterm $gates {
  set gated [[[$iterm getInst] findITerm GCLK] getNet]
  lappend gate_loads [list [llength [$gated getITerms]] $iterm]
}
set gates [lmap entry [lsort -integer -decreasing -index 0 $gate_loads] {lindex $entry 1}]
set feeders {}
for {set index 0} {$index < ceil([llength $gates] / 8.0)} {incr index} {
  lappend feeders [add_buffer $hub $hub_x $band_y clk_trunk branch]
}
set gate_index 0
foreach iterm [concat $macros $gates] {
  lassign [pin_xy $iterm] x y
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    # End the chain in front of the SRAM's pin row, clear of its keep-out
    lassign [nearest_node $macro_levels $x] start_x start_net
    set end_y [expr {$y < $band_y ? $y + $halo : $y - $halo}]
    set end_x [expr {$x > $core_x1 - $halo ? $x - $halo : ($x < $core_x0 + $halo ? $x + $halo : $x)}]
    set kind macro
  } else {
    # The gate moves to the middle of its registers, where its leaf tree starts
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load getInst] eq $inst} continue
      lassign [pin_xy $load] load_x load_y
      set sum_x [expr {$sum_x + $load_x}]
      set sum_y [expr {$sum_y + $load_y}]
      incr loads
    }
    set end_x [expr {$sum_x / $loads}]
    set end_y [expr {$sum_y / $loads}]
    $inst setLocation [expr {round($end_x * $dbu)}] [expr {round($end_y * $dbu)}]
    set start_x $hub_x
    set start_net [lindex $feeders [expr {[incr gate_index] % [llength $feeders]}]]
    set kind gate
  }
  set first clk_trunk_[expr {$buffer_count + 1}]
  set net [chain $start_net [list $start_x $band_y] [list $end_x $end_y] branch]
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
  set fanout [node_loads $net]
  if {$fanout > 8} {
    error [format "the spine node at x %.1f um drives %d branches, more than the fanout limit of 8" $x $fanout]
  }
}

# Ring clock
# A buffer at the pin drives one buffer for each group of at most 40 registers, taken from west to
# east, and each group gets its own leaf tree. Left to the tree builder alone, the ring clock's
# root drove the 32 buffers of its last level directly, four times the fanout limit.
set ring_net [[$block findBTerm ring_clk] getNet]
$ring_net setSigType CLOCK
set ring_sinks {}
foreach iterm [$ring_net getITerms] {
  if {![regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} {
    error "ring_clk reaches [[$iterm getInst] getName], which is not a register"
  }
  lassign [pin_xy $iterm] x y
  lappend ring_sinks [list $x $y $iterm]
}
set ring_sinks [lsort -real -index 0 $ring_sinks]
set ring_pin [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBBox]
set ring_root [add_buffer $ring_net [expr {min($core_x1, [um [$ring_pin xMin]])}] [um [expr {([$ring_pin yMin] + [$ring_pin yMax]) / 2}]] ring_clk_trunk ring_root]
set group_size 40
set ring_groups {}
set group_count [expr {int(ceil([llength $ring_sinks] / double($group_size)))}]
for {set group 0} {$group < $group_count} {incr group} {
  set members [lrange $ring_sinks [expr {$group * [llength $ring_sinks] / $group_count}] [expr {($group + 1) * [llength $ring_sinks] / $group_count - 1}]]
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    lassign $member x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set group_net [add_buffer $ring_root [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] ring_clk_trunk ring]
  foreach member $members {
    set iterm [lindex $member 2]
    $iterm disconnect
    $iterm connect $group_net
  }
  lappend tree_nets [$group_net getName]
  lappend ring_groups $group_net
}
note [format "ring_clk: %d registers in %d groups" [llength $ring_sinks] $group_count]

# Leaf trees
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take 8 sinks at most.
clock_tree_synthesis -clk_nets [join $tree_nets " "] \
  -buf_list {sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -repair_clock_nets
global_connect

# Wide leaf nets
# The tree builder leaves a few nets with more than eight sinks. Their sinks are cut into
# columns by x and groups of eight by y, and each group gets a leaf buffer at its middle.
set leaf_count 0
for {set pass 0} {$pass < 4} {incr pass} {
  set wide 0
  foreach stage [tree_stages] {
    lassign $stage name port level master inst
    if {[string match sg13g2_inv_* $master]} continue
    set output [expr {[string match *lgcp* $master] ? "GCLK" : "X"}]
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads [concat [pin_xy $iterm] [list $iterm]]
      }
    }
    if {[llength $loads] <= 8} continue
    incr wide
    set groups [expr {int(ceil([llength $loads] / 8.0))}]
    set columns [expr {int(ceil(sqrt($groups)))}]
    set per_column [expr {8 * int(ceil($groups / double($columns)))}]
    set loads [lsort -real -index 0 $loads]
    for {set start 0} {$start < [llength $loads]} {incr start $per_column} {
      set column [lsort -real -index 1 [lrange $loads $start [expr {$start + $per_column - 1}]]]
      for {set first 0} {$first < [llength $column]} {incr first 8} {
        set members [lrange $column $first [expr {$first + 7}]]
        set sum_x 0.0
        set sum_y 0.0
        foreach member $members {
          set sum_x [expr {$sum_x + [lindex $member 0]}]
          set sum_y [expr {$sum_y + [lindex $member 1]}]
        }
        set leaf_net [add_buffer $net [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] clk_leaf leaf]
        incr leaf_count
        foreach member $members {
          set iterm [lindex $member 2]
          $iterm disconnect
          $iterm connect $leaf_net
        }
      }
    }
  }
  if {$wide == 0} break
}
if {$wide > 0} {
  error "$wide clock nets still drive more than eight sinks after [expr {$pass}] passes of leaf buffers"
}
note "wide leaf nets: $leaf_count leaf buffers added"

# Legal places for the new buffers
# The sliced registers stay in their slots. The clocks are propagated before the estimate,
# which leaves ideal clock nets without wires.
proc legalize {} {
  lock_slices LOCKED
  detailed_placement
  lock_slices PLACED
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
legalize

# Leaf sizes
# A leaf buffer drives at most eight registers within about 60 um, which the tree builder's
# strong buffers overdrive. Each leaf, each buffer added for a wide net, and every buffer of the
# stripe and ring trees takes the smallest of the kit's buffers, from the leaf size up, whose
# output slew at the slow corner is within the target. The stripe and ring trees run in every
# cycle and are early enough to absorb slower levels. The gated trees keep the tree builder's
# sizes above their leaves, because they are the latest branches.
set slew_target 0.12
set sizes {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^sg13g2_buf_(\d+)$} [$master getName] -> drive]} {
      lappend sizes [list $drive [$master getName]]
    }
  }
}
set leaf_drive [lindex [split [dict get $level_cell leaf] _] end]
set sizes [lmap size [lsort -integer -index 0 $sizes] {
  if {[lindex $size 0] < $leaf_drive} continue
  lindex $size 1
}]
set free_roots [lmap net [concat $stripe_nets $ring_groups] {$net getName}]
set leaf_stages {}
foreach stage [tree_stages] {
  lassign $stage name port level master inst
  if {![string match sg13g2_buf_* $master] || ![regexp {^(clkbuf_|clk_leaf_)} $name]} continue
  set free 0
  foreach root $free_roots {
    if {[string match "*_$root" $name]} {
      set free 1
    }
  }
  set leaf 1
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set load [[$iterm getInst] getMaster]
    if {[string match sg13g2_buf_* [$load getName]] || [string match sg13g2_*lgcp* [$load getName]]} {
      set leaf 0
      break
    }
  }
  if {$leaf || $free || [string match clk_leaf_* $name]} {
    lappend leaf_stages $stage
  }
}
set resized [dict create]
foreach stage [lsort -integer -decreasing -index 2 $leaf_stages] {
  lassign $stage name port level master inst
  set output [sta::find_pin "$name/X"]
  foreach size $sizes {
    if {$size ne [[$inst getMaster] getName]} {
      $inst swapMaster [[ord::get_db] findMaster $size]
    }
    if {[get_property $output slew_max] <= $slew_target} break
  }
  dict incr resized [[$inst getMaster] getName]
}
note "leaf sizes: [llength $leaf_stages] leaf buffers, [join [lmap {cell count} $resized {string cat $cell " " $count}] {, }]"
legalize

# Balance
# Pads ahead of a branch's first buffer bring every branch of registers to the one that was
# latest before any pad, measured midway between its earliest and latest sink, and every SRAM to
# a fixed lead on the registers' mean. The SRAMs lead because their read data is the tightest
# setup path and their input hold times are the tightest hold paths.
# A pad is the pad level's buffer and drives only the first buffer of its branch. The first
# pad of a branch adds less than the later ones, because it sharpens the edge at the branch's
# first buffer, so each round adds at most three pads and measures every branch again.
set macro_lead 0.25
# No pad takes a branch's latest sink past the ceiling: the specification's insertion delay of
# 2.7 ns over every sink, less 0.05 ns for the timing repair and legalization that follow. A
# branch wider than the rest then ends with its middle a little earlier than the target.
set insertion_ceiling 2.65
set pad_cell [dict get $level_cell pad]
set pad_count 0
proc measure_branches {} {
  update_arrivals
  set found {}
  dict for {name branch} $::branches {
    set latencies [lmap pin [dict get $branch sinks] {sink_latency $pin slow}]
    if {$latencies eq {}} continue
    dict set found $name [list [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] \
      [tcl::mathop::+ {*}$latencies] [llength $latencies]]
  }
  return $found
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

set unit {}
set added {}
for {set round 0} {$round < 10} {incr round} {
  set measured [measure_branches]
  set capped {}
  set middles [dict map {name figures} $measured {
    lassign $figures low high
    expr {($low + $high) / 2}
  }]
  dict for {name count} $added {
    dict set unit $name [expr {min(0.2, max(0.06, ([dict get $middles $name] - [dict get $before $name]) / $count))}]
  }
  set total 0.0
  set count 0
  set latest 0.0
  dict for {name figures} $measured {
    if {[dict get $branches $name kind] ne "registers"} continue
    set total [expr {$total + [lindex $figures 2]}]
    incr count [lindex $figures 3]
    set latest [expr {max($latest, [dict get $middles $name])}]
  }
  set register_mean [expr {$total / $count}]
  if {$round == 0} {
    set register_target $latest
    set order [lsort -real -decreasing -stride 2 -index 1 $middles]
    note "latest branches before the pads (ns at the slow corner, midway):"
    foreach {name middle} [lrange $order 0 11] {
      note [format "  %-14s %-9s %5d sinks  %.3f" $name [dict get $branches $name kind] \
        [lindex [dict get $measured $name] 3] $middle]
    }
  }

  set before $middles
  set added {}
  dict for {name middle} $middles {
    if {[dict get $branches $name kind] eq "registers"} {
      set target $register_target
    } else {
      set target [expr {$register_mean - $macro_lead}]
    }
    set step_delay [expr {[dict exists $unit $name] ? [dict get $unit $name] : 0.1}]
    set pads [expr {min(3, int(floor(($target - $middle) / $step_delay + 0.5)))}]
    set high [lindex [dict get $measured $name] 1]
    while {$pads > 0 && $high + $pads * $step_delay > $insertion_ceiling} {
      incr pads -1
      dict incr capped $name
    }
    for {set index 0} {$index < $pads} {incr index} {
      add_pad $name
    }
    if {$pads > 0} {
      dict set added $name $pads
    }
  }
  if {$added eq {}} break
  legalize
}
if {$added ne {}} {
  set measured [measure_branches]
}

note [format "balance: %d pad buffers in %d rounds, register mean %.3f ns at the slow corner, SRAM lead %.2f ns" \
  $pad_count $round $register_mean $macro_lead]
dict for {name count} $capped {
  note [format "  %-14s %d pads short of the target in the last round, held at the ceiling of %.2f ns" \
    $name $count $insertion_ceiling]
}
dict for {name figures} $measured {
  lassign $figures low high total count
  note [format "  %-14s %-9s %5d sinks  %.3f to %.3f ns" $name [dict get $branches $name kind] $count $low $high]
}
note "clock tree built after [elapsed] s"
global_connect

# Spare flops: on a leaf of the tree, and kept from here on like the spare gates
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || $net eq $clock_net} {
    error "spare flop [$inst getName] is not on a leaf of the clk tree"
  }
  $inst setDoNotTouch 1
  incr spare_flops
}
note "spare flops on leaves of the tree: $spare_flops"

# Timing repair at both corners, with port budgets against the built tree
constrain_built_tree
estimate_parasitics -placement
note "constraints read again after [elapsed] s"
note "after the tree: setup [corner_slack max slow] ns slow, [corner_slack max fast] ns fast; hold [corner_slack min slow] ns slow, [corner_slack min fast] ns fast"

# Hold is repaired to 0.1 ns, because a margin of 0.03 ns has been seen to leave nothing at sign-off.
set setup_margin 0.05
set hold_margin 0.10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
legalize
check_placement -verbose
global_connect
note "repair done after [elapsed] s"
note "after repair: setup [corner_slack max slow] ns slow, [corner_slack max fast] ns fast; hold [corner_slack min slow] ns slow, [corner_slack min fast] ns fast"

report_cts -out_file $build_dir/reports/4_1_cts_tree.rpt
tee -file $report -append [list report_tree_levels]
tee -file $report -append [list report_clock_latency -scenes slow]
tee -file $report -append [list report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end]
tee -file $report -append [list report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end]
tee -file $report -append [list report_checks -path_delay max -scenes slow -fields {slew cap fanout}]
tee -file $report -append [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
tee -file $report -append [list report_design_area]

write_db $build_dir/4_1_cts.odb
