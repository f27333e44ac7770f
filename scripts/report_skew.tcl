# Clock insertion, skew and memory offset

set platform $::env(PLATFORM_DIR)
set corner $::env(SKEW_CORNER)
set clock_name [expr {[info exists ::env(SKEW_CLOCK)] ? $::env(SKEW_CLOCK) : "clk"}]
set min_offset [expr {[info exists ::env(SKEW_MIN_OFFSET)] ? $::env(SKEW_MIN_OFFSET) : 0.5}]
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
lassign [dict get $corner_files $corner] cell_lib macro_suffix
read_liberty $platform/lib/$cell_lib
foreach lib [glob -nocomplain $platform/lib/RM_IHPSG13_1P_*$macro_suffix] {
  read_liberty $lib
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
puts "Clock $clock_name of $::env(SKEW_DB) at the $corner corner, $parasitics parasitics"

# Sort the clock pins into registers and memories
set block [ord::get_db_block]
set port_net [[$block findBTerm $clock_name] getNet]
set registers {}
set memories {}
set unbuffered 0
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
  set iterm [sta::sta_to_db_pin $pin]
  set master [[$iterm getInst] getMaster]
  if {[$iterm getNet] eq $port_net} {
    incr unbuffered
  }
  if {[$master isBlock]} {
    # Leave out a memory's tied test clock
    if {[llength [get_property $pin clocks]]} {
      lappend memories $pin
    }
  } else {
    lappend registers $pin
  }
}
set clocked [lmap pin $memories {[sta::sta_to_db_pin $pin] getInst}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && $inst ni $clocked} {
    fail "memory [$inst getName] has no clock"
  }
}
if {![llength $registers]} {
  fail "no register on $clock_name"
}
if {$unbuffered > 0} {
  fail "$unbuffered clock pins sit on the port's own net, so the tree is not built"
}

# Measure the registers' latest arrival of the rising edge
set arrivals {}
foreach pin $registers {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    fail "[get_full_name $pin] has no clock arrival"
    continue
  }
  lappend arrivals $arrival
}
if {[llength $arrivals]} {
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "registers %d, insertion delay mean %.3f ns, earliest %.3f ns, latest %.3f ns, skew %.3f ns" \
    [llength $arrivals] $mean $earliest $latest [expr {$latest - $earliest}]]
  if {$latest == $earliest} {
    fail "every register has the same arrival, so the clock is ideal"
  }

  # Compare each memory's clock with the registers' mean
  foreach pin $memories {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      fail "[get_full_name $pin] has no clock arrival"
      continue
    }
    set offset [expr {$mean - $arrival}]
    puts [format "memory %s arrival %.3f ns, %.3f ns ahead of the registers' mean, %.3f ns ahead of the earliest" \
      [get_full_name $pin] $arrival $offset [expr {$earliest - $arrival}]]
    if {$corner eq "slow" && $offset < $min_offset} {
      fail [format "memory %s leads the registers by %.3f ns, under %.2f ns" [get_full_name $pin] $offset $min_offset]
    }
  }
}

if {$failures} {
  puts "Skew report: $failures failures"
  exit 1
}
puts "Skew report: pass"
