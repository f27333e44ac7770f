# Lane floorplan and scan targets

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
    } elseif {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $config
}
set settings [dict create]
read_settings $::env(FP_CONFIG)
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER LANE_MACROS LANE_HALO_PINS LANE_HALO_SIDE SCAN_CHAINS_BY_CLOCK} {
  if {![dict exists $settings $name]} {
    fail "setting $name is missing from $::env(FP_CONFIG)"
    dict set settings $name ""
  }
}

# Read the placed database
puts "Checking $::env(FP_DB) against $::env(FP_CONFIG)"
if {[catch {read_db $::env(FP_DB)} message]} {
  puts "FAIL cannot read $::env(FP_DB): $message"
  exit 1
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
  global dbu
  return [format %.2f [expr {$value / double($dbu)}]]
}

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
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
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
set expected_chains 0
foreach {clock count} [dict get $settings SCAN_CHAINS_BY_CLOCK] {
  incr expected_chains $count
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
# Find the next scan input or the scan_out port behind a net, through buffers
proc chain_step {net scan_out depth} {
  if {[$scan_out getNet] eq $net} {
    return done
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return [$iterm getInst]
    }
  }
  if {$depth > 8} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set found [chain_step [[$inst findITerm X] getNet] $scan_out [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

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
  while {$net ne "NULL" && $length <= $scan_flops} {
    set next [chain_step $net $scan_out 0]
    if {$next eq "done"} {
      set done 1
      break
    }
    if {$next eq ""} {
      break
    }
    incr length
    set net [[$next findITerm Q] getNet]
  }
  if {$done && $length > 0} {
    incr stitched
    incr chained $length
    pass "chain $chain: $length flops from scan_in\[$chain\] to scan_out\[$chain\]"
  } else {
    fail "chain $chain is broken after $length flops"
  }
}
if {$stitched != $target_chains || $expected_chains != $target_chains} {
  fail "$stitched chains stitched, $expected_chains set, target $target_chains"
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on a chain"
}

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL: $failures faults"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
