# Saltpeter-MPS constraints in functional mode, also read by mps_shift.sdc with its own values

# Functional values unless a mode file set its own
foreach {name value} {clk_period 8.680 ring_clk_period 40.0 sample_input_delay 3.9 report_output_delay 3.5 test_level 0} {
    if {![info exists $name]} {
        set $name $value
    }
}

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.26 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ring_clk}]

# Test controls
# test_mode and scan_en are held low in operation and high for the whole of scan shift, where the
# chains shift and the tester drives both resets straight to the registers.
set_case_analysis $test_level [get_ports test_mode]
set_case_analysis $test_level [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk ring_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_n smp_* rpt_ready ring_rst_n ring_in_* test_mode scan_en scan_in[*]}]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# Samples and reports
set_input_delay {*}$core_edge -max $sample_input_delay [get_ports {smp_* rpt_ready}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {smp_* rpt_ready}]
set_output_delay {*}$core_edge -max $report_output_delay [get_ports {rpt_data[*] rpt_valid}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {rpt_data[*] rpt_valid}]

# Configuration ring
set_input_delay {*}$ring_edge -max 16.0 [get_ports ring_in_*]
set_input_delay {*}$ring_edge -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring_edge -max 16.0 [get_ports ring_out_*]
set_output_delay {*}$ring_edge -min 0.0 [get_ports ring_out_*]

# Scan chains, bits 0 to 7 on clk and bit 8 on ring_clk
set core_half [expr {$clk_period / 2}]
set ring_half [expr {$ring_clk_period / 2}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max $core_half $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_output_delay {*}$core_edge -max $core_half $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_input_delay {*}$ring_edge -max $ring_half [get_ports {scan_in[8]}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_edge -max $ring_half [get_ports {scan_out[8]}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {scan_out[8]}]

# Resets
# rst_n and ring_rst_n are asynchronous. They reach only their reset synchronizers in operation, and every
# register of their domain through the test_mode bypass in shift. Each pin is bounded at half its clock's
# period, and removal is cut because an asynchronous source has no edge to hold against.
set_max_delay -ignore_clock_latency $core_half -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $ring_half -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between clk and ring_clk
# Every path between the two clocks ends in a two-stage synchronizer, or in data that is held until a
# synchronized request or acknowledge is seen, at least two destination cycles after the first stage
# samples. A bound of one core period (8.68 ns in operation) from launch to capture, with clock latency
# left out, keeps that data a cycle ahead of its qualifier. Hold is cut because the clocks have no fixed phase.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
