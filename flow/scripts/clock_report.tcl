# Insertion delay and skew of the clock trees, held to the limits at the slow corner and listed at the fast one
# Reads CLOCK_INPUT (default: the tree stage's database); CLOCK_INSERTION_LIMIT and CLOCK_SKEW_LIMIT
# in ns may lower the specification's limits for a test.
source [file dirname [info script]]/setup.tcl
set input [expr {[info exists ::env(CLOCK_INPUT)] ? $::env(CLOCK_INPUT) : "$build_dir/4_1_cts.odb"}]
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_LIMIT)] ? $::env(CLOCK_INSERTION_LIMIT) : 2.7}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 0.6}]
if {![file exists $input]} {
  puts "FAIL clock report: $input does not exist"
  exit 1
}
read_db $input
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/post_place.tcl
source [file dirname [info script]]/tree_levels.tcl
set block [ord::get_db_block]

# Parasitics from the wires where they exist, else from the placement
# The clocks are propagated first, because the estimate leaves ideal clock nets without wires.
set_propagated_clock [all_clocks]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  foreach corner {slow fast} {
    close [file tempfile spef /tmp/clock_report.spef]
    write_corner_spef $corner $spef
    read_spef -corner $corner $spef
    file delete $spef
  }
} else {
  estimate_parasitics -placement
}
update_arrivals

# Sinks: register and SRAM clock pins of each clock
# A clock gate's latch is no sink of the tree, so the gates are left out.
set failures 0
foreach corner {slow fast} {
  set table {}
  set macro_rows {}
  foreach clock {clk ring_clk} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        lappend pins $pin
      }
    }
    if {[llength $pins] == 0} {
      puts "FAIL clock report: $clock reaches no register"
      exit 1
    }
    set latencies {}
    set register_sum 0.0
    set register_count 0
    set macros {}
    foreach pin $pins {
      set latency [sink_latency $pin $corner]
      lappend latencies $latency
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock]} {
        lappend macros [list [get_full_name $pin] $latency]
      } else {
        set register_sum [expr {$register_sum + $latency}]
        incr register_count
      }
    }
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    lappend table [list $clock [llength $pins] $low $mean $high [expr {$high - $low}]]
    set register_mean [expr {$register_count ? $register_sum / $register_count : 0.0}]
    foreach macro $macros {
      lassign $macro name latency
      lappend macro_rows [list $clock $name $latency [expr {$register_mean - $latency}]]
    }
  }
  dict set tables $corner $table
  dict set macro_tables $corner $macro_rows
}

dict for {corner table} $tables {
  puts ""
  puts "Clock latency at the $corner corner (ns, midway between early and late arrival)"
  puts ""
  puts [format "%-10s %7s %9s %9s %9s %9s" clock sinks min mean max skew]
  foreach row $table {
    puts [format "%-10s %7d %9.3f %9.3f %9.3f %9.3f" {*}$row]
  }
  puts ""
  puts [format "%-10s %-40s %9s %9s" clock "SRAM clock pin" latency lead]
  foreach row [dict get $macro_tables $corner] {
    puts [format "%-10s %-40s %9.3f %9.3f" {*}$row]
  }
  puts ""
}

report_tree_levels

# The core clock at the slow corner against the specification's limits
set table [dict get $tables slow]
lassign [lindex $table 0] clock sinks low mean high skew
if {$high > $insertion_limit} {
  puts [format "FAIL insertion delay of %s: %.3f ns, above %.3f ns" $clock $high $insertion_limit]
  incr failures
} else {
  puts [format "PASS insertion delay of %s: %.3f ns, at most %.3f ns" $clock $high $insertion_limit]
}
if {$skew > $skew_limit} {
  puts [format "FAIL skew of %s: %.3f ns, above %.3f ns" $clock $skew $skew_limit]
  incr failures
} else {
  puts [format "PASS skew of %s: %.3f ns, at most %.3f ns" $clock $skew $skew_limit]
}
if {$failures > 0} {
  exit 1
}
