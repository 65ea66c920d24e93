# Legal placement, checks and timing at the slow corner
source [file dirname [info script]]/setup.tcl
read_db $build_dir/3_3_spares.odb
source [file dirname [info script]]/timing.tcl

set report $build_dir/reports/3_4_place_detail.rpt
file delete -force $report
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Port buffers
# Each switching port meets one buffer, so the pins see a known cell whatever sits behind them.
# The chains are stitched by now, so scan_in and scan_out get theirs too. buffer_ports leaves
# out the inputs under case analysis (test_mode), which are constant in every mode.
buffer_ports -inputs -outputs

# Legalize and repair setup
# The sliced registers stay locked in their slots while the rest moves around them.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect

# Sliced registers against their slots
set sliced 0
set worst 0.0
foreach inst [$block getInsts] {
  set slot_x [odb::dbIntProperty_find $inst slice_x]
  set slot_y [odb::dbIntProperty_find $inst slice_y]
  if {$slot_x eq "NULL" || $slot_y eq "NULL"} continue
  set box [$inst getBBox]
  set moved [expr {max(abs([$box xMin] - [$slot_x getValue]), abs([$box yMin] - [$slot_y getValue])) / double($dbu)}]
  set worst [expr {max($worst, $moved)}]
  incr sliced
}
note [format "sliced registers %d, largest move from a slot %.2f um" $sliced $worst]

# Supplies, macros and constraints
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_design

# Timing at the slow corner, ideal clocks
estimate_parasitics -placement
tee -file $report -append [list check_setup -verbose]
tee -file $report -append [list report_design_area]
# Setup binds at the slow corner, so the worst slack and its sum over both corners are the slow corner's.
tee -file $report -append [list report_wns -max]
tee -file $report -append [list report_tns -max]
tee -file $report -append [list report_worst_slack -min]
tee -file $report -append [list report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end]
tee -file $report -append [list report_checks -path_delay max -scenes slow -fields {slew capacitance fanout}]
tee -file $report -append [list report_check_types -max_slew -max_capacitance -max_fanout -violators]

# Outlines for the layout picture
set boxes [open $build_dir/3_4_place_detail_boxes.tsv w]
puts $boxes "# Placed outlines written by flow/scripts/place_detail.tcl: kind, corners in um"
proc outline {kind box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts $::boxes [format "%s\t%.2f\t%.2f\t%.2f\t%.2f" $kind [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
outline die [$block getDieArea]
foreach blockage [$block getBlockages] {
  outline keepout [$blockage getBBox]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    outline macro [$inst getBBox]
  } elseif {[odb::dbIntProperty_find $inst slice_x] ne "NULL"} {
    outline sliced [$inst getBBox]
  } elseif {[string match sg13g2_sdf* [$master getName]]} {
    outline flop [$inst getBBox]
  } else {
    outline cell [$inst getBBox]
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    outline [expr {[[$bterm getNet] getSigType] in {POWER GROUND} ? "supply" : "pin"}] [$bpin getBBox]
  }
}
close $boxes

write_db $build_dir/3_4_place_detail.odb
