# Global routing, repair on its parasitics, and antenna repair
source [file dirname [info script]]/setup.tcl
read_db $build_dir/4_1_cts.odb
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/post_place.tcl

set report $build_dir/reports/5_1_grt.rpt
file delete -force $report
set start_time [clock seconds]
proc elapsed {} {
  return [expr {[clock seconds] - $::start_time}]
}

# Layers
# Signals route on Metal2 to Metal5 and reach the pins on Metal1, and TopMetal1 carries only the
# supply. Metal2 and Metal3 are derated hard because detailed routing slows down sharply where
# they are crowded, and the router then spreads onto Metal4 and Metal5.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# SRAM data outputs
# An SRAM output may drive only 60 fF, and the routing estimate leaves out the coupling between
# long parallel data wires. Every output with a load more than 100 um from its pin therefore gets
# a buffer beside the pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {100 * $dbu}]
set buffered 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    set far 0
    foreach load [$net getITerms] {
      lassign [$load getAvgXY] found load_x load_y
      if {$load ne $iterm && abs($load_x - $x) + abs($load_y - $y) > $reach} {
        set far 1
      }
    }
    if {!$far} continue
    # Out from the nearest edge of the SRAM, past its keep-out
    set offset [expr {12 * $dbu}]
    set moves [list [expr {$y - [$box yMin]}] [list 0 -$offset] [expr {[$box yMax] - $y}] [list 0 $offset] \
      [expr {$x - [$box xMin]}] [list -$offset 0] [expr {[$box xMax] - $x}] [list $offset 0]]
    lassign [lindex [lsort -integer -stride 2 -index 0 $moves] 1] dx dy
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] sram_out_[incr buffered]]
    $buffer setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block [$buffer getName]_net]
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        $load disconnect
        $load connect $output
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
  }
}
lock_slices LOCKED
detailed_placement
lock_slices PLACED
global_connect
note "SRAM outputs buffered at the pin: $buffered"

# Route
# global_route stops with an error while any overflow is left. The clocks are propagated before
# any estimate, because the estimate leaves ideal clock nets without wires.
set_propagated_clock [all_clocks]
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/5_1_grt_congestion.rpt -verbose
note "global route after [elapsed] s"

estimate_parasitics -global_routing
constrain_built_tree
estimate_parasitics -global_routing
note "at global route: setup [corner_slack max slow] ns slow, [corner_slack max fast] ns fast; hold [corner_slack min slow] ns slow, [corner_slack min fast] ns fast"

# Repair on the routed parasitics
# Each repair is legalized with the sliced registers held, and only the nets that it touched are
# routed again. The electrical limits keep a fifth in hand for the coupling that the estimate
# leaves out. Hold keeps 0.15 ns, because detailed routing takes about 0.1 ns off the fast corner.
set setup_margin 0.05
set hold_margin 0.15
set electrical_margin 20
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
global_route -start_incremental
lock_slices LOCKED
detailed_placement
lock_slices PLACED
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
global_route -start_incremental
lock_slices LOCKED
detailed_placement
lock_slices PLACED
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_grt_congestion_timing.rpt
note "repair after [elapsed] s"

# Antennas
repair_antennas sg13g2_antennanp -iterations 5
check_placement -verbose
check_antennas -report_file $build_dir/reports/5_1_grt_antennas.rpt
global_connect
note "antenna repair after [elapsed] s"

estimate_parasitics -global_routing
note "after repair: setup [corner_slack max slow] ns slow, [corner_slack max fast] ns fast; hold [corner_slack min slow] ns slow, [corner_slack min fast] ns fast"
tee -file $report -append [list report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end]
tee -file $report -append [list report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end]
tee -file $report -append [list report_checks -path_delay max -scenes slow -fields {slew cap fanout}]
tee -file $report -append [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
tee -file $report -append [list report_design_area]

# Spare cells fixed again after the antenna repair
lock_slices PLACED
write_db $build_dir/5_1_grt.odb
