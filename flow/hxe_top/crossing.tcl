# Crossing registers of aclk and clk

# Least and greatest aclk arrival minus clk arrival over the crossing pairs,
# at the slow and the fast corner
# The latest arrivals come from the arrival helper that the constraints source.
proc axi_offsets {pairs} {
  sta::worst_slack_cmd max
  set offsets {slow {} fast {}}
  foreach {axi core} $pairs {
    set axi_times [::clock_arrival::edges [lindex [$axi vertices] 0] rise max]
    set core_times [::clock_arrival::edges [lindex [$core vertices] 0] rise max]
    foreach corner {slow fast} {
      set offset [expr {[dict get $axi_times [list aclk $corner rise]] - [dict get $core_times [list clk $corner rise]]}]
      dict lappend offsets $corner [sta::time_sta_ui $offset]
    }
  }
  set range {}
  foreach corner {slow fast} {
    lappend range [tcl::mathfunc::min {*}[dict get $offsets $corner]] [tcl::mathfunc::max {*}[dict get $offsets $corner]]
  }
  return $range
}

# Stage count change with the least pair skew at either corner
proc best_change {range slow_step fast_step} {
  lassign $range slow_low slow_high fast_low fast_high
  set best ""
  set centre [expr {round(-($slow_low + $slow_high) / 2 / $slow_step)}]
  for {set count [expr {$centre - 4}]} {$count <= $centre + 4} {incr count} {
    set slow [expr {$count * $slow_step}]
    set fast [expr {$count * $fast_step}]
    set worst [expr {max(abs($slow_low + $slow), abs($slow_high + $slow), abs($fast_low + $fast), abs($fast_high + $fast))}]
    if {$best eq "" || $worst < [lindex $best 0]} {
      set best [list $worst $count]
    }
  }
  return [lindex $best 1]
}

# Clock pins of each register pair from one clock to the other, found
# through the launching register's logic cone
proc crossing_pairs {from to} {
  set pairs {}
  set targets {}
  foreach register [get_cells -filter "ref_name != hxe_lane" [all_registers -clock $to -edge_triggered]] {
    dict set targets [get_full_name $register] 1
  }
  foreach register [get_cells -filter "ref_name != hxe_lane" [all_registers -clock $from -edge_triggered]] {
    set launch [get_pins -of_objects $register -filter "is_clock"]
    set outputs [get_pins -of_objects $register -filter "direction == output"]
    foreach endpoint [get_fanout -from $outputs -endpoints_only -flat] {
      if {[get_ports -quiet [get_full_name $endpoint]] ne ""} {
        continue
      }
      set cell [get_cells -of_objects $endpoint]
      if {![dict exists $targets [get_full_name $cell]]} {
        continue
      }
      set capture [get_pins -of_objects $cell -filter "is_clock"]
      dict set pairs [list [get_full_name $launch] [get_full_name $capture]] [list $launch $capture]
    }
  }

  # Order the pairs by pin names
  # The pins' handles change from run to run, and the group tree keeps this
  # order where two registers share a coordinate.
  return [lmap key [lsort [dict keys $pairs]] {dict get $pairs $key}]
}


# Clock gate above a clock pin, or empty when only buffers and inverters lie
# between the pin and the clock port
proc clock_gate_above {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return $driver
    }
    set iterm [$driver findITerm A]
  }
}

# clk clock pins of the crossing pairs, split into free and gated ones
# Returns {free gated gate}: the timing pins of the registers on the free tree
# and of those below a clock gate, and the gate above the most of them.
proc crossing_clk_pins {pairs} {
  set pins [dict create]
  foreach {axi core} $pairs {
    dict set pins [get_full_name $core] $core
  }
  set free {}
  set gated {}
  set gates [dict create]
  dict for {name pin} $pins {
    set gate [clock_gate_above [sta::sta_to_db_pin $pin]]
    if {$gate eq ""} {
      lappend free $pin
    } else {
      lappend gated $pin
      dict incr gates [$gate getName]
    }
  }
  set gate ""
  if {[dict size $gates]} {
    set gate [lindex [lsort -integer -decreasing -stride 2 -index 1 $gates] 0]
  }
  return [list $free $gated $gate]
}

# Latest clk arrival at each pin, at the slow and the fast corner
proc clk_arrivals {pins} {
  sta::worst_slack_cmd max
  set times {slow {} fast {}}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set edges [::clock_arrival::edges $vertex rise max]
    foreach corner {slow fast} {
      dict lappend times $corner [sta::time_sta_ui [dict get $edges [list clk $corner rise]]]
    }
  }
  return $times
}

# Least and greatest arrival of the free pins less the mean of the gated ones,
# at the slow and the fast corner
proc group_offsets {free gated} {
  set free_times [clk_arrivals $free]
  set gated_times [clk_arrivals $gated]
  set range {}
  foreach corner {slow fast} {
    set values [dict get $gated_times $corner]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set values [dict get $free_times $corner]
    lappend range [expr {[tcl::mathfunc::min {*}$values] - $mean}] [expr {[tcl::mathfunc::max {*}$values] - $mean}]
  }
  return $range
}
