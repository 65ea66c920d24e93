# Global placement around the fixed SRAMs, then electrical repair
source [file dirname [info script]]/setup.tcl
read_db $build_dir/2_3_pdn.odb
source [file dirname [info script]]/timing.tcl

set report $build_dir/reports/3_1_place_global.rpt
file delete -force $report

set density 0.60
global_placement -routability_driven -density $density -pad_left 1 -pad_right 1
note [format "global placement at a target density of %.2f" $density]

# Slew, capacitance and fanout
# The kit's Liberty limits fanout to 8, on clocks too, and repair_design keeps to it.
estimate_parasitics -placement
repair_design -max_wire_length 400
global_connect
check_design

tee -file $report -append report_design_area
tee -file $report -append [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
tee -file $report -append [list report_worst_slack -max]
write_db $build_dir/3_1_place_global.odb
