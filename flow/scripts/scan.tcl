# Scan flops in place of the plain ones
# This runs before the power grid, because scan_replace crashes on IHP once the grid exists.
source [file dirname [info script]]/setup.tcl
read_db $build_dir/2_1_floorplan.odb
source [file dirname [info script]]/timing.tcl

set report $build_dir/reports/2_2_scan.rpt
file delete -force $report
set block [ord::get_db_block]

scan_replace

# Scan enable to every scan flop
# The chains themselves are stitched after placement, by location.
set enable [[$block findBTerm scan_en] getNet]
set counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_*df* $master]} {
    dict incr counts $master
  }
  set pin [$inst findITerm SCE]
  if {$pin ne "NULL" && [string match sg13g2_sdf* $master]} {
    $pin connect $enable
  }
}
dict for {master count} $counts {
  note [format "%-18s %6d" $master $count]
}
if {[llength [dict keys $counts sg13g2_df*]] > 0} {
  error "plain flip-flops are left after scan replacement"
}

write_db $build_dir/2_2_scan.odb
