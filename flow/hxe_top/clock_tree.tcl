# Top clock tree finish

source $::env(PROJECT_DIR)/flow/hxe_top/crossing.tcl
set block [ord::get_db_block]
set ::stage_master [[ord::get_db] findMaster sg13g2_buf_8]
set ::group_master [[ord::get_db] findMaster sg13g2_buf_16]
set ::top_clock_stages 0

# Time the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Buffer the tree's long wires
# The tree builder puts the branch buffers of the spine's tall, narrow
# clk_regs tree near its south end, and its own wire repair cuts wires only
# above 1,156 um, so a level-6 net ran about 1,000 um to its loads: at the
# placement estimate 0.82 ns of slew at u_spine1/lane_in_frame[9] (typical
# corner), and 350 ps after routing, against sign-off's 150 ps
# (signoff-build-9). With buffers every TOP_CLOCK_MAX_WIRE um the worst clock
# pin reads 0.090 ns there (top-cts-b1); this runs first, so that the stages
# below are measured with them.
repair_clock_nets -max_wire_length $::env(TOP_CLOCK_MAX_WIRE)
detailed_placement
estimate_parasitics -placement

# Count the lanes and the top's own sinks below a clock pin
# The walk passes through the tree's buffers and inverters only, so a clock
# gate counts as one top sink.
proc clock_cone {net} {
  set lanes 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      incr lanes
      continue
    }
    if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
      set output [[$iterm getInst] getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lassign [clock_cone [$output getNet]] below_lanes below_sinks
        incr lanes $below_lanes
        incr sinks $below_sinks
      }
      continue
    }
    incr sinks
  }
  return [list $lanes $sinks]
}

# Find where the top's sinks leave the lanes' branches
# Returns a list of {net load pins}: each net's loads that lead to top sinks
# alone. A load that leads to both is followed down the tree.
proc top_branches {net} {
  set branches {}
  set top_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      continue
    }
    set lanes 0
    set output [[$iterm getInst] getFirstOutput]
    if {[regexp {^sg13g2_(buf|inv)_} [$master getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lassign [clock_cone [$output getNet]] lanes sinks
    }
    if {$lanes == 0} {
      lappend top_loads $iterm
    } else {
      lappend branches {*}[top_branches [$output getNet]]
    }
  }
  if {[llength $top_loads]} {
    lappend branches [list $net $top_loads]
  }
  return $branches
}

# Put one more buffer between each branch's net and its loads
# Each entry of the list is {net loads}; the new buffer's output net replaces
# the net, so that the next stage goes in below this one.
proc add_stage {branches prefix} {
  set block [ord::get_db_block]
  set master $::stage_master
  set next {}
  foreach branch $branches {
    lassign $branch net loads
    incr ::top_clock_stages
    set name "${prefix}_$::top_clock_stages"
    set buffer [odb::dbInst_create $block $master $name]
    lassign [[lindex $loads 0] getAvgXY] found x y
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set output [odb::dbNet_create $block "${name}_clk"]
    $output setSigType CLOCK
    [$buffer findITerm X] connect $output
    foreach load $loads {
      $load disconnect
      $load connect $output
    }
    lappend next [list $output $loads]
  }
  return $next
}

# Split pins into groups of at most size, by halving along the longer side
# Each entry is {pin x y}.
proc split_by_place {entries size} {
  set count [llength $entries]
  if {$count <= $size} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $entries]
  set groups [expr {($count + $size - 1) / $size}]
  set first [expr {round(double($count) * ($groups / 2) / $groups)}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$first - 1}]] $size] \
    [split_by_place [lrange $sorted $first end] $size]]
}

# Drive pins through a tree of buffers of equal depth, at most size loads each
# The pins are taken off their nets. Returns the root buffer's input pin.
proc group_tree {iterms size prefix} {
  set block [ord::get_db_block]
  set master $::group_master
  set level 0
  set loads $iterms
  while {$level == 0 || [llength $loads] > 1} {
    set entries [lmap load $loads {concat $load [lrange [$load getAvgXY] 1 2]}]
    set inputs {}
    set index 0
    foreach group [split_by_place $entries $size] {
      set name "${prefix}_${level}_$index"
      set xs [lmap entry $group {lindex $entry 1}]
      set ys [lmap entry $group {lindex $entry 2}]
      set x [expr {round(([tcl::mathop::+ {*}$xs]) / [llength $xs]) - [$master getWidth] / 2}]
      set y [expr {round(([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block "${name}_clk"]
      $output setSigType CLOCK
      [$buffer findITerm X] connect $output
      foreach entry $group {
        set load [lindex $entry 0]
        $load disconnect
        $load connect $output
      }
      lappend inputs [$buffer findITerm A]
      incr index
    }
    set loads $inputs
    incr level
  }
  return [lindex $loads 0]
}

# Worst hold slack over the corners of the lanes' data pins
proc lane_hold_slack {direction} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == hxe_lane" *] -filter "direction == $direction"] {
    if {![regexp {/(in_|cfg_|drain_|stat_|rst_n)} [get_full_name $pin]]} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && $slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Take the last stage out of each branch
proc remove_stage {branches} {
  set previous {}
  foreach branch $branches {
    lassign $branch net loads
    set buffer [[$net getFirstOutput] getInst]
    set input [[$buffer findITerm A] getNet]
    foreach load $loads {
      $load disconnect
      $load connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    lappend previous [list $input $loads]
  }
  return $previous
}

# Delay the top's sinks behind the lanes
# The lanes' timing views carry their own tree, so the tree builder hangs them
# early, but it balances them on the mean of their earliest (memory) and latest
# clock paths. Stages are added ahead of every top branch until the hold slack
# into the lanes' inputs has caught up with the slack out of their outputs, so
# that neither side needs hold buffers across the lane edge.
set clk_net [[$block findBTerm clk] getNet]
set branches [top_branches $clk_net]
set into [lane_hold_slack input]
set out_of [lane_hold_slack output]
puts [format "Clock tree: %d top branches of clk below the lanes' tap, lane hold slack in %.3f ns, out %.3f ns" \
  [llength $branches] $into $out_of]
set lane_stages 0
while {$out_of - $into > 0.05 && $lane_stages < 12} {
  set branches [add_stage $branches lane_offset_buf]
  estimate_parasitics -placement
  incr lane_stages
  set into [lane_hold_slack input]
  set out_of [lane_hold_slack output]
  puts [format "Clock tree: %d stages ahead of the top's clk sinks, lane hold slack in %.3f ns, out %.3f ns" \
    $lane_stages $into $out_of]
}

# Pair the registers on each side of the aclk and clk crossing
set crossing {}
foreach pair [crossing_pairs aclk clk] {
  lappend crossing {*}$pair
}
foreach pair [crossing_pairs clk aclk] {
  lappend crossing [lindex $pair 1] [lindex $pair 0]
}
if {![llength $crossing]} {
  utl::error FLW 951 "found no registers on the aclk and clk crossing"
}

# Balance the free clk crossing registers as one group
# The tree builder spreads them over its leaves with the rest of the spine,
# about 0.2 ns ahead of the registers below the shadow clock gate, which get
# a branch of their own. They are taken off their leaves and given a tree of
# their own from the gate's clock net, and stages go ahead of its root until
# the group meets the gated registers' mean at both corners.
lassign [crossing_clk_pins $crossing] free gated gate
if {$gate eq ""} {
  utl::error FLW 953 "found no clock gate above the clk crossing registers"
}
set tap [[[$block findInst $gate] findITerm CLK] getNet]
lassign [group_offsets $free $gated] slow_low slow_high fast_low fast_high
puts [format "Clock tree: %d free and %d gated clk crossing registers, free less gated mean %.3f to %.3f ns slow, %.3f to %.3f ns fast" \
  [llength $free] [llength $gated] $slow_low $slow_high $fast_low $fast_high]
set root [group_tree [lmap pin $free {sta::sta_to_db_pin $pin}] 8 crossing_clk_buf]
$root connect $tap
set group_branches [list [list $tap [list $root]]]
estimate_parasitics -placement
lassign [group_offsets $free $gated] slow_low slow_high fast_low fast_high
set before [list $slow_low $fast_low]
puts [format "Clock tree: crossing group built, free less gated mean %.3f to %.3f ns slow, %.3f to %.3f ns fast" \
  $slow_low $slow_high $fast_low $fast_high]
set group_branches [add_stage $group_branches crossing_offset_buf]
estimate_parasitics -placement
lassign [group_offsets $free $gated] slow_low slow_high fast_low fast_high
set slow_step [expr {$slow_low - [lindex $before 0]}]
set fast_step [expr {$fast_low - [lindex $before 1]}]
puts [format "Clock tree: one stage ahead of the group adds %.3f ns slow, %.3f ns fast" $slow_step $fast_step]
if {$slow_step < 0.02 || $fast_step < 0.01} {
  utl::error FLW 954 "a stage ahead of the crossing group shows no delay"
}
set group_stages 1
set change [best_change [list $slow_low $slow_high $fast_low $fast_high] $slow_step $fast_step]
for {set round 0} {$round < 4 && $change != 0} {incr round} {
  set change [expr {max($change, -$group_stages)}]
  for {set stage 0} {$stage < abs($change)} {incr stage} {
    if {$change > 0} {
      set group_branches [add_stage $group_branches crossing_offset_buf]
    } else {
      set group_branches [remove_stage $group_branches]
    }
  }
  incr group_stages $change
  global_connect
  detailed_placement
  estimate_parasitics -placement
  set range [group_offsets $free $gated]
  lassign $range slow_low slow_high fast_low fast_high
  puts [format "Clock tree: %d stages ahead of the crossing group, free less gated mean %.3f to %.3f ns slow, %.3f to %.3f ns fast" \
    $group_stages $slow_low $slow_high $fast_low $fast_high]
  set change [best_change $range $slow_step $fast_step]
}

# Delay aclk to clk at the crossing registers
# aclk has a small tree of its own, about 2.5 ns earlier than clk's at the slow
# corner, and every crossing bit would need that much hold padding. The first
# stage only takes the port's load off the input driver, and so adds almost
# nothing. The second is measured, and the count of further stages is the one
# with the least pair skew at either corner, because the chain's delay scales
# between the corners a little unlike clk's deeper tree. Clock gates are left
# out of the pairs: their enables from aclk have a whole cycle either way.
set aclk_branches [top_branches [[$block findBTerm aclk] getNet]]
lassign [axi_offsets $crossing] slow_low slow_high fast_low fast_high
puts [format "Clock tree: %d crossing register pairs, aclk minus clk %.3f to %.3f ns slow, %.3f to %.3f ns fast" \
  [expr {[llength $crossing] / 2}] $slow_low $slow_high $fast_low $fast_high]
set aclk_branches [add_stage $aclk_branches aclk_offset_buf]
estimate_parasitics -placement
lassign [axi_offsets $crossing] slow_low slow_high fast_low fast_high
set before [list $slow_low $fast_low]
set aclk_branches [add_stage $aclk_branches aclk_offset_buf]
estimate_parasitics -placement
lassign [axi_offsets $crossing] slow_low slow_high fast_low fast_high
set slow_step [expr {$slow_low - [lindex $before 0]}]
set fast_step [expr {$fast_low - [lindex $before 1]}]
puts [format "Clock tree: one stage on aclk adds %.3f ns slow, %.3f ns fast" $slow_step $fast_step]
if {$slow_step < 0.02 || $fast_step < 0.01} {
  utl::error FLW 952 "a stage on aclk shows no delay"
}

# Add the stage count with the least pair skew at either corner, then
# legalize, measure again and correct
# Legalizing spreads the stacked stages, and their wires add delay.
set stages 2
set change [best_change [list $slow_low $slow_high $fast_low $fast_high] $slow_step $fast_step]
for {set round 0} {$round < 4 && $change != 0} {incr round} {
  for {set stage 0} {$stage < abs($change)} {incr stage} {
    if {$change > 0} {
      set aclk_branches [add_stage $aclk_branches aclk_offset_buf]
    } else {
      set aclk_branches [remove_stage $aclk_branches]
    }
  }
  incr stages $change
  global_connect
  detailed_placement
  estimate_parasitics -placement
  set range [axi_offsets $crossing]
  lassign $range slow_low slow_high fast_low fast_high
  puts [format "Clock tree: %d stages on aclk, aclk minus clk %.3f to %.3f ns slow, %.3f to %.3f ns fast" \
    $stages $slow_low $slow_high $fast_low $fast_high]
  set change [best_change $range $slow_step $fast_step]
}

# Repair
global_connect
detailed_placement
source $::env(PROJECT_DIR)/flow/common/post_cts.tcl
