# Lane and cancel registers in bit slices, then the rest placed around them
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../slices.tcl
read_db $build_dir/3_1_place_global.odb
source [file dirname [info script]]/timing.tcl

set report $build_dir/reports/3_2_slice.rpt
file delete -force $report
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 3.78
set site_width 0.48

# Flip-flops by register name and bit
# Synthesis names a flop after its register bit, with a cell type suffix.
set flop_masters {}
foreach cell [all_registers -edge_triggered -cells] {
  lappend flop_masters [get_property $cell ref_name]
}
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $flop_masters || [[$inst getMaster] isBlock]} continue
  regsub {\$_.*$} [string map {\\ ""} [$inst getName]] "" name
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    dict lappend registers $base $bit $inst
  } else {
    dict lappend registers $name 0 $inst
  }
}

proc snap_down {value grid origin} {
  return [expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}]
}

# The row under a point, or an error
proc row_at {x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$px >= [$box xMin] && $px < [$box xMax] && $py == [$box yMin]} {
      return $row
    }
  }
  error [format "no placement row at (%.2f, %.2f)" $x $y]
}

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Every name in the table must match
set missing {}
dict for {group settings} $slice_groups {
  foreach column [dict get $settings columns] {
    foreach base $column {
      if {![dict exists $registers $base]} {
        lappend missing $base
      }
    }
  }
}
if {$missing ne {}} {
  error "registers in the slice table that match no flip-flop: [join $missing {, }]"
}

# Keep-outs: blockages, SRAMs, and the space outside the core
proc box_free {box obstacles} {
  lassign $box x0 y0 x1 y1
  lassign $::core_box cx0 cy0 cx1 cy1
  if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
    return 0
  }
  foreach other $obstacles {
    lassign $other ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $x1 > $ox0 && $y0 < $oy1 && $y1 > $oy0} {
      return 0
    }
  }
  return 1
}
set core_box [list $core_x0 $core_y0 $core_x1 $core_y1]
set obstacles {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

dict for {group settings} $slice_groups {
  set columns [dict get $settings columns]
  set pitch [dict get $settings column_pitch]
  set bit_rows [dict get $settings bit_rows]
  set per_row [dict get $settings per_row]

  # Registers of the group
  set members {}
  set width 0
  set flop_width 0.0
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach column $columns {
    if {[llength $column] > $bit_rows * $per_row} {
      error "$group: a column of [llength $column] registers does not fit $bit_rows rows of $per_row"
    }
    foreach base $column {
      foreach {bit inst} [dict get $registers $base] {
        set width [expr {max($width, $bit + 1)}]
        set flop_width [expr {max($flop_width, [[$inst getMaster] getWidth] / double($dbu))}]
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        incr count
      }
    }
  }
  if {$count == 0} continue
  if {$per_row * $flop_width > $pitch} {
    error "$group: $per_row flip-flops of [format %.2f $flop_width] um do not fit a column pitch of $pitch um"
  }

  # Origin
  # The array is centred where global placement put its registers, unless the table fixes it.
  set array_width [expr {[llength $columns] * $pitch}]
  set array_height [expr {$width * $bit_rows * $row_height}]
  if {[dict exists $settings origin]} {
    lassign [dict get $settings origin] x0 y0
  } else {
    set x0 [expr {$sum_x / $count - $array_width / 2}]
    set y0 [expr {$sum_y / $count - $array_height / 2}]
  }

  # Nearest free place, clear of the keep-outs and of the arrays placed before
  set best {}
  for {set dy -300} {$dy <= 300} {incr dy 5} {
    for {set dx -600} {$dx <= 600} {incr dx 5} {
      set x [snap_down [expr {$x0 + $dx}] $site_width $core_x0]
      set y [snap_down [expr {$y0 + $dy}] $row_height $core_y0]
      set box [list $x $y [expr {$x + $array_width}] [expr {$y + $array_height}]]
      set distance [expr {abs($dx) + abs($dy)}]
      if {($best eq {} || $distance < [lindex $best 0]) && [box_free $box $obstacles]} {
        set best [list $distance $x $y]
      }
    }
  }
  if {$best eq {}} {
    error "$group: no free place of [format "%.2f x %.2f" $array_width $array_height] um near its registers"
  }
  lassign $best distance x0 y0
  lappend obstacles [list $x0 $y0 [expr {$x0 + $array_width}] [expr {$y0 + $array_height}]]
  note [format "%s: %d columns, %d bits, %.2f x %.2f um at (%.2f, %.2f)" \
    $group [llength $columns] $width $array_width $array_height $x0 $y0]

  # Slots
  # The slot is recorded on the instance, so later stages can measure how far it moved.
  set column_index 0
  foreach column $columns {
    set placed 0
    set slot 0
    foreach base $column {
      foreach {bit inst} [dict get $registers $base] {
        set x [expr {$x0 + $column_index * $pitch + ($slot % $per_row) * $flop_width}]
        set x [snap_down $x $site_width $core_x0]
        set y [expr {$y0 + ($bit * $bit_rows + $slot / $per_row) * $row_height}]
        set row [row_at $x $y]
        if {[expr {$x + $flop_width}] > [[$row getBBox] xMax] / double($dbu)} {
          error [format "%s: slot at (%.2f, %.2f) runs past its row" [$inst getName] $x $y]
        }
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus LOCKED
        odb::dbIntProperty_create $inst slice_x [expr {round($x * $dbu)}]
        odb::dbIntProperty_create $inst slice_y [expr {round($y * $dbu)}]
        incr placed
      }
      incr slot
    }
    note [format "  %s column %2d: %4d flip-flops" $group $column_index $placed]
    incr column_index
  }
}

# The rest around the slices
# The repair buffers of global placement are taken out first, because their nets change.
remove_buffers
global_placement -skip_initial_place -routability_driven -density 0.60 -pad_left 1 -pad_right 1

# One tie cell for up to eight loads in a square of 40 um
source [file dirname [info script]]/ties.tcl
lassign [share_ties 40.0 8] tie_before tie_after
note [format "tie cells %d, shared to %d" $tie_before $tie_after]
if {$tie_after == 0 || $tie_after >= $tie_before} {
  error "tie cells were not shared: $tie_before before, $tie_after after"
}
estimate_parasitics -placement
repair_design -max_wire_length 400
global_connect

tee -file $report -append [list report_worst_slack -max]
write_db $build_dir/3_2_slice.odb
