# Top floorplan

source $::env(PROJECT_DIR)/flow/common/scan_swap.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spine [expr {round($::env(TOP_LANE_SPINE) * $dbu)}]
set channel [expr {round($::env(TOP_LANE_CHANNEL) * $dbu)}]

# Find the lanes: south-west, north-west, south-east, north-east
set lanes {}
foreach name $::env(TOP_LANES) {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "hxe_lane"} {
    utl::error FLW 932 "lane $name not found"
  }
  lappend lanes $inst
}
set lane_width [[[lindex $lanes 0] getMaster] getWidth]
set lane_height [[[lindex $lanes 0] getMaster] getHeight]

# Place the 2 x 2 array with every pin edge on the spine
# The lane's pins are on its east edge, so the west column stands in R0 and
# the east column in MY.
set west [$core xMin]
set east [expr {[$core xMin] + $lane_width + $spine}]
set south [$core yMin]
set north [expr {[$core yMin] + $lane_height + $channel}]
foreach inst $lanes {x y orient} [list $west $south R0 $west $north R0 $east $south MY $east $north MY] {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Lane %s %s at (%.2f %.2f) to (%.2f %.2f)" [$inst getName] $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Keep cells out of the channels between south and north lanes
foreach x [list $west $east] {
  set blockage [odb::dbBlockage_create $block $x [expr {$south + $lane_height}] \
    [expr {$x + $lane_width}] $north]
}

# Place the pins at the spine's foot in the committed order
# The order file lists every port once, west to east.
set pitch [expr {round($::env(TOP_PIN_PITCH) * $dbu)}]
set order {}
set file [open $::env(TOP_PIN_ORDER)]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend order $line
  }
}
close $file
if {[llength [lsort -unique $order]] != [llength $order]} {
  utl::error FLW 936 "the pin order names a port twice"
}
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
foreach name $ports {
  if {[lsearch -exact $order $name] < 0} {
    utl::error FLW 933 "port $name is missing from the pin order"
  }
}
foreach name $order {
  if {[lsearch -exact $ports $name] < 0} {
    utl::error FLW 934 "pin order names $name, which is no port"
  }
}
set span [expr {([llength $order] - 1) * $pitch}]
if {$span > $spine} {
  utl::error FLW 935 "[llength $order] pins at this pitch need more than the spine's width"
}
set x [expr {[$core xMin] + $lane_width + ($spine - $span) / 2}]
set track [expr {round(0.48 * $dbu)}]
set x [expr {($x / $track) * $track}]
foreach name $order {
  place_pin -pin_name $name -layer Metal2 -location [list [expr {$x / double($dbu)}] 0] \
    -pin_size {0.2 1.0} -force_to_die_boundary
  incr x $pitch
}
puts "Pins: [llength $order] on the south edge from the pin order"
