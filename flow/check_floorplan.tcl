# Placed design (CHECK_INPUT, an .odb or a .def) against the floorplan and scan targets

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set input $::env(CHECK_INPUT)
set groups [expr {[info exists ::env(CHECK_GROUPS)] ? $::env(CHECK_GROUPS) : "outline macros keepouts pins grid chains slices spares"}]
# An ECO puts its new flops into one chain, which grows by their number (CHECK_CHAIN_ADDED).
set chain_added [expr {[info exists ::env(CHECK_CHAIN_ADDED)] ? $::env(CHECK_CHAIN_ADDED) : 0}]

if {![file exists $input]} {
  puts "FAIL input $input does not exist"
  exit 1
}
if {[file extension $input] eq ".def"} {
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach lef [glob $sram_dir/lef/RM_IHPSG13_1P_*.lef] {
    read_lef $lef
  }
  read_def $input
} else {
  read_db $input
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Spare cells that a metal-only change has taken, marked "used by" in the list beside the layout
set used_spares [dict create]
set spare_list [file join [file dirname $input] spare_cells.tsv]
if {[file exists $spare_list]} {
  set channel [open $spare_list]
  foreach line [split [read $channel] "\n"] {
    set fields [split $line "\t"]
    if {[llength $fields] > 5 && [string match "used by *" [lindex $fields 5]]} {
      dict set used_spares [lindex $fields 0] [lindex $fields 5]
    }
  }
  close $channel
}
proc pass {item text} {
  puts "PASS $item: $text"
}
proc fail {item text} {
  puts "FAIL $item: $text"
  incr ::failures
}
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Targets
# Utilization starts at 53% with scan flops counted, and the repair buffers of placement may take it
# up to 65%, which still leaves room to route.
set utilization_low 52.0
set utilization_high 65.0
set aspect 1.6
set row_height 3.78
set site_width 0.48
set halo 10.0
set west_channel 60.0
set macro_gap 20.0
set pin_row_clearance 40.0
set west_ports {clk rst_n smp_* test_mode scan_en scan_in*}
set east_ports {rpt_* ring_* scan_out*}
set signal_pin_layers {Metal2 Metal3}
set grid_layers {Metal1 Metal5 TopMetal1}
set top_signal_layer Metal5

set die [$block getDieArea]
set core [$block getCoreArea]

# Macros by wrapper name
proc macro_of {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$wrapper.*" [$inst getName]]} {
      return $inst
    }
  }
  return ""
}

# Side of the placed outline that holds a macro's signal pins
proc pin_side {inst} {
  set box [$inst getBBox]
  set sides [dict create]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set distance [dict create \
      south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}] \
      west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}]]
    dict incr sides [lindex [lsort -integer -stride 2 -index 1 $distance] 0]
  }
  if {[dict size $sides] != 1} {
    return "mixed"
  }
  return [lindex [dict keys $sides] 0]
}

# Outline
if {"outline" in $groups} {
  set width [um [$core dx]]
  set height [um [$core dy]]
  set ratio [expr {$width / $height}]
  if {abs($ratio - $aspect) <= 0.02 * $aspect} {
    pass outline [format "core %.2f x %.2f um, aspect %.3f" $width $height $ratio]
  } else {
    fail outline [format "core %.2f x %.2f um, aspect %.3f, not %.1f" $width $height $ratio $aspect]
  }
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $area / ($width * $height)}]
  if {$utilization >= $utilization_low && $utilization <= $utilization_high} {
    pass utilization [format "%.1f%% of the core" $utilization]
  } else {
    fail utilization [format "%.1f%% of the core, outside %.0f%% to %.0f%%" $utilization $utilization_low $utilization_high]
  }
}

# Macros
if {"macros" in $groups} {
  set core_x0 [um [$core xMin]]
  set core_y0 [um [$core yMin]]
  set core_x1 [um [$core xMax]]
  set core_y1 [um [$core yMax]]
  foreach {row side facing} {{u_sb0 u_prof0 u_prof1} south north {u_sb1 u_prof2 u_prof3} north south} {
    set previous ""
    foreach wrapper $row {
      set inst [macro_of $wrapper]
      if {$inst eq ""} {
        fail macros "no macro inside $wrapper"
        continue
      }
      set box [$inst getBBox]
      set name [$inst getName]
      set x0 [um [$box xMin]]
      set y0 [um [$box yMin]]
      set x1 [um [$box xMax]]
      set y1 [um [$box yMax]]
      set problems {}
      if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
        lappend problems "status [$inst getPlacementStatus]"
      }
      if {[$box xMin] % 5 || [$box yMin] % 5} {
        lappend problems "off the manufacturing grid"
      }
      set column [expr {($x0 - $core_x0) / $site_width}]
      set line [expr {($y0 - $core_y0) / $row_height}]
      if {abs($column - round($column)) > 1e-6 || abs($line - round($line)) > 1e-6} {
        lappend problems "off the placement grid"
      }
      if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
        lappend problems "outside the core"
      }
      if {$side eq "south" && $y0 - $core_y0 > $row_height} {
        lappend problems [format "%.2f um above the core's south edge" [expr {$y0 - $core_y0}]]
      }
      if {$side eq "north" && $core_y1 - $y1 > $row_height} {
        lappend problems [format "%.2f um below the core's north edge" [expr {$core_y1 - $y1}]]
      }
      set pins [pin_side $inst]
      if {$pins ne $facing} {
        lappend problems "pins face $pins, not $facing"
      }
      if {$previous eq ""} {
        if {abs($x0 - $core_x0 - $west_channel) > 2.0} {
          lappend problems [format "%.2f um from the west edge, not %.0f" [expr {$x0 - $core_x0}] $west_channel]
        }
      } else {
        set gap [expr {$x0 - [um [[$previous getBBox] xMax]]}]
        if {abs($gap - $macro_gap) > 1.0} {
          lappend problems [format "%.2f um after [$previous getName], not %.0f" $gap $macro_gap]
        }
      }
      set where [format "%s %s at (%.2f, %.2f)" $name [$inst getOrient] $x0 $y0]
      if {$problems eq {}} {
        pass macros "$where, pins face $facing"
      } else {
        fail macros "$where: [join $problems {, }]"
      }
      set previous $inst
    }
  }

  set inst [macro_of u_tail]
  if {$inst eq ""} {
    fail macros "no macro inside u_tail"
  } else {
    set box [$inst getBBox]
    set problems {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      lappend problems "status [$inst getPlacementStatus]"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
      lappend problems "off the manufacturing grid"
    }
    if {[pin_side $inst] ne "west"} {
      lappend problems "pins face [pin_side $inst], not west"
    }
    set middle [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set core_middle [expr {($core_y0 + $core_y1) / 2}]
    if {abs($middle - $core_middle) > 0.05 * ($core_y1 - $core_y0)} {
      lappend problems [format "centre %.2f um from mid-height" [expr {$middle - $core_middle}]]
    }
    if {$core_x1 - [um [$box xMax]] > 100.0} {
      lappend problems [format "%.2f um from the east edge" [expr {$core_x1 - [um [$box xMax]]}]]
    }
    foreach wrapper {u_prof0 u_prof1 u_prof2 u_prof3} {
      set profile [macro_of $wrapper]
      if {$profile eq ""} continue
      set pbox [$profile getBBox]
      if {[pin_side $profile] eq "north"} {
        set zone [list [um [$pbox xMin]] [um [$pbox yMax]] [um [$pbox xMax]] [expr {[um [$pbox yMax]] + $pin_row_clearance}]]
      } else {
        set zone [list [um [$pbox xMin]] [expr {[um [$pbox yMin]] - $pin_row_clearance}] [um [$pbox xMax]] [um [$pbox yMin]]]
      }
      lassign $zone zx0 zy0 zx1 zy1
      if {[um [$box xMin]] < $zx1 && [um [$box xMax]] > $zx0 && [um [$box yMin]] < $zy1 && [um [$box yMax]] > $zy0} {
        lappend problems "within $pin_row_clearance um of the pin row of [$profile getName]"
      }
    }
    set where [format "%s %s at (%.2f, %.2f)" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
    if {$problems eq {}} {
      pass macros "$where, pins face west, clear of the profile pin rows"
    } else {
      fail macros "$where: [join $problems {, }]"
    }
  }
}

# Keep-outs around macros
if {"keepouts" in $groups} {
  set margin [expr {round($halo * $dbu)}]
  set zones {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set zone [list \
      [expr {max([$core xMin], [$box xMin] - $margin)}] [expr {max([$core yMin], [$box yMin] - $margin)}] \
      [expr {min([$core xMax], [$box xMax] + $margin)}] [expr {min([$core yMax], [$box yMax] + $margin)}]]
    lappend zones $inst $zone
    set covered 0
    foreach blockage [$block getBlockages] {
      set blocked [$blockage getBBox]
      lassign $zone zx0 zy0 zx1 zy1
      if {[$blocked xMin] <= $zx0 && [$blocked yMin] <= $zy0 && [$blocked xMax] >= $zx1 && [$blocked yMax] >= $zy1} {
        set covered 1
      }
    }
    if {$covered} {
      pass keepouts "[$inst getName] has a placement blockage of $halo um around it"
    } else {
      fail keepouts "[$inst getName] has no placement blockage of $halo um around it"
    }
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach {macro zone} $zones {
      lassign $zone zx0 zy0 zx1 zy1
      if {[$box xMin] < $zx1 && [$box xMax] > $zx0 && [$box yMin] < $zy1 && [$box yMax] > $zy0} {
        if {$intruders < 10} {
          puts "  [$inst getName] lies within $halo um of [$macro getName]"
        }
        incr intruders
      }
    }
  }
  if {$intruders == 0} {
    pass keepouts "no cell within $halo um of a macro"
  } else {
    fail keepouts "$intruders cells within $halo um of a macro"
  }
}

# Pin sides and layers
if {"pins" in $groups} {
  set sides [dict create]
  set lowest_west ""
  set westmost_south ""
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      fail pins "$name is not placed"
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] <= [$die xMin]} {
      set side west
    } elseif {[$box xMax] >= [$die xMax]} {
      set side east
    } elseif {[$box yMin] <= [$die yMin]} {
      set side south
    } else {
      set side north
    }
    dict set sides $name [list $side $x $y $layer]
    if {$side eq "west" && ($lowest_west eq "" || $y < [lindex [dict get $sides $lowest_west] 2])} {
      set lowest_west $name
    }
    if {$side eq "south" && ($westmost_south eq "" || $x < [lindex [dict get $sides $westmost_south] 1])} {
      set westmost_south $name
    }
  }
  set misplaced {}
  dict for {name place} $sides {
    lassign $place side x y layer
    set wanted ""
    foreach pattern $west_ports {
      if {[string match $pattern $name]} {
        set wanted west
      }
    }
    foreach pattern $east_ports {
      if {[string match $pattern $name]} {
        set wanted east
      }
    }
    if {$wanted ne "" && $side ne $wanted} {
      lappend misplaced "$name on the $side edge, not $wanted"
    }
    if {$layer ni $signal_pin_layers} {
      lappend misplaced "$name on $layer"
    }
  }
  if {$misplaced eq {}} {
    pass pins "[dict size $sides] signal pins on their sides, on [join $signal_pin_layers { and }]"
  } else {
    foreach text $misplaced {
      fail pins $text
    }
  }
  if {$lowest_west eq "clk" || ($lowest_west eq "" && $westmost_south eq "clk")} {
    pass pins "clk is the southwest pin"
  } else {
    fail pins "clk is not the southwest pin (lowest west pin: $lowest_west)"
  }
  if {[dict exists $sides rst_n]} {
    lassign [dict get $sides rst_n] side x y
    if {$side eq "west" && [um [expr {$y - [$die yMin]}]] <= 50.0} {
      pass pins [format "rst_n on the west edge, %.2f um above the corner" [um [expr {$y - [$die yMin]}]]]
    } else {
      fail pins "rst_n is not on the west edge near the southwest corner"
    }
  }
}

# Supply grid and routing layers
if {"grid" in $groups} {
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      fail grid "no $name net"
      continue
    }
    set layers {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
    set layers [lsort -unique $layers]
    set stray [lmap layer $layers {expr {$layer in $grid_layers ? [continue] : $layer}}]
    if {$layers eq {}} {
      fail grid "$name has no grid"
    } elseif {$stray ne {}} {
      fail grid "$name has grid shapes on [join $stray {, }]"
    } else {
      pass grid "$name grid on [join $layers {, }]"
    }
    set pin_layers {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pin_layers [[$box getTechLayer] getName]
        }
      }
    }
    set pin_layers [lsort -unique $pin_layers]
    if {$pin_layers eq {TopMetal1}} {
      pass grid "$name block pins on TopMetal1"
    } else {
      fail grid "$name block pins on '[join $pin_layers {, }]', not TopMetal1"
    }
  }
  set top [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
  set decoder [odb::dbWireDecoder]
  set high {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set step [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
        lappend high [$net getName]
        break
      }
    }
  }
  if {$high eq {}} {
    pass grid "no signal wire above $top_signal_layer"
  } else {
    fail grid "[llength $high] signal nets run above $top_signal_layer, such as [lindex $high 0]"
  }
}

# Scan chains
if {"chains" in $groups} {
  proc driver_of {net} {
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [list pin $iterm]
      }
    }
    return {}
  }
  proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 50} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq {}} {
        return ""
      }
      lassign $driver kind object
      if {$kind eq "port"} {
        return $object
      }
      set inst [$object getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_*lgcp* $master]} {
        set net [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
        set net [[$inst findITerm A] getNet]
      } else {
        return ""
      }
    }
    return ""
  }
  # Spare flops stay out of the chains until a change uses them.
  proc is_scan_flop {inst} {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      return 0
    }
    return [expr {![string match spare_* [$inst getName]] || [dict exists $::used_spares [$inst getName]]}]
  }
  proc first_stage {inst} {
    set domain [clock_root [$inst findITerm CLK]]
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 20} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq {} || [lindex $driver 0] eq "port"} {
        return 0
      }
      set source [[lindex $driver 1] getInst]
      set master [[$source getMaster] getName]
      if {[string match sg13g2_tie* $master]} {
        return 1
      }
      if {[is_scan_flop $source]} {
        return [expr {[clock_root [$source findITerm CLK]] ne $domain}]
      }
      if {![regexp {^sg13g2_buf_} $master]} {
        return 0
      }
      set net [[$source findITerm A] getNet]
    }
    return 0
  }

  # Scan inputs and outputs reached from a net, through repair buffers and hold delay cells
  proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {$nets ne {} && [llength $found] < 10} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" && [is_scan_flop $inst]} {
          lappend found [list flop $inst]
        } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
          set output [[$inst findITerm X] getNet]
          if {$output ne "NULL"} {
            lappend nets $output
          }
        }
      }
    }
    return $found
  }

  # Follow each chain from its scan input to its scan output
  set on_chain [dict create]
  set lengths [dict create]
  foreach {chain domain} {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 clk 8 ring_clk} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set last ""
    set end ""
    set problems {}
    while {$net ne "NULL"} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        lappend problems "[llength $loads] scan loads after [expr {$last eq "" ? "scan_in\[$chain\]" : [$last getName]}]"
        break
      }
      lassign [lindex $loads 0] kind object
      if {$kind eq "port"} {
        set end $object
        break
      }
      set inst $object
      if {[dict exists $on_chain [$inst getName]]} {
        lappend problems "[$inst getName] is on two chains"
        break
      }
      dict set on_chain [$inst getName] $chain
      set root [clock_root [$inst findITerm CLK]]
      if {$root ne $domain} {
        lappend problems "[$inst getName] is clocked from '$root'"
      }
      incr length
      set last $inst
      set net [[$inst findITerm Q] getNet]
    }
    dict set lengths $chain $length
    if {$end ne "scan_out\[$chain\]"} {
      lappend problems "does not reach scan_out\[$chain\]"
    }
    if {$last ne "" && [first_stage $last]} {
      lappend problems "ends on [$last getName], the first stage of a synchronizer"
    }
    if {$length == 0} {
      lappend problems "holds no flop"
    }
    if {$problems eq {}} {
      pass chains "chain $chain on $domain, $length flops"
    } else {
      fail chains "chain $chain on $domain, $length flops: [join [lrange $problems 0 4] {; }]"
    }
  }
  set clk_lengths [lmap chain {0 1 2 3 4 5 6 7} {dict get $lengths $chain}]
  set spread [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths]}]
  if {$spread <= 1 + $chain_added} {
    pass chains "clk chains balanced within $spread flops ($chain_added added by an ECO)"
  } else {
    fail chains "clk chains differ by $spread flops ($chain_added added by an ECO)"
  }
  set off_chain 0
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![dict exists $on_chain [$inst getName]]} {
      incr off_chain
    }
    if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
      fail chains "[$inst getName] is not a scan flop"
    }
  }
  if {$off_chain == 0} {
    pass chains "every scan flop is on a chain"
  } else {
    fail chains "$off_chain scan flops are on no chain"
  }
}

# Sliced registers against their slots
if {"slices" in $groups} {
  set listing [open [file rootname $input]_slices.tsv w]
  puts $listing "# Sliced registers written by flow/check_floorplan.tcl: instance, slot x and y, placed x and y, displacement (um)"
  set count 0
  set worst 0.0
  set beyond 0
  foreach inst [$block getInsts] {
    set slot_x [odb::dbIntProperty_find $inst slice_x]
    set slot_y [odb::dbIntProperty_find $inst slice_y]
    if {$slot_x eq "NULL" || $slot_y eq "NULL"} continue
    set box [$inst getBBox]
    set moved [um [expr {max(abs([$box xMin] - [$slot_x getValue]), abs([$box yMin] - [$slot_y getValue]))}]]
    puts $listing [format "%s\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f" [string map {\\ ""} [$inst getName]] \
      [um [$slot_x getValue]] [um [$slot_y getValue]] [um [$box xMin]] [um [$box yMin]] $moved]
    set worst [expr {max($worst, $moved)}]
    if {$moved > $row_height} {
      incr beyond
    }
    incr count
  }
  close $listing
  if {$count == 0} {
    fail slices "no sliced register"
  } elseif {$beyond > 0} {
    fail slices [format "%d of %d sliced registers moved more than one row, up to %.2f um" $beyond $count $worst]
  } else {
    pass slices [format "%d sliced registers within one row of their slots, the largest move %.2f um" $count $worst]
  }
}

# Spare cells (specification, section Spare cells)
# Every spare cell is fixed in place and kept from repair (a flop once the tree has reached it),
# its inputs tied within its group by tie cells of at most 8 loads (a flop's clock on a leaf of the
# tree), its outputs open, and it stays clear of the macros' halos, the slice arrays and the pin
# channels. Spare flops have their scan enable tied low and drive nothing, so no chain runs
# through them.
if {"spares" in $groups} {
  set east_channel 40.0
  set spare_fanout 8
  set core_x0 [um [$core xMin]]
  set core_x1 [um [$core xMax]]
  set keepouts {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] "a macro halo"]
  }
  lappend keepouts [list $core_x0 [um [$core yMin]] [expr {$core_x0 + $west_channel}] [um [$core yMax]] "the west pin channel"]
  lappend keepouts [list [expr {$core_x1 - $east_channel}] [um [$core yMin]] $core_x1 [um [$core yMax]] "the east pin channel"]
  set slice_box [dict create]
  foreach inst [$block getInsts] {
    if {[odb::dbIntProperty_find $inst slice_x] eq "NULL"} continue
    set group [expr {[string match u_lane_array.* [$inst getName]] ? "lanes" : "cancel"}]
    set box [$inst getBBox]
    set new [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    if {[dict exists $slice_box $group]} {
      lassign [dict get $slice_box $group] a0 b0 a1 b1
      lassign $new x0 y0 x1 y1
      set new [list [expr {min($a0, $x0)}] [expr {min($b0, $y0)}] [expr {max($a1, $x1)}] [expr {max($b1, $y1)}]]
    }
    dict set slice_box $group $new
  }
  dict for {group box} $slice_box {
    lappend keepouts [list {*}$box "the $group slice array"]
  }

  set problems {}
  set cells 0
  set flops 0
  set used 0
  set spare_groups [dict create]
  set groups_used [dict create]
  dict for {name text} $used_spares {
    if {[regexp {^spare_(g[0-9]+)_} $name -> group]} {
      dict set groups_used $group 1
    }
  }

  # The tree is built once the clk port drives a buffer
  set clock_port_net [[$block findBTerm clk] getNet]
  set tree_built 0
  foreach iterm [$clock_port_net getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set tree_built 1
    }
  }

  # A leaf of the clk tree: its driver is a buffer, and buffers alone lead back to the clk port
  proc on_clk_tree {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
      if {[$net getBTerms] ne {}} {
        return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
      }
      set driver {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq {} || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        return 0
      }
      set net [[$driver findITerm A] getNet]
      if {$net eq "NULL"} {
        return 0
      }
    }
    return 0
  }

  # The stage's list beside the database: every listed cell present, same master and place
  set listed [dict create]
  set list_file [file join [file dirname $input] spare_cells.tsv]
  if {[file exists $list_file]} {
    set channel [open $list_file]
    foreach line [split [read $channel] "\n"] {
      if {[string match "#*" $line] || [string trim $line] eq ""} continue
      lassign [split $line "\t"] name master group x y
      dict set listed $name [list $master $x $y]
    }
    close $channel
  } else {
    lappend problems "no spare list $list_file"
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    incr cells
    set master [[$inst getMaster] getName]
    regexp {^spare_(g[0-9]+)_} $name -> group
    dict incr spare_groups $group
    set is_flop [regexp {^sg13g2_s?df} $master]
    set is_tie [string match sg13g2_tie* $master]
    if {$is_flop} {
      incr flops
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    if {[dict exists $listed $name]} {
      lassign [dict get $listed $name] listed_master listed_x listed_y
      if {$listed_master ne $master || abs($listed_x - $x0) > 0.005 || abs($listed_y - $y0) > 0.005} {
        lappend problems "$name is $master at ($x0, $y0), listed as $listed_master at ($listed_x, $listed_y)"
      }
      dict unset listed $name
    } elseif {[file exists $list_file]} {
      lappend problems "$name is not in the spare list"
    }
    foreach keepout $keepouts {
      lassign $keepout a0 b0 a1 b1 what
      if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
        lappend problems "$name lies in $what"
      }
    }
    if {$is_flop && [[$inst findITerm CLK] getNet] eq "NULL"} {
      lappend problems "$name/CLK is not connected"
    }
    # A used cell has every input connected and its output driving a load.
    if {[dict exists $used_spares $name]} {
      incr used
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          lappend problems "$name/[$mterm getName] is not connected, though the cell is used"
        } elseif {[$mterm getIoType] eq "OUTPUT" && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
          lappend problems "$name/[$mterm getName] drives nothing, though the cell is used"
        }
      }
      if {$is_flop && $tree_built && ![on_clk_tree [[$inst findITerm CLK] getNet]]} {
        lappend problems "$name/CLK is not on a leaf of the clk tree"
      }
      if {![$inst isDoNotTouch]} {
        lappend problems "$name is not kept from repair"
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      set net [$iterm getNet]
      set pin [$mterm getName]
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$is_tie} {
          set loads 0
          foreach other [$net getITerms] {
            if {$other eq $iterm} continue
            incr loads
            if {![string match spare_${group}_* [[$other getInst] getName]]} {
              lappend problems "$name drives [[$other getInst] getName], outside its group"
            }
          }
          # a tie whose every pin a change has taken drives none
          if {($loads == 0 && ![dict exists $groups_used $group]) || $loads > $spare_fanout} {
            lappend problems "$name drives $loads pins"
          }
        } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend problems "$name/$pin is not open"
        }
        continue
      }
      if {$net eq "NULL"} {
        lappend problems "$name/$pin is not connected"
        continue
      }
      if {$is_flop && $pin eq "CLK"} {
        if {$tree_built ? ([$net getBTerms] ne {} || ![on_clk_tree $net]) : $net ne $clock_port_net} {
          lappend problems "$name/CLK is on [$net getName], not on [expr {$tree_built ? "a leaf of the clk tree" : "clk"}]"
        }
        continue
      }
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [[$other getInst] getName]
          set driver_master [[[$other getInst] getMaster] getName]
        }
      }
      set wanted [expr {$is_flop && $pin eq "RESET_B" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      if {$driver eq "" || $driver_master ne $wanted || ![string match spare_${group}_* $driver]} {
        lappend problems "$name/$pin is not tied by its group's $wanted"
      }
    }
    # Flops are kept once the tree has reached them
    if {![$inst isDoNotTouch] && !($is_flop && !$tree_built)} {
      lappend problems "$name is not kept from repair"
    }
  }
  dict for {name entry} $listed {
    lappend problems "$name is listed but not in the layout"
  }
  if {$cells == 0} {
    fail spares "no spare cell"
  } elseif {$problems ne {}} {
    fail spares "[llength $problems] problems in $cells spare cells: [join [lrange $problems 0 4] {; }]"
  } else {
    pass spares "$cells spare cells in [dict size $spare_groups] groups, $flops flops, $used used by a change: fixed, kept, unused ones tied within their groups with outputs open, used ones connected, clear of halos, slices and pin channels"
  }
}

puts [expr {$failures ? "check_floorplan: $failures failed" : "check_floorplan: passed"}]
exit [expr {$failures ? 1 : 0}]
