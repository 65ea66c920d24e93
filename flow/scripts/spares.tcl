# Spare cells: groups of gates and scan flops on a grid over the standard-cell area, for a later
# change in the metal layers alone (specification, section Spare cells)
#
# Runs after global placement and scan stitching, before legal placement. Each group is laid in two
# placement rows near its grid point, in the window that the placed cells cover least; legal
# placement then moves the logic out of the way. The stage fails on a group that finds no window.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../slices.tcl
read_db $build_dir/3_3_scan_stitch.odb

set report $build_dir/reports/3_3_spares.rpt
file delete -force $report
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height 3.78
set site_width 0.48
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Settings
# A group holds the gates below and one scan flop, two where the grid is dense. The pitch comes
# from the wire that a fix adds: out to the nearest group and back, at most two pitches of wire,
# with a x1 gate driving it at the slow corner (specification, section Spare cells).
set gate_mix {
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_inv_1 2
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_xor2_1 1
  sg13g2_xnor2_1 1
  sg13g2_mux2_1 1
  sg13g2_buf_2 1
}
set flop_master sg13g2_sdfrbpq_1
set dense_flops 2
set sparse_flops 1
set tie_low sg13g2_tielo
set tie_high sg13g2_tiehi
set tie_fanout 8
set dense_pitch 150.0
# the sparse grid takes every other point of the dense one, in x and in y
set search 40.0
# units whose cells set the dense region: sequencer, cancel pipeline, report queue, ring node, registers
set dense_units {u_seq u_cancel u_report u_ring u_regs}
# pin channels along the west and east core edges, as the floorplan leaves them
set west_channel 60.0
set east_channel 40.0

foreach master [concat [dict keys $gate_mix] $flop_master $tie_low $tie_high] {
  if {[$db findMaster $master] eq "NULL"} {
    error "spare master $master is not in the library"
  }
}

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# Keep-outs: placement blockages (the macros and their halos), the slice arrays, the pin channels
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
lappend keepouts [list $core_x0 $core_y0 [expr {$core_x0 + $west_channel}] $core_y1]
lappend keepouts [list [expr {$core_x1 - $east_channel}] $core_y0 $core_x1 $core_y1]
# Each slice group's registers carry their slot; the array is the box around them, one site wider.
set slice_boxes [dict create]
foreach inst [$block getInsts] {
  if {[odb::dbIntProperty_find $inst slice_x] eq "NULL"} continue
  set group [expr {[string match u_lane_array.* [$inst getName]] ? "lanes" : "cancel"}]
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  if {[dict exists $slice_boxes $group]} {
    lassign [dict get $slice_boxes $group] a0 b0 a1 b1
    set x0 [expr {min($x0, $a0)}]
    set y0 [expr {min($y0, $b0)}]
    set x1 [expr {max($x1, $a1)}]
    set y1 [expr {max($y1, $b1)}]
  }
  dict set slice_boxes $group [list $x0 $y0 $x1 $y1]
}
if {[dict size $slice_boxes] != 2} {
  error "expected the slice arrays of the lanes and the cancel pipeline, found [dict keys $slice_boxes]"
}
dict for {group box} $slice_boxes {
  lassign $box x0 y0 x1 y1
  lappend keepouts [list [expr {$x0 - $site_width}] $y0 [expr {$x1 + $site_width}] $y1]
  note [format "slice array %s: (%.1f, %.1f) to (%.1f, %.1f)" $group $x0 $y0 $x1 $y1]
}
proc in_keepout {x0 y0 x1 y1} {
  foreach box $::keepouts {
    lassign $box a0 b0 a1 b1
    if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
      return 1
    }
  }
  return 0
}

# Dense region: the box around the middle 80% of the control units' cells, in x and in y
set xs {}
set ys {}
foreach inst [$block getInsts] {
  set unit [lindex [split [$inst getName] .] 0]
  if {$unit ni $dense_units} continue
  set box [$inst getBBox]
  lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  lappend ys [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $xs] < 100} {
  error "only [llength $xs] cells of the units $dense_units"
}
set xs [lsort -real $xs]
set ys [lsort -real $ys]
set count [llength $xs]
set low [expr {$count / 10}]
set high [expr {$count * 9 / 10}]
set dense_box [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
note [format "dense region from the cells of %s: (%.1f, %.1f) to (%.1f, %.1f)" $dense_units {*}$dense_box]

# Occupancy of the placed cells in bins of one row by four sites
set bin_width [expr {4 * $site_width}]
set bins_x [expr {int(ceil(($core_x1 - $core_x0) / $bin_width))}]
set bins_y [expr {int(ceil(($core_y1 - $core_y0) / $row_height))}]
array set occupied {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set y [expr {int(floor(([um [expr {([$box yMin] + [$box yMax]) / 2}]] - $core_y0) / $row_height))}]
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  set first [expr {max(0, int(floor(($x0 - $core_x0) / $bin_width)))}]
  set last [expr {min($bins_x - 1, int(floor(($x1 - $core_x0) / $bin_width)))}]
  for {set bin $first} {$bin <= $last} {incr bin} {
    set left [expr {max($x0, $core_x0 + $bin * $bin_width)}]
    set right [expr {min($x1, $core_x0 + ($bin + 1) * $bin_width)}]
    set key $bin,$y
    set occupied($key) [expr {([info exists occupied($key)] ? $occupied($key) : 0.0) + max(0.0, $right - $left)}]
  }
}
proc window_cover {x0 row width} {
  set cover 0.0
  set first [expr {int(floor(($x0 - $::core_x0) / $::bin_width))}]
  set last [expr {int(floor(($x0 + $width - $::core_x0) / $::bin_width))}]
  foreach y [list $row [expr {$row + 1}]] {
    for {set bin $first} {$bin <= $last} {incr bin} {
      if {[info exists ::occupied($bin,$y)]} {
        set cover [expr {$cover + $::occupied($bin,$y)}]
      }
    }
  }
  return $cover
}

# Rows by index from the core's south edge, each as a list of spans
array set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr {int(round(([um [$box yMin]] - $core_y0) / $row_height))}]
  lappend row_spans($index) [list [um [$box xMin]] [um [$box xMax]] $row]
}
proc row_covering {index x0 x1} {
  if {![info exists ::row_spans($index)]} {
    return {}
  }
  foreach span $::row_spans($index) {
    lassign $span a b row
    if {$x0 >= $a - 1e-6 && $x1 <= $b + 1e-6} {
      return $row
    }
  }
  return {}
}

# Grid points
# The dense lattice covers the core between the pin channels; outside the dense region only the
# points with even indices in x and y are kept. A point on a keep-out is not in the standard-cell
# area and is left out.
set lattice_x0 [expr {$core_x0 + $west_channel}]
set lattice_x1 [expr {$core_x1 - $east_channel}]
set columns [expr {int(ceil(($lattice_x1 - $lattice_x0) / $dense_pitch))}]
set rows [expr {int(ceil(($core_y1 - $core_y0) / $dense_pitch))}]
set pitch_x [expr {($lattice_x1 - $lattice_x0) / $columns}]
set pitch_y [expr {($core_y1 - $core_y0) / $rows}]
lassign $dense_box dx0 dy0 dx1 dy1
set points {}
for {set j 0} {$j < $rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {$lattice_x0 + ($i + 0.5) * $pitch_x}]
    set y [expr {$core_y0 + ($j + 0.5) * $pitch_y}]
    set dense [expr {$x >= $dx0 - $pitch_x / 2 && $x <= $dx1 + $pitch_x / 2 && $y >= $dy0 - $pitch_y / 2 && $y <= $dy1 + $pitch_y / 2}]
    if {!$dense && ($i % 2 != 0 || $j % 2 != 0)} continue
    if {[in_keepout $x $y $x $y]} {
      note [format "grid point (%.1f, %.1f) lies on a keep-out and is left out" $x $y]
      continue
    }
    lappend points [list $x $y $dense]
  }
}
note [format "lattice %d x %d at %.1f x %.1f um; %d grid points in the standard-cell area" \
  $columns $rows $pitch_x $pitch_y [llength $points]]

# Group contents: gates, flops, then the tie cells that their inputs need
proc group_masters {flops} {
  set masters {}
  dict for {master count} $::gate_mix {
    for {set k 0} {$k < $count} {incr k} {
      lappend masters $master
    }
  }
  for {set k 0} {$k < $flops} {incr k} {
    lappend masters $::flop_master
  }
  return $masters
}
proc input_pins {master_name} {
  set pins {}
  foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
    # a flop's clock pin has the type CLOCK
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}
proc master_width {name} {
  return [um [[[ord::get_db] findMaster $name] getWidth]]
}

# Windows
set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} {
  error "no net on the clk port"
}
set spare_list [open $build_dir/spare_cells.tsv w]
puts $spare_list "# Spare cells written by flow/scripts/spares.tcl: name, master, group, x and y of the lower left corner in um"
set group_index 0
set placed_cells 0
set cells_by_kind [dict create]
set spare_cells {}
set tie_nets {}
set windows {}
foreach point $points {
  lassign $point gx gy dense
  set flops [expr {$dense ? $dense_flops : $sparse_flops}]
  set masters [group_masters $flops]
  set low_pins 0
  set high_pins 0
  foreach master $masters {
    foreach pin [input_pins $master] {
      if {$master eq $flop_master && $pin eq "CLK"} continue
      if {$master eq $flop_master && $pin eq "RESET_B"} {
        incr high_pins
      } else {
        incr low_pins
      }
    }
  }
  set low_ties [expr {int(ceil($low_pins / double($tie_fanout)))}]
  set high_ties [expr {int(ceil($high_pins / double($tie_fanout)))}]
  for {set k 0} {$k < $low_ties} {incr k} {
    lappend masters $tie_low
  }
  for {set k 0} {$k < $high_ties} {incr k} {
    lappend masters $tie_high
  }

  # Two rows: the masters in order, split where the first row reaches half the width
  set total 0.0
  foreach master $masters {
    set total [expr {$total + [master_width $master]}]
  }
  set first_row {}
  set second_row {}
  set width_first 0.0
  foreach master $masters {
    if {$width_first < $total / 2} {
      lappend first_row $master
      set width_first [expr {$width_first + [master_width $master]}]
    } else {
      lappend second_row $master
    }
  }
  set width [expr {max($width_first, $total - $width_first)}]

  # The window near the point that the placed cells cover least, then the nearest
  set best {}
  set row_center [expr {int(round(($gy - $core_y0) / $row_height))}]
  set search_rows [expr {int(ceil($search / $row_height))}]
  set search_bins [expr {int(ceil($search / $bin_width))}]
  set x_center [expr {$core_x0 + round(($gx - $width / 2 - $core_x0) / $bin_width) * $bin_width}]
  for {set dr -$search_rows} {$dr <= $search_rows} {incr dr} {
    set row [expr {$row_center + $dr}]
    set y0 [expr {$core_y0 + $row * $row_height}]
    set y1 [expr {$y0 + 2 * $row_height}]
    for {set step -$search_bins} {$step <= $search_bins} {incr step} {
      set x0 [expr {$x_center + $step * $bin_width}]
      set x1 [expr {$x0 + $width}]
      if {[row_covering $row $x0 $x1] eq {} || [row_covering [expr {$row + 1}] $x0 $x1] eq {}} continue
      if {[in_keepout $x0 $y0 $x1 $y1]} continue
      set clash 0
      foreach other $windows {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 + $bin_width && $x1 > $a0 - $bin_width && $y0 < $b1 && $y1 > $b0} {
          set clash 1
          break
        }
      }
      if {$clash} continue
      set distance [expr {abs($x0 + $width / 2 - $gx) + abs($y0 + $row_height - $gy)}]
      set score [expr {[window_cover $x0 $row $width] + 0.5 * $distance}]
      if {$best eq {} || $score < [lindex $best 0]} {
        set best [list $score $x0 $row $distance]
      }
    }
  }
  if {$best eq {}} {
    error [format "spare group at (%.1f, %.1f): no free window of %.2f um in two rows within %.0f um" $gx $gy $width $search]
  }
  lassign $best score x0 row distance
  set y0 [expr {$core_y0 + $row * $row_height}]
  lappend windows [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + 2 * $row_height}]]
  set group [format "g%02d" $group_index]
  incr group_index

  # Cells, placed and kept where they are
  set cells {}
  foreach row_masters [list $first_row $second_row] row_index [list $row [expr {$row + 1}]] {
    set x $x0
    set db_row [row_covering $row_index $x0 [expr {$x0 + $width}]]
    foreach master $row_masters {
      set kind [regsub {^sg13g2_} $master ""]
      set number [expr {[dict exists $cells_by_kind $group,$kind] ? [dict get $cells_by_kind $group,$kind] : 0}]
      dict set cells_by_kind $group,$kind [expr {$number + 1}]
      set name spare_${group}_${kind}_$number
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      $inst setOrient [$db_row getOrient]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round(($core_y0 + $row_index * $row_height) * $dbu)}]
      $inst setPlacementStatus FIRM
      lappend cells $inst
      puts $spare_list [format "%s\t%s\t%s\t%.2f\t%.2f" $name $master $group $x [expr {$core_y0 + $row_index * $row_height}]]
      set x [expr {$x + [master_width $master]}]
      incr placed_cells
    }
  }

  # Inputs tied: RESET_B high, every other input low, at most tie_fanout pins a tie cell; the
  # flops' clock pins on clk, so that the tree builds leaves to them
  set low_nets {}
  set high_nets {}
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {$master eq $tie_low} {
      set net [odb::dbNet_create $block [$inst getName]_net]
      [$inst findITerm L_LO] connect $net
      lappend low_nets $net
    } elseif {$master eq $tie_high} {
      set net [odb::dbNet_create $block [$inst getName]_net]
      [$inst findITerm L_HI] connect $net
      lappend high_nets $net
    }
  }
  set low_used 0
  set high_used 0
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {$master in [list $tie_low $tie_high]} continue
    foreach pin [input_pins $master] {
      set iterm [$inst findITerm $pin]
      if {$master eq $flop_master && $pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {$master eq $flop_master && $pin eq "RESET_B"} {
        $iterm connect [lindex $high_nets [expr {$high_used / $tie_fanout}]]
        incr high_used
      } else {
        $iterm connect [lindex $low_nets [expr {$low_used / $tie_fanout}]]
        incr low_used
      }
    }
  }
  foreach inst $cells {
    if {[[$inst getMaster] getName] eq $flop_master && [[$inst findITerm CLK] getNet] ne $clock_net} {
      error "[$inst getName]/CLK is not on clk"
    }
  }
  if {$low_used != $low_pins || $high_used != $high_pins} {
    error "$group: tied $low_used and $high_used pins for $low_pins and $high_pins"
  }
  lappend spare_cells {*}$cells
  lappend tie_nets {*}$low_nets {*}$high_nets
  note [format "%s at (%.2f, %.2f), %.2f um wide, %.1f um from its point (%.1f, %.1f), %s, %d cells, cover %.1f um" \
    $group $x0 $y0 $width $distance $gx $gy [expr {$dense ? "dense" : "sparse"}] [llength $cells] [expr {$score - 0.5 * $distance}]]
}
close $spare_list

# Supplies first, since global connection skips a cell that is kept. Repair may then neither
# remove nor resize the gates and ties, nor buffer their tie nets. The flops are kept the same way
# once the tree has reached their clock pins (flow/scripts/cts.tcl).
global_connect
foreach inst $spare_cells {
  foreach pin {VDD VSS} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
      error "[$inst getName]/$pin is not connected"
    }
  }
  if {[[$inst getMaster] getName] ne $flop_master} {
    $inst setDoNotTouch 1
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

set channel [open $report w]
puts $channel [format "spare groups %d, spare cells %d" $group_index $placed_cells]
close $channel
note [format "spare groups %d, spare cells %d" $group_index $placed_cells]
write_db $build_dir/3_3_spares.odb
