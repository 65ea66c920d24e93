# Corner parasitics, clock latency and slice locks for the stages after placement

# Wire parasitics by corner
# The platform's layer values and the kit's extraction rules are nominal. We take 12% more wire
# capacitance at the slow corner and 12% less at the fast one, the spread that sign-off applies.
set capacitance_scale {slow 1.12 fast 0.88}
foreach {name scale} $capacitance_scale {
  set scene [sta::find_scene $name]
  if {$scene eq "NULL"} continue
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
# derates cancel and a figure can be held against a nominal limit. Call update_arrivals once
# after any change, since it scans every endpoint.
proc update_arrivals {} {
  sta::worst_slack_cmd min
  sta::worst_slack_cmd max
}
proc sink_latency {pin corner} {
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

# Extracted parasitics of one corner
# The extraction rules have one corner, so the SPEF's capacitance unit carries the corner's spread.
proc write_corner_spef {corner file} {
  set nominal $file.nominal
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $nominal
  set channel [open $nominal]
  set text [read $channel]
  close $channel
  file delete $nominal
  set scale [dict get $::capacitance_scale $corner]
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
    error "$nominal has no capacitance unit of 1 PF"
  }
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

# Sliced registers hold their slots through every legalization
proc lock_slices {status} {
  set refixed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[odb::dbIntProperty_find $inst slice_x] ne "NULL"} {
      $inst setPlacementStatus $status
    } elseif {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
      # Spare cells stay fixed in place. A repair step at global route has been seen to leave a
      # spare flop PLACED (at its place), which would let a later legalization move it.
      $inst setPlacementStatus FIRM
      incr refixed
    }
  }
  if {$refixed} {
    note "spare cells fixed in place again: $refixed"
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
