# Outline, rows, tracks, macros and pins
source [file dirname [info script]]/setup.tcl

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_verilog $build_dir/1_2_yosys.v
link_design mps
source [file dirname [info script]]/timing.tcl

set report $build_dir/reports/2_1_floorplan.rpt
file delete -force $report
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Ties and synthesis buffers
# Every tied pin gets its own tie cell, so that no single tie net spans the die.
set library [get_name [get_property [lindex [get_lib_cells sg13g2_tielo] 0] library]]
repair_tie_fanout -separation 5 $library/sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 $library/sg13g2_tiehi/L_HI
remove_buffers

# Area with scan flops
# Every flip-flop is counted as the scan flop that replaces it, sg13g2_sdfrbpq_1 for
# sg13g2_dfrbpq_1, before scan is inserted.
set flop_masters {}
foreach cell [all_registers -edge_triggered -cells] {
  lappend flop_masters [get_property $cell ref_name]
}
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set gate_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $flop_masters && ![$master isBlock]} {
    set twin [[ord::get_db] findMaster [regsub {^sg13g2_} [$master getName] sg13g2_s]]
    if {$twin eq "NULL"} {
      error "[$master getName] has no scan flop"
    }
    set master $twin
    incr flop_count
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match sg13g2_*lgcp* [$master getName]]} {
    incr gate_count
  }
}

# Outline fixed at the RTL freeze
# The specification derives it from the frozen netlist: cells with scan flops and clock gates plus
# the macros at 53% and 1.6:1, rounded up to whole rows and sites, with a margin for the pins. From
# the freeze on the stage takes these figures as they are and reports the utilization it gets, so
# that a later netlist cannot move the outline.
set row_height 3.78
set site_width 0.48
set core_width 1905.60
set core_height 1190.70
set margin_x [expr {10 * $site_width}]
set margin_y [expr {2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
foreach {name value grid} [list "core width" $core_width $site_width "core height" $core_height $row_height] {
  if {abs($value / $grid - round($value / $grid)) > 1e-6} {
    error [format "%s %.2f um is not a whole number of %.2f um steps" $name $value $grid]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

note [format "flip-flops %d, counted as their scan flops" $flop_count]
note [format "clock gates %d" $gate_count]
note [format "standard-cell area %.0f um2, macro area %.0f um2" $cell_area $macro_area]
note [format "core %.2f x %.2f um (%.0f um2), utilization %.1f%%" $core_width $core_height [expr {$core_width * $core_height}] [expr {100 * $utilization}]]
note [format "die %.2f x %.2f um (%.0f um2)" $die_width $die_height [expr {$die_width * $die_height}]]
if {$utilization > 0.60} {
  error [format "the netlist fills %.1f%% of the frozen core, above the 60%% that placement is set for" [expr {100 * $utilization}]]
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# Macros by wrapper name
proc macro_of {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$wrapper.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro inside $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

# The edge of a master that holds its signal pins: bottom, top, left or right
proc pin_edge {master} {
  set width [$master getWidth]
  set height [$master getHeight]
  set edges {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [$mterm getBBox]
    set distance [dict create \
      bottom [$box yMin] top [expr {$height - [$box yMax]}] \
      left [$box xMin] right [expr {$width - [$box xMax]}]]
    set nearest [lindex [lsort -integer -stride 2 -index 1 $distance] 0]
    dict incr edges $nearest
  }
  if {[dict size $edges] != 1} {
    error "[$master getName] has signal pins on more than one edge: $edges"
  }
  return [lindex [dict keys $edges] 0]
}

# Orientation that turns a master's pin edge to face the given side
proc facing {master side} {
  set turns {
    bottom {north MX south R0 west R270 east R90}
    top {north R0 south MX west R90 east R270}
  }
  set edge [pin_edge $master]
  if {![dict exists $turns $edge]} {
    error "[$master getName] has its pins on its $edge edge"
  }
  return [dict get $turns $edge $side]
}

proc snap {value grid origin} {
  return [expr {$origin + round(($value - $origin) / $grid) * $grid}]
}

# Lower-left corner of the placed outline, snapped to the sites and rows
proc place_at {inst x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set west_channel 60.0
set macro_gap 20.0
set halo 10.0
set east_channel 40.0

# Macro rows against the width
set south_row {u_sb0 u_prof0 u_prof1}
set north_row {u_sb1 u_prof2 u_prof3}
foreach row [list $south_row $north_row] {
  set length $west_channel
  foreach wrapper $row {
    set length [expr {$length + [[[macro_of $wrapper] getMaster] getWidth] / double($dbu) + $macro_gap}]
  }
  set length [expr {$length - $macro_gap + $east_channel}]
  note [format "macro row %s: %.2f um of %.2f um" $row $length $core_width]
  if {$length > $core_width} {
    error [format "macro row %s needs %.2f um but the core is %.2f um wide: move one profile macro into the band" $row $length $core_width]
  }
}

# Macro rows, pins facing the band
foreach {row side} [list $south_row north $north_row south] {
  set x [expr {$core_x0 + $west_channel}]
  foreach wrapper $row {
    set inst [macro_of $wrapper]
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {$side eq "north"} {
      set y $core_y0
    } else {
      set y [expr {$core_y0 + floor(($core_y1 - $core_y0 - $height) / $row_height) * $row_height}]
    }
    set x [snap $x $site_width $core_x0]
    place_at $inst $x $y [facing $master $side]
    set x [expr {$x + $width + $macro_gap}]
  }
}

# Tail memory at mid-height on the band's east end, pins facing west
set inst [macro_of u_tail]
set master [$inst getMaster]
set orientation [facing $master west]
if {$orientation in {R90 R270}} {
  set width [expr {[$master getHeight] / double($dbu)}]
  set height [expr {[$master getWidth] / double($dbu)}]
} else {
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
}
set x [snap [expr {$core_x1 - $east_channel - $halo - $width}] $site_width $core_x0]
set y [snap [expr {($core_y0 + $core_y1 - $height) / 2}] $row_height $core_y0]
place_at $inst $x $y $orientation

# Keep-outs
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set margin [expr {round($halo * $dbu)}]
  odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$box xMin] - $margin)}] [expr {max([$core yMin], [$box yMin] - $margin)}] \
    [expr {min([$core xMax], [$box xMax] + $margin)}] [expr {min([$core yMax], [$box yMax] + $margin)}]
  note [format "%-18s %-32s %s at (%.2f, %.2f) to (%.2f, %.2f)" \
    [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# Pins
# West and east pins run on Metal3 tracks, 2.52 um apart, in the order given.
suppress_message PPL 70
set pin_pitch 2.52
proc ports {args} {
  set found {}
  foreach pattern $args {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
    if {$names eq {}} {
      error "no port matches $pattern"
    }
    lappend found {*}[lsort -dictionary $names]
  }
  return $found
}
proc place_column {names side y pitch} {
  set x [expr {$side eq "west" ? 0.0 : $::die_width}]
  foreach name $names {
    set y [expr {round($y / 0.42) * 0.42}]
    place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size {1.0 0.2} -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
  return $y
}

set band_y0 $core_y1
set band_y1 $core_y0
foreach wrapper $south_row {
  set band_y0 [expr {min($band_y0, [[[macro_of $wrapper] getBBox] yMax] / double($dbu))}]
}
foreach wrapper $north_row {
  set band_y1 [expr {max($band_y1, [[[macro_of $wrapper] getBBox] yMin] / double($dbu))}]
}
set band_middle [expr {($band_y0 + $band_y1) / 2}]

set y [place_column [ports clk] west [expr {$core_y0 + 2 * $row_height}] $pin_pitch]
place_column [ports rst_n] west [expr {$y + $pin_pitch}] $pin_pitch

set samples [ports smp_data* smp_valid smp_sos smp_sof]
set test [ports test_mode scan_en scan_in*]
set y [place_column $samples west [expr {$band_middle - [llength $samples] * $pin_pitch / 2}] $pin_pitch]
place_column $test west [expr {$y + 4 * $pin_pitch}] $pin_pitch

set tail_box [[macro_of u_tail] getBBox]
set reports [ports rpt_data* rpt_valid rpt_ready]
set ring [ports ring_clk ring_rst_n ring_in_data* ring_in_frame ring_out_data* ring_out_frame scan_out*]
place_column $reports east [expr {[$tail_box yMax] / double($dbu) + 2 * $pin_pitch}] $pin_pitch
place_column $ring east [expr {[$tail_box yMin] / double($dbu) - ([llength $ring] + 2) * $pin_pitch}] $pin_pitch

tee -file $report -append report_design_area
write_db $build_dir/2_1_floorplan.odb
