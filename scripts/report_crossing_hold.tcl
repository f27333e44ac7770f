# Hold buffers on the aclk/clk crossing paths, and the hold slack that each
# path would keep without its buffer
#
# A report, not a check: it prints, for each hold buffer between a register
# of one clock and a register of the other, its cell, its delay, the hold
# slack at its output and that slack less its own delay. It fails only when
# its inputs are missing or it finds no crossing register.

set platform $::env(PLATFORM_DIR)
set corner $::env(HOLD_CORNER)
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C.lib _slow_1p08V_125C.lib}
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib _fast_1p32V_m55C.lib}
}
if {![dict exists $corner_files $corner]} {
  puts "FAIL unknown corner $corner"
  exit 1
}
foreach name {HOLD_DB HOLD_SPEF HOLD_SDC HOLD_BLOCK_LIB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL $name not given or not found"
    exit 1
  }
}

lassign [dict get $corner_files $corner] cell_lib macro_suffix
read_liberty $platform/lib/$cell_lib
foreach lib [glob -nocomplain $platform/lib/RM_IHPSG13_1P_*$macro_suffix] {
  read_liberty $lib
}
read_liberty $::env(HOLD_BLOCK_LIB)
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
read_spef $::env(HOLD_SPEF)
set_propagated_clock [all_clocks]

# Minimum delay through a cell, input to output, over both edges
proc cell_delay {cell} {
  set in [get_pins -of_objects $cell -filter "direction == input"]
  set out [get_pins -of_objects $cell -filter "direction == output"]
  set delays {}
  foreach edge {rise fall} {
    set a [get_property $in arrival_min_$edge]
    set b [get_property $out arrival_min_$edge]
    if {$a ne "" && $b ne "" && $a ne "INF" && $b ne "INF"} {
      lappend delays [expr {$b - $a}]
    }
  }
  if {![llength $delays]} {
    return ""
  }
  return [tcl::mathfunc::min {*}$delays]
}

set failures 0
foreach {from to} {aclk clk clk aclk} {
  set launch_cells [all_registers -cells -clock $from]
  set capture_cells [all_registers -cells -clock $to]
  if {![llength $launch_cells] || ![llength $capture_cells]} {
    puts "FAIL no $from or $to registers"
    incr failures
    continue
  }
  set fanout [dict create]
  foreach cell [get_fanout -from [get_pins -of_objects $launch_cells -filter "direction == output"] \
      -flat -only_cells] {
    dict set fanout [get_full_name $cell] 1
  }
  set rows {}
  set cells {}
  foreach cell [get_fanin -to [get_pins -of_objects $capture_cells -filter "direction == input"] \
      -flat -only_cells] {
    set name [get_full_name $cell]
    if {![dict exists $fanout $name] || ![string match hold* $name]} {
      continue
    }
    set out [get_pins -of_objects $cell -filter "direction == output"]
    set slack [get_property $out slack_min]
    set delay [cell_delay $cell]
    if {$slack eq "" || $slack eq "INF" || $delay eq ""} {
      puts "FAIL $name has no hold slack or delay"
      incr failures
      continue
    }
    set master [get_property [get_lib_cells -of_objects $cell] name]
    dict incr cells $master
    lappend rows [list $name $master $delay $slack [expr {$slack - $delay}]]
  }
  puts "crossing $from to $to at the $corner corner: [llength $rows] hold buffers"
  if {![llength $rows]} {
    continue
  }
  puts "  cells: [join [lmap {master count} $cells {string cat "$master $count"}] {, }]"
  foreach {index what} {2 "delay" 3 "hold slack with the buffer" 4 "hold slack less the buffer's delay"} {
    set values [lmap row $rows {lindex $row $index}]
    puts [format "  %s: %.3f to %.3f ns" $what [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  # Buffers by the slack that would be left without them, in 10 ps steps
  set bins [dict create]
  foreach row $rows {
    set step [expr {int(floor([lindex $row 4] * 100.0))}]
    dict incr bins $step
  }
  foreach step [lsort -integer [dict keys $bins]] {
    puts [format "  left %+.2f to %+.2f ns: %d" [expr {$step / 100.0}] [expr {($step + 1) / 100.0}] \
      [dict get $bins $step]]
  }
  set worst [lindex [lsort -real -index 4 $rows] 0]
  puts [format "  least left: %s (%s), delay %.3f ns, slack %.3f ns, left %.3f ns" {*}$worst]
  report_checks -path_delay min -through [get_pins -of_objects [get_cells [lindex $worst 0]] \
    -filter "direction == output"] -format full_clock_expanded -digits 3
}
if {$failures} {
  puts "Crossing hold report: $failures failures"
  exit 1
}
puts "Crossing hold report: done"
