# Kit views and corners shared by every stage

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x16_c2_bm_bist
}
set build_dir $::env(MPS_BUILD)
set sdc_file $::env(MPS_SDC)

# Liberty at both corners
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters {
  read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
  # The SRAMs' fast view is characterized at -55 C, not -40 C
  read_liberty -corner fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

# Print a line and keep it in the stage's report
proc note {text} {
  puts $text
  set channel [open $::report a]
  puts $channel $text
  close $channel
}

# Faults that stop the flow: an unconstrained endpoint, an illegal macro, an unconnected supply pin
proc check_design {} {
  # Scan data inputs are left open until the chains are stitched, and are no endpoints then.
  tee -variable setup -quiet [list check_setup -verbose -unconstrained_endpoints]
  set open 0
  foreach line [split $setup "\n"] {
    if {[regexp {^\s+\S+/(\S+)$} $line -> pin]} {
      if {$pin ne "SCD"} {
        puts $line
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open unconstrained endpoints"
  }

  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
      error "[$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "[$inst getName] lies outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
      error "[$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] &&
          [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
        error "[$inst getName] overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }

  set floating {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend floating [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {$floating ne {}} {
    error "[llength $floating] supply pins are not connected, such as [lindex $floating 0]"
  }
}
