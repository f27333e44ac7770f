# Memory clock taps

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Time the built tree at the slow corner
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
set register_arrival [mean_clock_arrival clk slow]

# Collect the ungated buffer tree of clk from its port
# Each entry is a net with its driver's place, arrival and number of loads.
set tree {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x y
    set arrival 0.0
  } else {
    lassign [$driver getAvgXY] found x y
    set arrival [get_property [get_pins [$driver getName]] arrival_max_rise]
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    incr loads
    set load [$iterm getInst]
    if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
      set output [$load findITerm X]
      if {[$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  lappend tree [list $net $x $y $arrival $loads]
}
puts [format "Memory clock: %d nets in the ungated tree, registers' mean arrival %.3f ns" \
  [llength $tree] $register_arrival]

# Group the detached memory clock pins by the channel that they face
# Two memories share a channel, with their pins facing across it.
set channels {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  if {[$pin getNet] ne "NULL"} {
    continue
  }
  set bank [regexp -inline {g_bank\\?\[(\d)\\?\]} [$inst getName]]
  if {$bank eq ""} {
    utl::error FLW 932 "cannot tell the bank of [$inst getName]"
  }
  dict lappend channels [lindex $bank 1] $pin
}
if {[dict size $channels] != 2} {
  utl::error FLW 933 "found detached memory clock pins in [dict size $channels] channels, not 2"
}

# Find the east edge of the memory column and its halo
set column_right 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set column_right [expr {max($column_right, [[$inst getBBox] xMax])}]
  }
}
set column_right [expr {$column_right + round($::env(LANE_HALO_SIDE) * $dbu)}]

# Hang each channel's pair on a repeater chain from an early tap
# A tap qualifies when its arrival, plus one stage delay for every stage length
# of wire to the channel, still leaves the offset and a margin, and it drives
# fewer than seven loads, to stay inside the fanout limit of 8 with the chain's
# first buffer on it. The nearest such tap in the channel or east of the
# column is taken, so that the chain runs up the logic region and then along
# the channel, never across a memory. Without repeaters, a single buffer at
# the channel 981 um from its tap took 0.48 ns at placement and 1.10 ns at
# global route, and the memories' inputs then missed hold.
set offset 0.5
set margin 0.15
set stage_length [expr {round(150 * $dbu)}]
set stage_delay 0.1
set master [$db findMaster sg13g2_buf_8]
dict for {bank pins} $channels {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]
  set pin_ys [lmap pin $pins {lindex [$pin getAvgXY] 2}]
  set channel_bottom [tcl::mathfunc::min {*}$pin_ys]
  set channel_top [tcl::mathfunc::max {*}$pin_ys]

  set best ""
  foreach entry $tree {
    lassign $entry net tap_x tap_y arrival loads
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    set stages [expr {max(1, ($distance + $stage_length - 1) / $stage_length)}]
    set estimate [expr {$arrival + $stages * $stage_delay}]
    set reachable [expr {$tap_x >= $column_right || ($tap_y > $channel_bottom && $tap_y < $channel_top)}]
    if {$estimate > $register_arrival - $offset - $margin || $loads > 6 || !$reachable} {
      continue
    }
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net $arrival $tap_x $tap_y $stages $estimate]
    }
  }
  if {$best eq ""} {
    utl::error FLW 934 "no tap of clk is early enough for the bank $bank memories"
  }
  lassign $best distance tap arrival tap_x tap_y stages estimate

  # Place the repeaters along the tap's column, then along the channel's row
  set net $tap
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set run [expr {$distance * $stage / $stages}]
    set rise [expr {abs($y - $tap_y)}]
    if {$run <= $rise} {
      set place_x $tap_x
      set place_y [expr {$tap_y + ($y > $tap_y ? $run : -$run)}]
    } else {
      set place_x [expr {$tap_x + ($x > $tap_x ? $run - $rise : $rise - $run)}]
      set place_y $y
    }
    set buffer [odb::dbInst_create $block $master "memory_clock_buf_${bank}_$stage"]
    $buffer setLocation [expr {$place_x - [$master getWidth] / 2}] $place_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "memory_clock_${bank}_$stage"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
  }
  foreach pin $pins {
    $pin connect $net
  }
  puts [format "Memory clock: bank %s on %s (arrival %.3f ns, %.0f um away), %d repeaters, estimate %.3f ns" \
    $bank [$tap getName] $arrival [expr {$distance / double($dbu)}] $stages [expr {$estimate + 0.0}]]
}
global_connect
