# Sliced registers against their slots
# Reads SLICE_INPUT, a database from detailed placement on; SLICE_LIMIT in um may lower the
# one-row limit for a test. Every register that the slice table names must carry the slot that
# the slice stage gave it, and lie within one placement row of it.
source [file dirname [info script]]/../slices.tcl
set input $::env(SLICE_INPUT)
if {![file exists $input]} {
  puts "FAIL slice check: $input does not exist"
  exit 1
}
read_db $input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set listing $::env(MPS_BUILD)/reports/[file rootname [file tail $input]]_slices.txt
file mkdir [file dirname $listing]

# One row, from the rows themselves
set row_height {}
foreach row [$block getRows] {
  set height [expr {[[$row getSite] getHeight] / double($dbu)}]
  if {$row_height ne {} && $height != $row_height} {
    puts "FAIL slice check: rows of $row_height and $height um"
    exit 1
  }
  set row_height $height
}
if {$row_height eq {}} {
  puts "FAIL slice check: $input has no placement rows"
  exit 1
}
set limit [expr {[info exists ::env(SLICE_LIMIT)] ? $::env(SLICE_LIMIT) : $row_height}]

# Flip-flops by register name and bit, named as synthesis names them
set registers [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
  regsub {\$_.*$} [string map {\\ ""} [$inst getName]] "" name
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    dict lappend registers $base $inst
  } else {
    dict lappend registers $name $inst
  }
}

set failures 0
set count 0
set worst 0.0
set channel [open $listing w]
puts $channel "# Sliced registers: group, instance, slot x y, placed x y, displacement in um"
dict for {group settings} $slice_groups {
  foreach column [dict get $settings columns] {
    foreach base $column {
      if {![dict exists $registers $base]} {
        puts "FAIL $group: no flip-flop matches $base"
        incr failures
        continue
      }
      foreach inst [dict get $registers $base] {
        set slot_x [odb::dbIntProperty_find $inst slice_x]
        set slot_y [odb::dbIntProperty_find $inst slice_y]
        if {$slot_x eq "NULL" || $slot_y eq "NULL"} {
          puts "FAIL $group: [$inst getName] has no slot"
          incr failures
          continue
        }
        lassign [$inst getLocation] x y
        set moved [expr {max(abs($x - [$slot_x getValue]), abs($y - [$slot_y getValue])) / double($dbu)}]
        puts $channel [format "%s %s %.2f %.2f %.2f %.2f %.2f" $group [$inst getName] \
          [expr {[$slot_x getValue] / double($dbu)}] [expr {[$slot_y getValue] / double($dbu)}] \
          [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $moved]
        if {$moved > $limit + 1e-6} {
          puts [format "FAIL %s: %s is %.2f um from its slot" $group [$inst getName] $moved]
          incr failures
        }
        set worst [expr {max($worst, $moved)}]
        incr count
      }
    }
  }
}
close $channel

puts [format "sliced registers %d, largest displacement %.2f um, limit %.2f um; listing in %s" $count $worst $limit $listing]
if {$count == 0 || $failures > 0} {
  puts "FAIL slice check: $failures sliced registers out of place or unmatched"
  exit 1
}
puts "PASS slice check"
