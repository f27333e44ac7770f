# Clock insertion, skew and memory offset

set platform $::env(PLATFORM_DIR)
set corner $::env(SKEW_CORNER)
set clock_name [expr {[info exists ::env(SKEW_CLOCK)] ? $::env(SKEW_CLOCK) : "clk"}]
set min_offset [expr {[info exists ::env(SKEW_MIN_OFFSET)] ? $::env(SKEW_MIN_OFFSET) : 0.5}]
set crossing_clock [expr {[info exists ::env(SKEW_CROSSING)] ? $::env(SKEW_CROSSING) : ""}]
set crossing_limit [expr {[info exists ::env(SKEW_CROSSING_LIMIT)] ? $::env(SKEW_CROSSING_LIMIT) : 0.150}]
set memory_pattern [expr {[info exists ::env(SKEW_MEMORIES)] ? $::env(SKEW_MEMORIES) : "RM_IHPSG13_*"}]
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C.lib _slow_1p08V_125C.lib}
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib _fast_1p32V_m55C.lib}
  typ {sg13g2_stdcell_typ_1p20V_25C.lib _typ_1p20V_25C.lib}
}
if {![dict exists $corner_files $corner]} {
  puts "FAIL unknown corner $corner"
  exit 1
}

set failures 0
proc fail {text} {
  incr ::failures
  puts "FAIL $text"
}

# Read one corner's views, the database and the constraints on the built tree
# A hardened block's timing model for the same corner comes in SKEW_BLOCK_LIBS.
lassign [dict get $corner_files $corner] cell_lib macro_suffix
read_liberty $platform/lib/$cell_lib
foreach lib [glob -nocomplain $platform/lib/RM_IHPSG13_1P_*$macro_suffix] {
  read_liberty $lib
}
if {[info exists ::env(SKEW_BLOCK_LIBS)]} {
  foreach lib $::env(SKEW_BLOCK_LIBS) {
    if {![file exists $lib]} {
      puts "FAIL block view $lib not found"
      exit 1
    }
    read_liberty $lib
  }
}
read_db $::env(SKEW_DB)
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
source $platform/setRC.tcl
if {[info exists ::env(SKEW_SPEF)] && $::env(SKEW_SPEF) ne ""} {
  read_spef $::env(SKEW_SPEF)
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set block [ord::get_db_block]

# Latest rising clock arrival at a pin, or empty
proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {$time eq "" || $time eq "INF" || $time eq "-INF"} {
    fail "[get_full_name $pin] has no clock arrival"
    return ""
  }
  return $time
}

# Report one clock's insertion delay and skew at its registers
# Returns the registers' clock pins. Memories clocked by it go to ::memories and
# hardened blocks to ::block_pins.
proc report_clock {clock corner parasitics} {
  global block
  puts "Clock $clock of $::env(SKEW_DB) at the $corner corner, $parasitics parasitics"
  if {[get_clocks -quiet $clock] eq ""} {
    fail "no clock $clock in $::env(SKEW_SDC)"
    return {}
  }
  set port [$block findBTerm $clock]
  set port_net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set registers {}
  set unbuffered 0
  foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock $clock] -filter "is_clock"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$port_net ne "NULL" && [$iterm getNet] eq $port_net} {
      incr unbuffered
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      # Leave out a memory's tied test clock
      if {![llength [get_property $pin clocks]]} {
        continue
      }
      if {[string match $::memory_pattern [$master getName]]} {
        lappend ::memories $pin
      } else {
        lappend ::block_pins $pin
      }
    } else {
      lappend registers $pin
    }
  }
  if {![llength $registers]} {
    fail "no register on $clock"
  }
  if {$unbuffered > 0} {
    fail "$unbuffered clock pins sit on the port's own net, so the $clock tree is not built"
  }

  # Measure the registers' latest arrival of the rising edge
  set arrivals {}
  foreach pin $registers {
    set time [arrival $pin]
    if {$time ne ""} {
      lappend arrivals $time
    }
  }
  if {[llength $arrivals]} {
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set ::clock_mean($clock) $mean
    set ::clock_earliest($clock) $earliest
    puts [format "registers %d, insertion delay mean %.3f ns, earliest %.3f ns, latest %.3f ns, skew %.3f ns" \
      [llength $arrivals] $mean $earliest $latest [expr {$latest - $earliest}]]
    if {$latest == $earliest} {
      fail "every register on $clock has the same arrival, so the clock is ideal"
    }
  }
  return $registers
}

set memories {}
set block_pins {}
set registers [report_clock $clock_name $corner $parasitics]

# Compare each memory's clock with the registers' mean
if {[info exists clock_mean($clock_name)]} {
  set mean $clock_mean($clock_name)
  set earliest $clock_earliest($clock_name)
  foreach pin $memories {
    set time [arrival $pin]
    if {$time eq ""} {
      continue
    }
    set offset [expr {$mean - $time}]
    puts [format "memory %s arrival %.3f ns, %.3f ns ahead of the registers' mean, %.3f ns ahead of the earliest" \
      [get_full_name $pin] $time $offset [expr {$earliest - $time}]]
    if {$corner eq "slow" && $offset < $min_offset} {
      fail [format "memory %s leads the registers by %.3f ns, under %.2f ns" [get_full_name $pin] $offset $min_offset]
    }
  }
}

# Report the clock pins of hardened blocks, which hide their registers
foreach pin $block_pins {
  set time [arrival $pin]
  if {$time ne "" && [info exists clock_mean($clock_name)]} {
    puts [format "block pin %s arrival %.3f ns, %.3f ns ahead of the registers' mean" \
      [get_full_name $pin] $time [expr {$clock_mean($clock_name) - $time}]]
  }
}
set clocked [lmap pin [concat $memories $block_pins] {[sta::sta_to_db_pin $pin] getInst}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && $inst ni $clocked} {
    fail "memory or block [$inst getName] has no clock"
  }
}

# Crossings between the main clock and a second clock
# Every register of the second clock is followed forwards to the main clock's
# registers and clock gates, and backwards to the registers that feed it,
# through logic only.
if {$crossing_clock ne ""} {
  set crossing_registers [report_clock $crossing_clock $corner $parasitics]

  # Clock pin of a register or a clock gate, and the clocks that reach it
  proc clock_pin_of {cell} {
    set found ""
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} {
        return $pin
      }
      if {$found eq "" && [get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
        set found $pin
      }
    }
    return $found
  }
  proc clock_names {pin} {
    return [lmap clock [get_property $pin clocks] {get_property $clock name}]
  }

  # Collect launch and capture pairs in both directions
  set pairs {}
  set gate_inputs {}
  set into_blocks 0
  foreach clock_pin $crossing_registers {
    set cell [get_cells -of_objects $clock_pin]
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} {
        continue
      }
      if {[get_property $pin direction] eq "output"} {
        set direction out
        set others [sta::find_fanout_pins $pin 1 1 0 0 0 0]
      } else {
        set direction in
        set others [sta::find_fanin_pins $pin 1 1 0 0 0 0]
      }
      foreach other $others {
        if {[get_property $other is_port]} {
          continue
        }
        set other_cell [get_cells -of_objects $other]
        if {[[[sta::sta_to_db_inst $other_cell] getMaster] isBlock]} {
          incr into_blocks
          puts "crossing register [get_full_name $cell] reaches block pin [get_full_name $other]"
          continue
        }
        set other_clock [clock_pin_of $other_cell]
        if {$other_clock eq "" || $clock_name ni [clock_names $other_clock]} {
          continue
        }
        if {$direction eq "out"} {
          dict set pairs [list $clock_pin $other_clock] "$crossing_clock to $clock_name"
          if {![get_property $other_clock is_register_clock]} {
            dict lappend gate_inputs [get_full_name $other_clock] $other
          }
        } else {
          dict set pairs [list $other_clock $clock_pin] "$clock_name to $crossing_clock"
        }
      }
    }
  }

  # Skew of every pair, capture arrival less launch arrival
  set worst 0.0
  set worst_pair ""
  foreach way [list "$crossing_clock to $clock_name" "$clock_name to $crossing_clock"] {
    set skews {}
    set launches {}
    set captures {}
    set gates {}
    dict for {pair kind} $pairs {
      if {$kind ne $way} {
        continue
      }
      lassign $pair launch capture
      set launch_time [arrival $launch]
      set capture_time [arrival $capture]
      if {$launch_time eq "" || $capture_time eq ""} {
        continue
      }
      set skew [expr {$capture_time - $launch_time}]
      if {![get_property $capture is_register_clock]} {
        dict lappend gates [get_full_name $capture] $skew
        continue
      }
      dict set launches [get_full_name $launch] $launch_time
      dict set captures [get_full_name $capture] $capture_time
      lappend skews $skew
      if {abs($skew) > abs($worst) || $worst_pair eq ""} {
        set worst $skew
        set worst_pair [format "%s (%.3f ns) to %s (%.3f ns)" [get_full_name $launch] $launch_time \
          [get_full_name $capture] $capture_time]
      }
    }
    if {![llength $skews]} {
      fail "no register path from $way"
      continue
    }
    set launch_times [dict values $launches]
    set capture_times [dict values $captures]
    puts [format "crossing %s: %d pairs, %d launch clock pins at %.3f to %.3f ns, %d capture clock pins at %.3f to %.3f ns, skew %.3f to %.3f ns" \
      $way [llength $skews] [llength $launch_times] [tcl::mathfunc::min {*}$launch_times] \
      [tcl::mathfunc::max {*}$launch_times] [llength $capture_times] [tcl::mathfunc::min {*}$capture_times] \
      [tcl::mathfunc::max {*}$capture_times] [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews]]
    foreach {side names} [list launch $launches capture $captures] {
      set units {}
      foreach name [dict keys $names] {
        dict incr units [lindex [split $name /] 0]
      }
      set units [lsort -integer -decreasing -stride 2 -index 1 $units]
      puts "  $side pins by unit: [join [lmap {unit count} $units {string cat "$unit $count"}] {, }]"
    }
    # Report clock gate pairs apart from the register pairs
    # A gate's clock pin leads the registers that it feeds by the gated
    # branch's own insertion, so a crossing into its enable loses that much
    # setup and cannot miss hold. Its enable slack is reported instead of a
    # skew target.
    dict for {name skews_of_gate} $gates {
      set setup ""
      set hold ""
      foreach pin [lsort -unique [dict get $gate_inputs $name]] {
        foreach {kind property} {setup slack_max hold slack_min} {
          set slack [get_property $pin $property]
          if {$slack eq "" || $slack eq "INF"} {
            fail "clock gate input [get_full_name $pin] has no $kind slack"
            continue
          }
          if {[set $kind] eq "" || $slack < [set $kind]} {
            set $kind $slack
          }
        }
      }
      if {$setup eq "" || $hold eq ""} {
        continue
      }
      puts [format "  clock gate %s: %d pairs at %.3f to %.3f ns, reported apart; enable setup slack %.3f ns, hold slack %.3f ns" \
        $name [llength $skews_of_gate] [tcl::mathfunc::min {*}$skews_of_gate] [tcl::mathfunc::max {*}$skews_of_gate] $setup $hold]
      if {$setup < 0 || $hold < 0} {
        fail [format "clock gate %s enable slack %.3f ns setup, %.3f ns hold" $name $setup $hold]
      }
    }
    # Count the hold buffers between the pairs' registers
    set launch_cells [get_cells -of_objects [get_pins [dict keys $launches]]]
    set capture_cells [get_cells -of_objects [get_pins [dict keys $captures]]]
    set fanout [dict create]
    foreach cell [get_fanout -from [get_pins -of_objects $launch_cells -filter "direction == output"] -flat -only_cells] {
      dict set fanout [get_full_name $cell] 1
    }
    set hold_buffers 0
    foreach cell [get_fanin -to [get_pins -of_objects $capture_cells -filter "direction == input"] -flat -only_cells] {
      if {[dict exists $fanout [get_full_name $cell]] && [string match hold* [get_full_name $cell]]} {
        incr hold_buffers
      }
    }
    puts "  hold buffers between the pairs' registers: $hold_buffers"

    set over 0
    foreach skew $skews {
      if {abs($skew) > $crossing_limit} {
        incr over
      }
    }
    if {$over > 0} {
      fail [format "%d of %d pairs from %s exceed %.3f ns of skew" $over [llength $skews] $way $crossing_limit]
    }
  }
  if {$worst_pair ne ""} {
    puts [format "worst crossing skew %.3f ns (target %.3f ns): %s" $worst $crossing_limit $worst_pair]
  }
  if {$into_blocks > 0} {
    fail "$into_blocks paths join $crossing_clock registers to a hardened block"
  }
}

if {$failures} {
  puts "Skew report: $failures failures"
  exit 1
}
puts "Skew report: pass"
