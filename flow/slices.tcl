# Registers placed in bit slices, by netlist name
# Each group is a list of columns from west to east, and each column lists
# registers. Bit b of every register of a group lies in bit row b, counted
# from the south, and the registers of one column sit side by side in it.
# A bit row is bit_rows placement rows tall and holds per_row registers in
# each of them. Synthesis names a flop after its register bit, and these are
# the register names of the netlist.

set slice_groups [dict create]

# Lanes: the four sums and the four terms of each lane
# The lane count is the LANES parameter of the RTL package.
set package [open [file dirname [info script]]/../rtl/mps_pkg.sv]
if {![regexp {localparam\s+int\s+LANES\s*=\s*([0-9]+)\s*;} [read $package] -> lanes]} {
  error "no LANES parameter in rtl/mps_pkg.sv"
}
close $package
set lane_columns {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set prefix "u_lane_array.g_lane\[$lane\].u_lane"
  lappend lane_columns [list \
    $prefix.sum_i0 $prefix.sum_q0 $prefix.sum_i1 $prefix.sum_q1 \
    $prefix.term_i0 $prefix.term_q0 $prefix.term_i1 $prefix.term_q1]
}
dict set slice_groups lanes columns $lane_columns
dict set slice_groups lanes column_pitch 60.0
dict set slice_groups lanes bit_rows 4
dict set slice_groups lanes per_row 2

# Cancel pipeline in stage order: multiply, product, floored difference, peak, path
# The floored difference register drives the write data port and carries its name.
dict set slice_groups cancel columns {
  {u_cancel.multiply_value}
  {u_cancel.multiply_low u_cancel.multiply_high}
  {u_cancel.product_value u_cancel.product}
  {u_cancel.write_data}
  {u_cancel.peak_power u_cancel.peak_hypothesis}
  {u_cancel.path_power u_cancel.path_hypothesis}
}
dict set slice_groups cancel column_pitch 45.0
dict set slice_groups cancel bit_rows 1
dict set slice_groups cancel per_row 2
