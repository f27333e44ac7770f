# Top outline

set db [ord::get_db]
set lane [$db findMaster hxe_lane]
if {$lane eq "NULL"} {
  utl::error FLW 931 "no hxe_lane abstract is loaded; build the lane's views first"
}
set dbu [[$db getTech] getDbUnitsPerMicron]
set lane_width [expr {[$lane getWidth] / double($dbu)}]
set lane_height [expr {[$lane getHeight] / double($dbu)}]

# Two lanes across with the spine between them, two up with a plain channel
set width [expr {2 * $lane_width + $::env(TOP_LANE_SPINE)}]
set height [expr {2 * $lane_height + $::env(TOP_LANE_CHANNEL)}]
set width [expr {round($width / 0.48) * 0.48}]
set height [expr {ceil($height / 3.78) * 3.78}]
lassign $::env(TOP_MARGIN) margin_x margin_y
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
puts [format "Top core %.2f x %.2f um (%.2f:1) from lanes of %.2f x %.2f um" \
  $width $height [expr {$width / $height}] $lane_width $lane_height]
puts "Top die $::env(DIE_AREA), core $::env(CORE_AREA)"
