# Hand-off views of the routed block
# MPS_VIEW picks the session: slow or fast writes that corner's parasitics and timing model with
# only that corner's Liberty loaded, and abstract writes the LEF, the netlist and the SDC.
set view $::env(MPS_VIEW)
set build_dir $::env(MPS_BUILD)
set sdc_file $::env(MPS_SDC)
set views_dir $build_dir/views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
file mkdir $views_dir

if {$view in {slow fast}} {
  dict set corners slow {cells slow_1p08V_125C srams slow_1p08V_125C}
  dict set corners fast {cells fast_1p32V_m40C srams fast_1p32V_m55C}
  dict with corners $view {}

  read_liberty $platform_dir/lib/sg13g2_stdcell_$cells.lib
  foreach lib [glob $sram_dir/lib/RM_IHPSG13_1P_*_$srams.lib] {
    read_liberty $lib
  }
  read_db $build_dir/6_final.odb
  source [file dirname [info script]]/post_place.tcl

  write_corner_spef $view $views_dir/mps_$view.spef
  read_spef $views_dir/mps_$view.spef

  # Constraints without input drivers
  # The model would count the driving cell into every arc from an input, so the views are written
  # from a copy of the SDC without it. Clock latency from outside stays out of the model too.
  set channel [open $sdc_file]
  set text [read $channel]
  close $channel
  if {[regsub -all -line {^set_driving_cell .*$} $text "" text] == 0} {
    error "$sdc_file sets no driving cell, so the copy for the views would be the same"
  }
  set views_sdc $build_dir/views_$view.sdc
  set channel [open $views_sdc w]
  puts $channel "# Written by flow/scripts/views.tcl from [file tail $sdc_file], without input drivers"
  puts -nonewline $channel $text
  close $channel

  set ::clock_tree_built 1
  read_sdc $views_sdc
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name mps_$view -cell_name mps $views_dir/mps_$view.lib
  exit
}

# Constraints by mode
# Each mode's SDC is written with the tree built and the port budgets resolved against the extracted
# layout, so that it stands alone: figures only, no sourced file and no path of this machine.
if {$view in {func shift}} {
  source [file dirname [info script]]/setup.tcl
  read_db $build_dir/6_final.odb
  read_spef -corner slow $views_dir/mps_slow.spef
  read_spef -corner fast $views_dir/mps_fast.spef
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views_dir/mps_$view.sdc
  exit
}

if {$view ne "abstract"} {
  error "MPS_VIEW is '$view', not slow, fast, func, shift or abstract"
}

# Abstract and netlist
# The abstract blocks Metal1 to Metal5 over the block. write_abstract_lef also blocks all of
# TopMetal1, where the block has only its supply straps, so that obstruction is taken out and the
# straps stay as the supply pins.
source [file dirname [info script]]/setup.tcl
read_db $build_dir/6_final.odb
write_abstract_lef -bloat_occupied_layers $views_dir/mps_full.lef
set channel [open $views_dir/mps_full.lef]
set lines [split [read $channel] "\n"]
close $channel
set obstruction [lsearch -exact $lines "  OBS"]
set top_layer [lsearch -start $obstruction -exact $lines "    LAYER TopMetal1 ;"]
if {$obstruction < 0 || $top_layer < 0 || ![string match "     RECT *" [lindex $lines $top_layer+1]]
    || [lindex $lines $top_layer+2] ne "  END"} {
  error "the abstract has no single TopMetal1 obstruction at the end of OBS"
}
set channel [open $views_dir/mps.lef w]
puts -nonewline $channel [join [lreplace $lines $top_layer $top_layer+1] "\n"]
close $channel
file delete $views_dir/mps_full.lef
file copy -force $build_dir/6_final.v $views_dir/mps.v
