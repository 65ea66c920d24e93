# Power grid: Metal1 rails, Metal5 over the SRAMs, TopMetal1 straps as the block's supply pins
source [file dirname [info script]]/setup.tcl
read_db $build_dir/2_2_scan.odb

set report $build_dir/reports/2_3_pdn.rpt
file delete -force $report

# Supply pins of cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grids
# The SRAMs' supply pins run upright on Metal4, so Metal5 straps cross them and reach up to TopMetal1.
set sram_width 2.0
set sram_pitch 10.0
set sram_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_cells [[$inst getMaster] getName]
  }
}
set sram_cells [lsort -unique $sram_cells]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_cells -orient {R0 R180 MX MY} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_width -pitch $sram_pitch -offset 2.5
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Turned SRAMs
# On a turned SRAM the Metal4 pins lie across, and only TopMetal1 runs upright above them. The
# block's straps are made five times as dense over it, in line with the rest, and its grid only
# connects its pins to them.
set turned_pitch [expr {$strap_pitch / 5}]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_x0 [expr {[[[ord::get_db_block] getCoreArea] xMin] / double($dbu)}]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] ni {R90 R270 MXR90 MYR90}} continue
  set box [$inst getBBox]
  set first [expr {ceil(([$box xMin] / double($dbu) - $core_x0 - $strap_offset) / $turned_pitch)}]
  set last [expr {floor(([$box xMax] / double($dbu) - $core_x0 - $strap_offset) / $turned_pitch)}]
  add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $turned_pitch \
    -offset [expr {$strap_offset + $first * $turned_pitch}] -number_of_straps [expr {int($last - $first) + 1}]
  define_pdn_grid -name turned_[$inst getName] -voltage_domains CORE -macro -instances [list "^[string map {. {\.} \[ {\[} \] {\]}} [$inst getName]]\$"] -grid_over_boundary
  add_pdn_connect -grid turned_[$inst getName] -layers {Metal4 TopMetal1}
}

pdngen

note [format "Metal1 rails %.2f um on every row" $rail_width]
note [format "TopMetal1 straps %.2f um every %.2f um across the block, VDD and VSS alternating" $strap_width $strap_pitch]
note [format "Metal5 straps %.2f um every %.2f um over each SRAM" $sram_width $sram_pitch]
note [format "TopMetal1 straps %.2f um every %.2f um over each turned SRAM" $strap_width $turned_pitch]

write_db $build_dir/2_3_pdn.odb
