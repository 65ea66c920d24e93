# Saltpeter-MPS constraints in scan shift mode

# Tester clocks
set clk_period 40.0
set ring_clk_period 40.0

# The sample and report ports carry no traffic during shift, so they take the half-period budget of every other port
set sample_input_delay 20.0
set report_output_delay 20.0

# Test controls high
set test_level 1

source [file join [file dirname [info script]] mps_func.sdc]
