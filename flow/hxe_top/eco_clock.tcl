# Crossing skew trim on extracted parasitics

source $::env(PROJECT_DIR)/flow/hxe_top/crossing.tcl
set block [ord::get_db_block]

# Last stage of a named chain above a clock pin, and the pin that it drives
# Returns {stage load}, or an empty list when no such stage drives the pin.
proc chain_end {iterm pattern} {
  set load $iterm
  while {1} {
    set net [$load getNet]
    if {$net eq "NULL"} {
      return {}
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return {}
    }
    if {[string match $pattern [$driver getName]]} {
      return [list $driver $load]
    }
    set load [$driver findITerm A]
  }
}

# Latest arrival at a database pin at the slow and the fast corner
proc pin_arrivals {iterm clock} {
  sta::worst_slack_cmd max
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set edges [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
  return [list [sta::time_sta_ui [dict get $edges [list $clock slow rise]]] \
    [sta::time_sta_ui [dict get $edges [list $clock fast rise]]]]
}

# Add or take out stages at the end of a chain
# A stage is measured on the chain as routed, from its input to the input of
# the pin that it drives, and a new one goes beside the last.
proc trim_chain {stage load change prefix} {
  set master [[$stage getMaster] getName]
  set name [$stage getName]
  for {set count 0} {$count < abs($change)} {incr count} {
    if {$change > 0} {
      set net [$load getNet]
      lassign [$load getAvgXY] found x y
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      insert_buffer -buffer_cell $master -net [$net getName] -buffer_name "${prefix}_${::eco_variant}_[incr ::eco_stages]" \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    } else {
      set input [[$stage findITerm A] getNet]
      set driver ""
      foreach pin [$input getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        }
      }
      puts "ECO: stage [$stage getName] taken out"
      remove_buffers [$stage getName]
      set stage $driver
    }
  }
}

# Name new stages after the round's variant, so that rounds do not collide
set ::eco_variant [file tail [file dirname $::env(ECO_OUT)]]
set ::eco_stages 0
set crossing {}
foreach pair [crossing_pairs aclk clk] {
  lappend crossing {*}$pair
}
foreach pair [crossing_pairs clk aclk] {
  lappend crossing [lindex $pair 1] [lindex $pair 0]
}
lassign [crossing_clk_pins $crossing] free gated gate

# Measure the group and the chain as routed
set free_pin [sta::sta_to_db_pin [lindex $free 0]]
set group_end [chain_end $free_pin crossing_offset_buf_*]
# Some aclk registers sit below clock gates, which the walk does not pass
set axi_end {}
foreach {axi core} $crossing {
  set axi_end [chain_end [sta::sta_to_db_pin $axi] aclk_offset_buf_*]
  if {[llength $axi_end]} {
    break
  }
}
if {![llength $group_end] || ![llength $axi_end]} {
  utl::error FLW 961 "found no offset stages above the crossing registers"
}
lassign $group_end group_stage group_load
lassign $axi_end axi_stage axi_load

# Delay of the stage before the last, which drives one stage as a new one would
proc stage_step {stage clock pattern} {
  set end [chain_end [$stage findITerm A] $pattern]
  if {![llength $end]} {
    utl::error FLW 962 "chain of [$stage getName] has a single stage"
  }
  lassign [pin_arrivals [[lindex $end 0] findITerm A] $clock] in_slow in_fast
  lassign [pin_arrivals [$stage findITerm A] $clock] out_slow out_fast
  return [list [expr {$out_slow - $in_slow}] [expr {$out_fast - $in_fast}]]
}
lassign [stage_step $group_stage clk crossing_offset_buf_*] group_slow_step group_fast_step
lassign [stage_step $axi_stage aclk aclk_offset_buf_*] axi_slow_step axi_fast_step
puts [format "ECO: a crossing group stage %.3f ns slow, %.3f ns fast; an aclk stage %.3f ns slow, %.3f ns fast" \
  $group_slow_step $group_fast_step $axi_slow_step $axi_fast_step]

# Bring the free crossing registers to the gated ones
set range [group_offsets $free $gated]
puts [format "ECO: free less gated mean %.3f to %.3f ns slow, %.3f to %.3f ns fast" {*}$range]
set group_change [best_change $range $group_slow_step $group_fast_step]
puts "ECO: $group_change stages ahead of the crossing group"
trim_chain $group_stage $group_load $group_change crossing_offset_buf

# Then bring aclk to the pairs
set range [axi_offsets $crossing]
lassign $range slow_low slow_high fast_low fast_high
set slow_low [expr {$slow_low - $group_change * $group_slow_step}]
set slow_high [expr {$slow_high - $group_change * $group_slow_step}]
set fast_low [expr {$fast_low - $group_change * $group_fast_step}]
set fast_high [expr {$fast_high - $group_change * $group_fast_step}]
puts [format "ECO: aclk minus clk %.3f to %.3f ns slow, %.3f to %.3f ns fast, with the group's change" \
  $slow_low $slow_high $fast_low $fast_high]
set axi_change [best_change [list $slow_low $slow_high $fast_low $fast_high] $axi_slow_step $axi_fast_step]
puts "ECO: $axi_change stages on aclk"
trim_chain $axi_stage $axi_load $axi_change aclk_offset_buf
