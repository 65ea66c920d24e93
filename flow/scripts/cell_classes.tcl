# Cells of one stage's database by class and origin, appended to a table
set input $::env(CELL_INPUT)
set stage $::env(CELL_STAGE)
set table $::env(CELL_TABLE)
read_db $input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffers and inverters by the name that the inserting step gives them
set origins {
  {clkbuf* clkload* clk_trunk_* ring_clk_trunk_* clk_pad_* clk_leaf_*} "clock tree"
  {hold*} "hold repair"
  {input* output*} "port buffers"
  {sram_out_*} "SRAM output buffers"
  {rebuffer* split* gate_clone*} "timing repair"
  {fanout* wire* max_length* max_cap* load_slew*} "electrical repair"
}
proc origin_of {name} {
  foreach {patterns origin} $::origins {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $origin
      }
    }
  }
  if {[string match _* $name]} {
    return "synthesis"
  }
  return ""
}

set counts [dict create]
set areas [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  set name [$inst getName]
  if {[$master isBlock]} {
    set class "SRAM macros"
  } elseif {[string match spare_* $name]} {
    set class "spare cells"
  } elseif {[regexp {^sg13g2_(fill|decap)} $cell]} {
    set class "fill (not placed cells)"
  } elseif {[regexp {^sg13g2_s?df|^sg13g2_dl[hl]} $cell]} {
    set class "flip-flops and latches"
  } elseif {[regexp {lgcp} $cell]} {
    set class "clock gates"
  } elseif {[regexp {^sg13g2_tie} $cell]} {
    set class "tie cells"
  } elseif {[regexp {^sg13g2_antenna} $cell]} {
    set class "antenna cells"
  } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $cell] && [origin_of $name] ne "" && [origin_of $name] ne "synthesis"} {
    set class "buffers: [origin_of $name]"
  } elseif {[regexp {^sg13g2_(buf|dlygate)} $cell]} {
    if {[origin_of $name] ne "synthesis"} {
      error "buffer $name ($cell) has no known origin"
    }
    set class "buffers: synthesis"
  } elseif {[regexp {^sg13g2_inv} $cell]} {
    set class "inverters"
  } else {
    set class "logic"
  }
  dict incr counts $class
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  dict set areas $class [expr {([dict exists $areas $class] ? [dict get $areas $class] : 0.0) + $area}]
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]

set channel [open $table a]
puts $channel [format "%s\t%s\t%d\t%.1f" $stage "core area" 0 $core_area]
dict for {class count} $counts {
  puts $channel [format "%s\t%s\t%d\t%.1f" $stage $class $count [dict get $areas $class]]
}
close $channel
