# Functional ECO, first stage: the patched logic into the released routed database
source [file dirname [info script]]/setup.tcl
set released_dir $::env(MPS_RELEASED)
set patched_netlist $::env(MPS_PATCHED_NETLIST)
read_db $released_dir/6_final.odb
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/post_place.tcl

set report $build_dir/reports/7_1_eco_edit.rpt
file delete -force $report
set start_time [clock seconds]
proc elapsed {} {
  return [expr {[clock seconds] - $::start_time}]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix eco1_

# Routing as in the released flow; global routing follows every edit from here on
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
constrain_built_tree
global_route -start_incremental

# Instances by name as the netlists write them, without the database's escapes
set released_cells {}
set instances [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  dict set instances $name $inst
  lappend released_cells $name
}
# The spare cells stay as released, and so does their list, which the floorplan check reads
file copy -force $released_dir/spare_cells.tsv $build_dir/spare_cells.tsv

set channel [open $build_dir/eco_released_cells.txt w]
puts $channel [join $released_cells "\n"]
close $channel

# Edit list
set liberty [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $sram_masters {
  lappend liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
exec python3 [file dirname [info script]]/eco_diff.py $released_dir/1_2_yosys.v $patched_netlist \
  $build_dir/eco_released_cells.txt --liberty {*}$liberty --prefix $prefix > $build_dir/eco_edits.tcl 2>@ stderr

# Edit commands
# A source is a net of the edit, the output pin of a released instance, an input port or a
# constant. New cells are created unplaced and collected for placement.
set added_cells {}
set added_registers {}
set touched_nets {}

proc released_inst {name} {
  if {![dict exists $::instances $name]} {
    error "$name is not in the released database"
  }
  return [dict get $::instances $name]
}

proc new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc source_net {source} {
  lassign $source kind name pin
  switch $kind {
    net {
      return [new_net ${name}_out]
    }
    pin {
      set net [[[released_inst $name] findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "$name/$pin drives no net"
      }
      return $net
    }
    port {
      return [[$::block findBTerm $name] getNet]
    }
    const {
      set master [expr {$name ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set output [expr {$name ? "L_HI" : "L_LO"}]
      set tie [make_cell ${::prefix}tie_[llength $::added_cells] $master]
      set net [odb::dbNet_create $::block [$tie getName]_net]
      [$tie findITerm $output] connect $net
      return $net
    }
  }
  error "unknown source $source"
}

proc make_cell {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  # The database escapes the brackets of a register's name, as in the released design.
  set inst [odb::dbInst_create $::block $master [string map {[ \\[ ] \\]} $name]]
  dict set ::instances $name $inst
  lappend ::added_cells $inst
  return $inst
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  $iterm connect $net
  dict set ::touched_nets [$net getName] $net
}

proc eco_gate {name master output pins} {
  set inst [make_cell $name $master]
  connect_pin $inst $output [new_net ${name}_out]
  foreach {pin source} $pins {
    connect_pin $inst $pin [source_net $source]
  }
}

# New registers become scan flops, as the flow's scan stage makes every register.
proc eco_register {name master pins} {
  if {$master ne "sg13g2_dfrbpq_1"} {
    error "$name: no scan equivalent for $master"
  }
  set inst [make_cell $name sg13g2_sdfrbpq_1]
  lappend ::added_registers $inst
  connect_pin $inst Q [new_net ${::prefix}[regsub -all {[^A-Za-z0-9_]+} $name _]_q]
  foreach {pin source} $pins {
    dict set ::register_sources $inst $pin [source_net $source]
  }
}

set replaced_nets {}
proc eco_reconnect {name pin source} {
  set iterm [[released_inst $name] findITerm $pin]
  lappend ::replaced_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [source_net $source]
  dict set ::touched_nets [[$iterm getNet] getName] [$iterm getNet]
}

set register_sources [dict create]
source $build_dir/eco_edits.tcl
note "edit list: [llength $added_registers] registers and [expr {[llength $added_cells] - [llength $added_registers]}] other cells added, [llength $replaced_nets] register pins reconnected"
if {[llength $added_cells] == 0 && [llength $replaced_nets] == 0} {
  error "the patched netlist has the released logic: there is nothing to change"
}

# Dead logic
# A cell of the released design whose outputs drive nothing once the changed pins have moved is
# removed, and so are the cells that fed only it. Buffers and hold cells count like any gate.
set removed_cells {}
proc unloaded {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {$load ne $iterm && ![string match sg13g2_antennanp [[[$load getInst] getMaster] getName]]} {
        return 0
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}
set queue $replaced_nets
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq {}} continue
  set master [$driver getMaster]
  if {[$master isBlock] || [regexp {^sg13g2_(s?df|dllr|slgcp)} [$master getName]]} continue
  if {![unloaded $driver]} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  set output_nets {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend output_nets [$iterm getNet]
    }
  }
  lappend removed_cells [$driver getName]
  odb::dbInst_destroy $driver
  foreach output $output_nets {
    foreach iterm [$output getITerms] {
      set diode [$iterm getInst]
      lappend removed_cells [$diode getName]
      odb::dbInst_destroy $diode
    }
    dict unset touched_nets [$output getName]
    odb::dbNet_destroy $output
  }
  foreach input $inputs {
    dict set touched_nets [$input getName] $input
    lappend queue $input
  }
}
note "dead cells removed: [llength $removed_cells]"
foreach name $removed_cells {
  note "  removed $name"
}

# Nets with a buffer tree
# A register's clock, reset and scan enable come from the tree net whose driver lies nearest,
# as for the registers around it.
proc tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  return $nets
}

# Only a net with fewer than eight loads, the kit's fanout limit, can take one more.
proc nearest_tree_net {root x y} {
  set best $root
  set best_distance {}
  foreach net [tree_nets $root] {
    if {[llength [$net getITerms]] > 8} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

# Placement
# Each new cell starts at the mean position of the placed cells that it connects to, a few rounds
# over so that cells between new cells settle between them, and is then legalized with every
# released cell locked where it is.
proc connected_positions {inst positions} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      if {[dict exists $positions $neighbour]} {
        lappend points [dict get $positions $neighbour]
      } elseif {[$neighbour isPlaced]} {
        set box [$neighbour getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return $points
}

set positions [dict create]
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added_cells {
    set points [connected_positions $inst $positions]
    if {$points eq {}} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    dict set positions $inst [list [expr {round($sum_x / [llength $points])}] [expr {round($sum_y / [llength $points])}]]
  }
}

# Registers: clock, reset and scan enable from the nearest tree nets
set scan_enable [[$block findBTerm scan_en] getNet]
dict for {inst pins} $register_sources {
  lassign [dict get $positions $inst] x y
  dict for {pin net} $pins {
    if {$pin in {CLK RESET_B}} {
      set net [nearest_tree_net $net $x $y]
    }
    connect_pin $inst $pin $net
  }
  connect_pin $inst SCE [nearest_tree_net $scan_enable $x $y]
}

foreach inst $added_cells {
  if {![dict exists $positions $inst]} {
    error "[$inst getName] connects to no placed cell"
  }
  lassign [dict get $positions $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Only the given cells move; every other cell is locked around the legalization.
proc legalize {cells} {
  set moving [dict create]
  foreach inst $cells {
    dict set moving $inst 1
  }
  set held {}
  foreach inst [$::block getInsts] {
    if {[dict exists $moving $inst]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

remove_fillers
legalize $added_cells

set moved 0.0
foreach inst $added_cells {
  lassign [dict get $positions $inst] x y
  lassign [$inst getLocation] placed_x placed_y
  set moved [expr {max($moved, (abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu))}]
}
note "new cells legalized, largest move [format %.1f $moved] um"

# Scan
# The new registers form one run, ordered from the released register nearest to them, and go
# into that register's chain right after it. The scan load that it fed (the next register's SCD,
# or the first hold cell towards it) moves to the last new register.
# A change that adds no register leaves the chains as they are.
if {[llength $added_registers] == 0} {
  note "no new register: the scan chains stay as released"
  file copy -force $released_dir/scan_chains.txt $build_dir/scan_chains.txt
} else {
  proc flop_position {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  set chains_file $released_dir/scan_chains.txt
  set chains {}
  set channel [open $chains_file]
  foreach line [split [read $channel] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lappend chains $line
  }
  close $channel

  set group [dict create]
  foreach line $chains {
    set flops [lrange $line 3 end]
    foreach flop $flops {
      dict set group $flop [lindex $line 0]
    }
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $added_registers {
    lassign [flop_position $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $added_registers]}]
  set centre_y [expr {$sum_y / [llength $added_registers]}]

  # The anchor shares the new registers' clock gate and is not the last of its chain.
  proc clock_gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 50} {incr depth} {
      set driver {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq {}} {
        return ""
      }
      if {[string match sg13g2_*lgcp* [[$driver getMaster] getName]]} {
        return [$driver getName]
      }
      set net [[$driver findITerm A] getNet]
    }
    return ""
  }
  set gate [clock_gate_of [lindex $added_registers 0]]
  set anchor {}
  set anchor_distance {}
  foreach line $chains {
    set flops [lrange $line 3 end]
    foreach flop [lrange $flops 0 end-1] {
      set inst [released_inst $flop]
      if {[clock_gate_of $inst] ne $gate} continue
      lassign [flop_position $inst] x y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$anchor_distance eq {} || $distance < $anchor_distance} {
        set anchor $flop
        set anchor_distance $distance
      }
    }
  }
  if {$anchor eq {}} {
    error "no register behind $gate in any chain"
  }

  # New registers in order of distance, each the nearest to the last
  set order {}
  set left $added_registers
  lassign [flop_position [released_inst $anchor]] last_x last_y
  while {[llength $left] > 0} {
    set best {}
    set best_distance {}
    foreach inst $left {
      lassign [flop_position $inst] x y
      set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    lappend order $best
    set left [lsearch -all -inline -not -exact $left $best]
    lassign [flop_position $best] last_x last_y
  }

  # The anchor's scan load: the cell on the path to the next register's SCD
  set chain_index [dict get $group $anchor]
  set line [lindex $chains $chain_index]
  set flops [lrange $line 3 end]
  set next [lindex $flops [expr {[lsearch -exact $flops $anchor] + 1}]]
  set anchor_net [[[released_inst $anchor] findITerm Q] getNet]
  set load [[released_inst $next] findITerm SCD]
  for {set depth 0} {$depth < 50} {incr depth} {
    if {[$load getNet] eq $anchor_net} break
    set driver {}
    foreach iterm [[$load getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
      error "the scan path from $anchor to $next passes [$driver getName]"
    }
    set load [$driver findITerm A]
  }
  if {[$load getNet] ne $anchor_net} {
    error "no scan path from $anchor to $next"
  }

  set previous_net $anchor_net
  foreach inst $order {
    connect_pin $inst SCD $previous_net
    set previous_net [[$inst findITerm Q] getNet]
  }
  $load disconnect
  $load connect $previous_net
  dict set touched_nets [$previous_net getName] $previous_net

  set names [lmap inst $order {$inst getName}]
  set position [lsearch -exact $flops $anchor]
  set flops [linsert $flops [expr {$position + 1}] {*}$names]
  set chains [lreplace $chains $chain_index $chain_index [concat [lrange $line 0 1] [llength $flops] $flops]]
  set channel [open $build_dir/scan_chains.txt w]
  puts $channel "# Scan chains of the ECO database: chain, clock, flops from scan_in to scan_out"
  puts $channel [join $chains "\n"]
  close $channel
  note "new registers stitched into chain $chain_index after $anchor, before $next"
}

# Fanout
# A net that took new loads beyond the kit's limit of eight gives them to buffers of at most
# eight loads each, placed among them, and hands them the released loads nearest to them as
# well where the net would still be over the limit.
set fanout_buffers {}
proc mean_position {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [expr {max(1, [llength $iterms])}]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
dict for {name net} $touched_nets {
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {![string match sg13g2_antennanp [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  if {$driver eq {} || [llength $loads] <= 8 || [[$driver getMTerm] getSigType] eq "CLOCK"} continue
  set added_loads {}
  set kept {}
  foreach iterm $loads {
    if {[lsearch -exact $added_cells [$iterm getInst]] >= 0} {
      lappend added_loads $iterm
    } else {
      lappend kept $iterm
    }
  }
  lassign [mean_position $added_loads] x y
  set keyed {}
  foreach iterm $kept {
    lassign [$iterm getAvgXY] found load_x load_y
    lappend keyed [list [expr {abs($load_x - $x) + abs($load_y - $y)}] $iterm]
  }
  set candidates [concat $added_loads [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]]
  set moved {}
  foreach iterm $candidates {
    set buffers [expr {([llength $moved] + 7) / 8}]
    if {[llength $moved] >= [llength $added_loads] && [llength $loads] - [llength $moved] + $buffers <= 8} break
    lappend moved $iterm
  }
  # Groups of eight from west to east
  set keyed {}
  foreach iterm $moved {
    lassign [$iterm getAvgXY] found load_x load_y
    lappend keyed [list $load_x $iterm]
  }
  set ordered [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  for {set first 0} {$first < [llength $ordered]} {incr first 8} {
    set group [lrange $ordered $first [expr {$first + 7}]]
    set buffer [make_cell ${prefix}fanout_[llength $fanout_buffers] sg13g2_buf_2]
    lappend fanout_buffers $buffer
    set output [new_net [$buffer getName]_out]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $output
    }
    connect_pin $buffer A $net
    connect_pin $buffer X $output
    lassign [mean_position $group] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    note "fanout: [llength $group] loads of $name moved to [$buffer getName]"
  }
}
if {$fanout_buffers ne {}} {
  legalize $fanout_buffers
}

# Global routing of the touched nets
# A released net that gained or lost a pin loses its wires and is routed again whole.
set rerouted 0
dict for {name net} $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_connect
global_route -end_incremental -congestion_report_file $build_dir/reports/7_1_eco_congestion.rpt
note "touched nets: [dict size $touched_nets], of which $rerouted released nets lost their wires; global route after [elapsed] s"

estimate_parasitics -global_routing
note "after the edit: setup [corner_slack max slow] ns slow, [corner_slack max fast] ns fast; hold [corner_slack min slow] ns slow, [corner_slack min fast] ns fast"

set released_masters [dict create]
foreach inst [$block getInsts] {
  dict set released_masters [$inst getName] [[$inst getMaster] getName]
}
# Repair on the touched nets only
# Every untouched net is held, so that repair can only buffer the touched nets. Setup is repaired
# only if the edit broke it, and hold with the released flow's margins.
# Nets that were kept before (the spare cells' tie nets) stay kept when the others are released.
set kept_nets [dict create]
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    dict set kept_nets [$net getName] 1
  }
}
proc hold_untouched {flag} {
  foreach net [$::block getNets] {
    if {![dict exists $::touched_nets [$net getName]]} {
      $net setDoNotTouch [expr {$flag || [dict exists $::kept_nets [$net getName]]}]
    }
  }
}
tee -file $report -append [list report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -format end]
tee -file $report -append [list report_checks -path_delay min -scenes fast]
hold_untouched 1
set setup_margin 0.05
set hold_margin 0.15
if {[corner_slack max slow] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffer_removal
}
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
hold_untouched 0

# Delay cells on named pins
# MPS_ECO_HOLD_PINS names load pins that get a delay cell after the repair. Release 1.3 gave one to
# u_prof1.u_macro/A_WEN, where the release flow's hold repair had stopped (RSZ-0064) at +0.080 ns at
# the fast corner: the new clock sinks and rerouted wires of that ECO moved clock arrivals by a
# fraction of a picosecond, enough to take the pin below its release figure.
set hold_pins [expr {[info exists ::env(MPS_ECO_HOLD_PINS)] ? $::env(MPS_ECO_HOLD_PINS) : ""}]
set hold_index 0
foreach pin $hold_pins {
  set name ${prefix}hold_$hold_index
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $pin] \
    -buffer_name $name -net_name ${name}_net
  dict set touched_nets ${name}_net [$block findNet ${name}_net]
  incr hold_index
}

# Repair cells: placed beside their nets, with every other cell locked
set repair_cells {}
set resized_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $released_masters $name]} {
    lappend repair_cells $inst
  } elseif {[dict get $released_masters $name] ne [[$inst getMaster] getName]} {
    lappend resized_cells $name
  }
}
note "repair: [llength $repair_cells] cells added, [llength $resized_cells] cells resized"
foreach name $resized_cells {
  note "  resized $name"
}

global_route -start_incremental
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $repair_cells $inst] >= 0} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $repair_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_connect
global_route -end_incremental -congestion_report_file $build_dir/reports/7_1_eco_congestion_repair.rpt
check_placement -verbose
check_design
note "repair placed and routed after [elapsed] s"

estimate_parasitics -global_routing
note "after repair: setup [corner_slack max slow] ns slow, [corner_slack max fast] ns fast; hold [corner_slack min slow] ns slow, [corner_slack min fast] ns fast"
tee -file $report -append [list report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -format end]
tee -file $report -append [list report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -format end]
tee -file $report -append [list report_check_types -max_slew -max_capacitance -max_fanout -violators]

write_db $build_dir/7_1_eco_edit.odb
set channel [open $build_dir/eco_cells.txt w]
puts $channel "# Cells of the ECO: added by the edit, added by repair, and removed"
foreach inst $added_cells {
  puts $channel "added [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $repair_cells {
  puts $channel "repair [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed_cells {
  puts $channel "removed $name"
}
close $channel
