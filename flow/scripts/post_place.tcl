# Corner parasitics, clock latency and slice locks for the stages after placement

# Wire parasitics by corner
# The platform's layer values are nominal. We take 12% more wire capacitance at the slow corner and
# 12% less at the fast one, the spread that sign-off applies to the kit's extraction rules.
foreach {name scale} {slow 1.12 fast 0.88} {
  set scene [sta::find_scene $name]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] == 0} continue
    est::set_layer_rc_cmd $layer $scene [est::layer_resistance $layer $scene] \
      [expr {$scale * [est::layer_capacitance $layer $scene]}]
  }
  set resistance [est::wire_signal_resistance $scene]
  set capacitance [expr {$scale * [est::wire_signal_capacitance $scene]}]
  est::set_h_wire_signal_rc_cmd $scene $resistance $capacitance
  est::set_v_wire_signal_rc_cmd $scene $resistance $capacitance
  set resistance [est::wire_clk_resistance $scene]
  set capacitance [expr {$scale * [est::wire_clk_capacitance $scene]}]
  est::set_h_wire_clk_rc_cmd $scene $resistance $capacitance
  est::set_v_wire_clk_rc_cmd $scene $resistance $capacitance
}

# Clock latency of a sink pin at one corner, in ns
# The value lies midway between the early and the late arrival of the rising edge, so the
# derates cancel and a figure can be held against a nominal limit.
proc sink_latency {pin corner} {
  sta::worst_slack_cmd max
  set early {}
  set late {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] ne $corner} continue
      set time [expr {[$path arrival] * 1e9}]
      if {$side eq "min"} {
        set early [expr {$early eq {} ? $time : min($early, $time)}]
      } else {
        set late [expr {$late eq {} ? $time : max($late, $time)}]
      }
    }
    $paths finish
  }
  if {$early eq {} || $late eq {}} {
    error "no clock arrival at [get_full_name $pin] at the $corner corner"
  }
  return [expr {($early + $late) / 2}]
}

# Sliced registers hold their slots through every legalization
proc lock_slices {status} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[odb::dbIntProperty_find $inst slice_x] ne "NULL"} {
      $inst setPlacementStatus $status
    }
  }
}

# Constraints once the tree exists
# Port budgets then count from a register at the mean arrival, and the SDC can be read only once
# more, because OpenSTA can't replace an input delay that names a reference pin.
proc constrain_built_tree {} {
  set ::clock_tree_built 1
  read_sdc $::sdc_file
  set_propagated_clock [all_clocks]
}

# Worst slack of one corner, in ns
proc corner_slack {side corner} {
  return [format %.3f [expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e9}]]
}
