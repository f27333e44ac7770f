# Floorplan and scan targets

# Lane targets
# The outline holds the scan netlist and macros at 52%; placement only adds
# port, tie and repair buffers (2.6 points on the first placed lane), so the
# band reaches 4 points above the target and 1 below it.
set target_utilization 52.0
set utilization_below 1.0
set utilization_above 4.0
set target_aspect 1.2
set aspect_tolerance 0.02
set target_chains 2
set top_signal_layer Metal5
set supply_pin_layer TopMetal1
set column_orients {MX R0 MX R0}

# Top targets
# The top's core is planned at about 1.3:1, and release 1.1 brings it to
# 1.33:1 or less; the outline follows the lanes and the spine. A supply shape
# on a signal layer no longer than a via stack's landing is part of that stack.
set target_top_aspect 1.3
set max_top_aspect 1.33
# The die must fit the footprint that the chip holds for it, in each
# dimension and not only in area.
set max_top_die {3619.20 2661.12}
set max_channel 40.0
set top_chains {clk 8 aclk 1}
set top_supply_layers {TopMetal1 TopMetal2}
set lane_orients {R0 R0 MY MY}
set via_landing 5.0

set failures 0
proc fail {text} {
  global failures
  incr failures
  puts "FAIL $text"
}
proc pass {text} {
  puts "ok   $text"
}

# Read the flow settings, following includes
proc read_settings {path} {
  upvar settings settings
  if {[catch {open $path} config]} {
    fail "cannot read settings $path"
    return
  }
  while {[gets $config line] >= 0} {
    if {[regexp {^\s*include\s+(\S+)} $line -> included]} {
      read_settings $included
    } elseif {[regexp {^\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $config
}

# Expand make variables from the settings and the environment
proc expand {value} {
  upvar settings settings
  for {set depth 0} {$depth < 8 && [regexp {\$\((\w+)\)} $value -> name]} {incr depth} {
    if {[dict exists $settings $name]} {
      set replacement [dict get $settings $name]
    } elseif {[info exists ::env($name)]} {
      set replacement $::env($name)
    } elseif {$name eq "PROJECT_DIR"} {
      set replacement [pwd]
    } else {
      break
    }
    set value [string map [list "\$($name)" $replacement] $value]
  }
  return $value
}

set settings [dict create]
read_settings $::env(FP_CONFIG)
set level [expr {[dict exists $settings DESIGN_NAME] && [dict get $settings DESIGN_NAME] eq "hxe_top" ? "top" : "lane"}]
if {$level eq "top"} {
  set required {MIN_ROUTING_LAYER MAX_ROUTING_LAYER TOP_LANES TOP_LANE_SPINE TOP_PIN_ORDER SCAN_CHAINS_BY_CLOCK
    SCAN_TAILS SCAN_NOT_LAST}
} else {
  set required {MIN_ROUTING_LAYER MAX_ROUTING_LAYER LANE_MACROS LANE_HALO_PINS LANE_HALO_SIDE SCAN_CHAINS_BY_CLOCK}
}
foreach name $required {
  if {![dict exists $settings $name]} {
    fail "setting $name is missing from $::env(FP_CONFIG)"
    dict set settings $name ""
  }
}

# Read the placed database
puts "Checking $::env(FP_DB) against $::env(FP_CONFIG) ($level)"
if {[catch {read_db $::env(FP_DB)} message]} {
  puts "FAIL cannot read $::env(FP_DB): $message"
  exit 1
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
proc um {value} {
  global dbu
  return [format %.2f [expr {$value / double($dbu)}]]
}

if {$level eq "lane"} {
  # Utilization of cells and macros over the core
  # Fill and tap cells are not counted; an unplaced cell fails the count.
  set area 0.0
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match sg13g2_fill_* [$master getName]]} {
      continue
    }
    if {![$inst isPlaced]} {
      incr unplaced
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
  if {$unplaced > 0} {
    fail "$unplaced instances are not placed"
  }
  set band [format "%.0f%%, %.0f below to %.0f above" $target_utilization $utilization_below $utilization_above]
  if {$utilization < $target_utilization - $utilization_below || $utilization > $target_utilization + $utilization_above} {
    fail [format "utilization %.1f%%, target %s" $utilization $band]
  } else {
    pass [format "utilization %.1f%% (target %s)" $utilization $band]
  }

  # Outline, width over height
  set aspect [expr {double([$core dx]) / [$core dy]}]
  if {abs($aspect - $target_aspect) > $aspect_tolerance} {
    fail [format "core %s x %s um is %.3f:1, target %.1f:1" [um [$core dx]] [um [$core dy]] $aspect $target_aspect]
  } else {
    pass [format "core %s x %s um, width:height %.3f" [um [$core dx]] [um [$core dy]] $aspect]
  }

  # Macro column against the west edge, south to north
  set column {}
  foreach pattern [dict get $settings LANE_MACROS] {
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ ""} [$inst getName]]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      fail "macro pattern $pattern matches [llength $found] macros"
    } else {
      lappend column [lindex $found 0]
    }
  }
  set previous_top [$core yMin]
  set channels {}
  foreach inst $column orient $column_orients {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient} {
      fail "$name is [$inst getOrient], planned $orient"
    }
    if {[$box xMin] != [$core xMin]} {
      fail "$name stands [um [expr {[$box xMin] - [$core xMin]}]] um off the west core edge"
    }
    if {[$box yMin] < $previous_top} {
      fail "$name is out of column order"
    }
    lappend channels [expr {[$box yMin] - $previous_top}]
    set previous_top [$box yMax]

    # Find the side that the signal pins face after orientation
    set sides {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [$iterm getBBox]
      if {[$pin yMin] == [$box yMin]} {
        dict set sides south 1
      } elseif {[$pin yMax] == [$box yMax]} {
        dict set sides north 1
      } else {
        dict set sides other 1
      }
    }
    set facing [dict keys $sides]
    set expected [expr {$orient eq "MX" ? "north" : "south"}]
    if {$facing ne $expected} {
      fail "$name signal pins face $facing, planned $expected"
    } else {
      pass "$name $orient, pins face $facing"
    }
  }
  lappend channels [expr {[$core yMax] - $previous_top}]
  if {[llength $column] == 4} {
    lassign $channels below first back second above
    foreach gap [list $below $back $above] {
      if {$gap > 3 * 3780} {
        fail "a macro has [um $gap] um of space on its back side; the column should be closed"
      }
    }
    foreach gap [list $first $second] {
      if {$gap < 100 * $dbu} {
        fail "a channel is only [um $gap] um high"
      }
    }
    pass "channels [um $first] and [um $second] um high between facing pin edges"
  }

  # Halos and keep-outs
  set halo_pins [expr {round([dict get $settings LANE_HALO_PINS] * $dbu)}]
  set halo_side [expr {round([dict get $settings LANE_HALO_SIDE] * $dbu)}]
  foreach inst $column {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      fail "[$inst getName] has no halo"
      continue
    }
    if {[$halo xMax] < $halo_side || [$halo yMin] < $halo_pins || [$halo yMax] < $halo_pins} {
      fail "[$inst getName] halo ([um [$halo xMin]] [um [$halo yMin]] [um [$halo xMax]] [um [$halo yMax]]) is smaller than planned"
    }
    set box [$inst getBBox]
    set keep [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < [lindex $keep 2] && [lindex $keep 0] < [$row_box xMax] &&
          [$row_box yMin] < [lindex $keep 3] && [lindex $keep 1] < [$row_box yMax]} {
        fail "row [$row getName] reaches into the halo of [$inst getName]"
        break
      }
    }
  }
  set soft 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      incr soft
    }
  }
  if {$soft < 2} {
    fail "$soft soft blockages, one is planned in each channel"
  } else {
    pass "halos on [llength $column] macros, rows cut around them, $soft channel blockages"
  }

  # Signal pins on the east edge, supply pins on TopMetal1
  set wrong_side 0
  set signal_pins 0
  set supply_pins 0
  foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        set layer [$shape getTechLayer]
        if {$supply} {
          incr supply_pins
          if {[$layer getName] ne $supply_pin_layer} {
            fail "supply pin [$bterm getName] on [$layer getName]"
          }
          continue
        }
        incr signal_pins
        if {[$shape xMax] != [$die xMax]} {
          incr wrong_side
        }
        if {[$layer getRoutingLevel] > $top_level} {
          fail "pin [$bterm getName] on [$layer getName], above $top_signal_layer"
        }
      }
    }
  }
  if {$wrong_side > 0} {
    fail "$wrong_side of $signal_pins signal pin shapes are off the east edge"
  } elseif {$signal_pins == 0} {
    fail "no placed signal pins"
  } else {
    pass "$signal_pins signal pins on the east edge"
  }
  if {$supply_pins == 0} {
    fail "no supply pins"
  } else {
    pass "$supply_pins supply pin shapes on $supply_pin_layer"
  }
} else {
  # Outline, width over height
  set aspect [expr {double([$core dx]) / [$core dy]}]
  if {$aspect > $max_top_aspect} {
    fail [format "core %s x %s um, width:height %.5f above %.2f (planned about %.1f); die %s x %s um" \
      [um [$core dx]] [um [$core dy]] $aspect $max_top_aspect $target_top_aspect [um [$die dx]] [um [$die dy]]]
  } else {
    pass [format "core %s x %s um, width:height %.5f, at most %.2f (planned about %.1f); die %s x %s um" \
      [um [$core dx]] [um [$core dy]] $aspect $max_top_aspect $target_top_aspect [um [$die dx]] [um [$die dy]]]
  }

  # Die within the frozen footprint
  lassign $max_top_die max_die_width max_die_height
  if {[$die dx] > round($max_die_width * $dbu) || [$die dy] > round($max_die_height * $dbu)} {
    fail [format "die %s x %s um exceeds the footprint of %.2f x %.2f um" [um [$die dx]] [um [$die dy]] \
      $max_die_width $max_die_height]
  } else {
    pass [format "die %s x %s um within the footprint of %.2f x %.2f um" [um [$die dx]] [um [$die dy]] \
      $max_die_width $max_die_height]
  }

  # Lane array: south-west, north-west, south-east, north-east
  set lanes {}
  foreach name [dict get $settings TOP_LANES] orient $lane_orients {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "hxe_lane"} {
      fail "lane $name not found"
      continue
    }
    lappend lanes $inst
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      fail "$name is not placed"
    }
    if {[$inst getOrient] ne $orient} {
      fail "$name is [$inst getOrient], planned $orient"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "$name reaches out of the core"
    }

    # Find the side that the signal pins face after orientation
    set sides {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      if {[$pin xMax] == [$box xMax]} {
        dict incr sides east
      } elseif {[$pin xMin] == [$box xMin]} {
        dict incr sides west
      } else {
        dict incr sides other
      }
    }
    set expected [expr {$orient eq "R0" ? "east" : "west"}]
    if {[dict keys $sides] ne $expected} {
      fail "$name signal pins face $sides, planned all $expected"
    } else {
      pass "$name $orient at ([um [$box xMin]] [um [$box yMin]]), [dict get $sides $expected] signal pins face $expected"
    }
  }

  if {[llength $lanes] == 4} {
    lassign $lanes south_west north_west south_east north_east
    foreach {one other} [list $south_west $north_west $south_east $north_east] {
      if {[[$one getBBox] xMin] != [[$other getBBox] xMin]} {
        fail "[$one getName] and [$other getName] do not stand in one column"
      }
    }

    # Spine between the columns' pin edges
    set spine_west [[$south_west getBBox] xMax]
    set spine_east [[$south_east getBBox] xMin]
    if {$spine_east <= $spine_west} {
      fail "the east column overlaps the west column"
    } else {
      pass "spine [um [expr {$spine_east - $spine_west}]] um between the pin edges (setting [dict get $settings TOP_LANE_SPINE] um)"
    }

    # Plain channel between the south and north lane of each column
    foreach south [list $south_west $south_east] north [list $north_west $north_east] {
      set low [[$south getBBox] yMax]
      set high [[$north getBBox] yMin]
      set channel [expr {($high - $low) / double($dbu)}]
      if {$channel < 0} {
        fail "[$north getName] overlaps [$south getName] by [um [expr {$low - $high}]] um"
        continue
      }
      set west [[$south getBBox] xMin]
      set east [[$south getBBox] xMax]
      set inside 0
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
          continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < $east && [$box xMax] > $west && [$box yMin] < $high && [$box yMax] > $low} {
          incr inside
        }
      }
      set name "channel between [$south getName] and [$north getName]"
      if {$channel > $max_channel} {
        fail [format "%s is %.2f um, over %.0f um" $name $channel $max_channel]
      } elseif {$inside > 0} {
        fail [format "%s holds %d cells" $name $inside]
      } else {
        pass [format "%s %.2f um, no cells (at most %.0f um)" $name $channel $max_channel]
      }
    }
  }

  # Signal pins on the south edge in the pin order, at the spine's foot
  set order {}
  set order_path [expand [dict get $settings TOP_PIN_ORDER]]
  if {[catch {open $order_path} file]} {
    fail "cannot read the pin order $order_path"
  } else {
    while {[gets $file line] >= 0} {
      set line [string trim $line]
      if {$line ne "" && ![string match #* $line]} {
        lappend order $line
      }
    }
    close $file
  }
  set min_level [[$tech findLayer [dict get $settings MIN_ROUTING_LAYER]] getRoutingLevel]
  set positions {}
  set wrong_side {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set shapes 0
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        incr shapes
        set layer [$shape getTechLayer]
        if {[$layer getRoutingLevel] > $top_level || [$layer getRoutingLevel] < $min_level} {
          fail "pin $name on [$layer getName], outside the signal layers"
        }
        if {[$shape yMin] != [$die yMin]} {
          lappend wrong_side $name
        }
        dict set positions $name [expr {([$shape xMin] + [$shape xMax]) / 2}]
      }
    }
    if {$shapes == 0} {
      fail "pin $name is not placed"
    }
  }
  set ports [dict keys $positions]
  if {[llength $wrong_side] > 0} {
    fail "[llength $wrong_side] of [llength $ports] signal pins are off the south edge, such as [lindex $wrong_side 0]"
  }
  set missing [lmap name $ports {if {$name in $order} continue; set name}]
  set extra [lmap name $order {if {$name in $ports} continue; set name}]
  if {[llength $missing] || [llength $extra]} {
    fail "pin order and ports differ: [llength $missing] ports not in the order file ([lrange $missing 0 3]), [llength $extra] names not placed as ports ([lrange $extra 0 3])"
  }
  set placed [lmap pair [lsort -integer -index 1 [lmap name $ports {list $name [dict get $positions $name]}]] {lindex $pair 0}]
  set listed [lmap name $order {if {$name ni $ports} continue; set name}]
  set misplaced 0
  foreach name $placed expected $listed {
    if {$name ne $expected} {
      if {$misplaced == 0} {
        fail "pin $name stands where the pin order puts $expected, west to east"
      }
      incr misplaced
    }
  }
  if {$misplaced > 1} {
    fail "$misplaced pins in all stand out of the pin order"
  }
  if {[llength $lanes] == 4 && [llength $ports]} {
    set xs [dict values $positions]
    set pins_west [tcl::mathfunc::min {*}$xs]
    set pins_east [tcl::mathfunc::max {*}$xs]
    if {$pins_west < $spine_west || $pins_east > $spine_east} {
      fail "pins span [um $pins_west] to [um $pins_east] um, beyond the spine's [um $spine_west] to [um $spine_east] um"
    }
  }
  if {$misplaced == 0 && [llength $wrong_side] == 0 && [llength $ports]} {
    pass "[llength $ports] signal pins on the south edge in the order of $order_path, x [um [tcl::mathfunc::min {*}[dict values $positions]]] to [um [tcl::mathfunc::max {*}[dict values $positions]]] um"
  }

  # Supply pins and straps on TopMetal1 and TopMetal2
  set supply_pins {}
  set die_edges {west 0 east 0}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        set layer [[$shape getTechLayer] getName]
        dict incr supply_pins $layer
        if {$layer ni $top_supply_layers} {
          fail "supply pin [$bterm getName] on $layer"
        }
        if {[$shape xMin] == [$die xMin]} {
          dict incr die_edges west
        }
        if {[$shape xMax] == [$die xMax]} {
          dict incr die_edges east
        }
      }
    }
  }
  if {![dict size $supply_pins]} {
    fail "no supply pins"
  }
  set straps {}
  set signal_layer_straps 0
  set over_lanes 0
  set landing [expr {round($via_landing * $dbu)}]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          continue
        }
        set layer [$shape getTechLayer]
        set name [$layer getName]
        dict incr straps $name
        if {$name eq "TopMetal1"} {
          foreach lane $lanes {
            set box [$lane getBBox]
            if {[$shape xMin] < [$box xMax] && [$shape xMax] > [$box xMin] && [$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin]} {
              incr over_lanes
              break
            }
          }
        }
        if {[$layer getRoutingLevel] > 1 && [$layer getRoutingLevel] <= $top_level && ([$shape getDX] > $landing || [$shape getDY] > $landing)} {
          if {$signal_layer_straps == 0} {
            fail "supply net [$net getName] has a strap on $name ([um [$shape getDX]] x [um [$shape getDY]] um)"
          }
          incr signal_layer_straps
        }
      }
    }
  }
  if {$signal_layer_straps == 0 && [dict size $supply_pins]} {
    pass "supply pins on [dict keys $supply_pins] ([join [dict values $supply_pins] " and "] shapes, [dict get $die_edges west] on the west and [dict get $die_edges east] on the east die edge), supply wires on [dict keys $straps]"
  }
  if {$over_lanes > 0} {
    fail "$over_lanes TopMetal1 supply shapes of the top lie over the lanes, where only TopMetal2 may pass"
  }
}

# Routing layers in the flow settings
set min_layer [dict get $settings MIN_ROUTING_LAYER]
set max_layer [dict get $settings MAX_ROUTING_LAYER]
if {$max_layer ne $top_signal_layer || ![regexp {^Metal[1-5]$} $min_layer]} {
  fail "signal routing $min_layer to $max_layer, planned within Metal1 to $top_signal_layer"
} else {
  pass "signal routing $min_layer to $max_layer"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        fail "net [$net getName] has wire on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}

# Scan chains from scan_in to scan_out
set chain_clocks {}
set expected_chains 0
foreach {clock count} [dict get $settings SCAN_CHAINS_BY_CLOCK] {
  incr expected_chains $count
  lappend chain_clocks {*}[lrepeat $count $clock]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}

# Find the next scan input, block chain or the scan_out port behind a net,
# through buffers and delay cells
proc chain_step {net scan_out depth} {
  if {[$scan_out getNet] eq $net} {
    return done
  }
  foreach iterm [$net getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name eq "SCD"} {
      return [list flop [$iterm getInst]]
    }
    if {[[[$iterm getInst] getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $name -> chain]} {
      return [list block [$iterm getInst] $chain]
    }
  }
  if {$depth > 8} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] ||
        [$iterm isInputSignal] && [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
      set found [chain_step [[$inst findITerm X] getNet] $scan_out [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Follow a clock pin back through buffers and gates to its port
# A matched tree can hold a long string of delay buffers, so the walk is deep.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 1000} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

set tails [expr {$level eq "top" ? [dict get $settings SCAN_TAILS] : {}}]
set not_last [expr {[dict exists $settings SCAN_NOT_LAST] ? [dict get $settings SCAN_NOT_LAST] : {}}]
set stitched 0
set chained 0
for {set chain 0} {$chain < $expected_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    fail "chain $chain has no scan_in or scan_out port"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set done 0
  set entered {}
  set last ""
  set before_block ""
  set clocks {}
  set steps 0
  while {$net ne "NULL" && [incr steps] <= $scan_flops + 16} {
    set next [chain_step $net $scan_out 0]
    if {$next eq "done"} {
      set done 1
      break
    }
    if {$next eq ""} {
      break
    }
    lassign $next kind inst inner
    if {$kind eq "block"} {
      lappend entered [$inst getName] $inner
      if {$before_block eq ""} {
        set before_block $last
      }
      set block_out [$inst findITerm "scan_out\[$inner\]"]
      if {$block_out eq "NULL"} {
        break
      }
      set net [$block_out getNet]
      continue
    }
    incr length
    set last $inst
    dict incr clocks [clock_root [$inst findITerm CLK]]
    set net [[$inst findITerm Q] getNet]
  }
  if {!$done || $length == 0} {
    fail "chain $chain is broken after $length flops"
    continue
  }
  incr stitched
  incr chained $length
  set text "chain $chain: $length flops from scan_in\[$chain\]"
  if {[llength $entered]} {
    append text ", then [join [lmap {name inner} $entered {string cat "$name chain $inner"}] {, }]"
  }
  set faults 0

  # Hold the chain to its clock, its block chain and its last flop
  set clock [lindex $chain_clocks $chain]
  if {[dict keys $clocks] ne [list $clock]} {
    fail "chain $chain has [join [lmap {root count} $clocks {string cat "$count flops on [expr {$root eq {} ? {no port} : $root}]"}] {, }], planned all on $clock"
    incr faults
  }
  set tail [lrange $tails [expr {2 * $chain}] [expr {2 * $chain + 1}]]
  if {$entered ne $tail} {
    fail "chain $chain runs through {$entered}, the settings name {$tail}"
    incr faults
  }
  set segment_end [string map {\\ ""} [[expr {$before_block ne "" ? $before_block : $last}] getName]]
  foreach pattern $not_last {
    if {[string match $pattern $segment_end]} {
      fail "chain $chain ends its own flops on $segment_end, which matches $pattern"
      incr faults
    }
  }
  if {$faults == 0} {
    pass "$text to scan_out\[$chain\], on $clock, last own flop $segment_end"
  }
}
set target [expr {$level eq "top" ? [tcl::mathop::+ {*}[dict values $top_chains]] : $target_chains}]
if {$stitched != $target || $expected_chains != $target} {
  fail "$stitched chains stitched, $expected_chains set, target $target"
}
if {$level eq "top" && [dict get $settings SCAN_CHAINS_BY_CLOCK] ne $top_chains} {
  fail "chains by clock are set to {[dict get $settings SCAN_CHAINS_BY_CLOCK]}, planned {$top_chains}"
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on a chain"
}

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL: $failures faults"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
