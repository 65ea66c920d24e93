# Worst endpoints of the routed block in func, one corner loaded: setup at slow, hold at fast
set corner $::env(MPS_CORNER)
set build_dir $::env(MPS_BUILD)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
dict set corners slow {cells slow_1p08V_125C srams slow_1p08V_125C side max check setup}
dict set corners fast {cells fast_1p32V_m40C srams fast_1p32V_m55C side min check hold}
dict with corners $corner {}

read_liberty $platform_dir/lib/sg13g2_stdcell_$cells.lib
foreach lib [glob $sram_dir/lib/RM_IHPSG13_1P_*_$srams.lib] {
  read_liberty $lib
}
read_db $build_dir/6_final.odb
read_spef $build_dir/views/mps_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(MPS_SDC)
set_propagated_clock [all_clocks]

set report $build_dir/reports/endpoints_func_${corner}_$check.txt
set channel [open $report w]
puts $channel "# Ten worst $check endpoints in func at the $corner corner ($cells), extracted parasitics of the views"
puts $channel "# Written by flow/scripts/endpoints.tcl from 6_final.odb"
close $channel
tee -file $report -append [list report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format end -digits 3]
tee -file $report -append [list report_worst_slack -$side -digits 3]
tee -file $report -append [list report_tns -$side -digits 3]
