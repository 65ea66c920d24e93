# Detailed routing, antenna repair, filler cells and the final database, DEF and netlist
source [file dirname [info script]]/setup.tcl
read_db $build_dir/5_1_grt.odb
source [file dirname [info script]]/timing.tcl

set report $build_dir/reports/5_2_route.rpt
file delete -force $report
set start_time [clock seconds]
proc elapsed {} {
  return [expr {[clock seconds] - $::start_time}]
}
if {![grt::have_routes]} {
  error "$build_dir/5_1_grt.odb holds no global routes"
}

# Route on the layers of global routing, Metal2 to Metal5, with pin access on Metal1
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set drc_report $build_dir/reports/5_2_route_drc.rpt
set route_args [list -output_drc $drc_report -output_maze $build_dir/5_2_route_maze.log -verbose 1]
detailed_route {*}$route_args
note "detailed route after [elapsed] s"

# Antennas
# A repair adds diodes and routes again, which costs the router's first passes each time.
for {set round 1} {$round <= 3} {incr round} {
  if {[check_antennas] == 0} break
  repair_antennas sg13g2_antennanp -iterations 5
  detailed_route {*}$route_args
  note "antenna round $round after [elapsed] s"
}
check_antennas -report_file $build_dir/reports/5_2_route_antennas.rpt
set antenna_nets [check_antennas]

set violations [drt::detailed_route_num_drvs]
note "router violations $violations, nets with antenna violations $antenna_nets"
write_db $build_dir/5_2_route.odb

# Filler cells
# Plain fill only: decap cells placed after routing can break Metal1 spacing to the wires.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# Spare cells stay fixed in place (see lock_slices in flow/scripts/post_place.tcl)
set refixed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus FIRM
    incr refixed
  }
}
note "spare cells fixed in place again: $refixed"

# Final views of the layout
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_fill_* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build_dir/6_final.v
tee -file $report -append [list report_design_area]
note "final database after [elapsed] s"

if {![design_is_routed]} {
  error "the design has unrouted nets"
}
if {$violations > 0 || $antenna_nets > 0} {
  error "$violations router violations and $antenna_nets nets with antenna violations remain"
}
