# Constraints, derates and wire parasitics, read after the design

# A constraint that matches nothing stops the flow
tee -variable sdc_log [list read_sdc $sdc_file]
if {[regexp {\[WARNING STA-[0-9]+\][^\n]*not found} $sdc_log found]} {
  error "the constraints name an object that does not exist: $found"
}

# The functional constraints hold scan_en low. The stages leave it free, with half a clock period
# of input delay like every other port, so that it gets its buffer tree and shift paths are repaired
# along with the functional ones. test_mode stays low, or every reset would be timed from its pin.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk -max [expr {[get_property [get_clocks clk] period] / 2}] [get_ports scan_en]
set_input_delay -clock clk -min 0.0 [get_ports scan_en]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The platform's parasitics file also sets the routing layers from these
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source $platform_dir/setRC.tcl

# The platform's list without sg13g2_slgcp_1, which the RTL instantiates
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
