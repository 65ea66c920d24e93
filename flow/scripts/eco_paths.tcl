# Paths of a metal-only change: slack through every used spare pin and net, in both modes
# Reads the layout given by PATHS_BUILD with its views' extracted parasitics. PATHS_PINS names
# the pins to report (instance/pin); PATHS_MODE is func or shift.
source [file dirname [info script]]/setup.tcl
set layout_dir $::env(PATHS_BUILD)
set mode $::env(PATHS_MODE)
read_db $layout_dir/6_final.odb
read_spef -corner slow $layout_dir/views/mps_slow.spef
read_spef -corner fast $layout_dir/views/mps_fast.spef
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../mps_$mode.sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set report $::env(PATHS_REPORT)
set channel [open $report w]
puts $channel "# Written by flow/scripts/eco_paths.tcl: pin, mode, worst setup and hold slack over both corners (ns), latest arrival over both edges (ns)"
foreach name $::env(PATHS_PINS) {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "no pin $name in [file tail $layout_dir]"
  }
  set setup_slack [get_property $pin slack_max]
  set hold_slack [get_property $pin slack_min]
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  set arrival [expr {[string is double -strict $rise] && [string is double -strict $fall] ? max($rise, $fall) : $rise}]
  foreach name_value {setup_slack hold_slack arrival} {
    set value [set $name_value]
    set $name_value [expr {[string is double -strict $value] && abs($value) < 1e20 ? [format %.3f $value] : "-"}]
  }
  puts $channel "$name\t$mode\t$setup_slack\t$hold_slack\t$arrival"
  puts "$name $mode setup $setup_slack hold $hold_slack arrival $arrival"
  report_checks -through $pin -path_delay max -corner slow -fields {capacitance slew fanout} -digits 3
  report_checks -through $pin -path_delay min -corner fast -fields {capacitance slew fanout} -digits 3
}
close $channel
