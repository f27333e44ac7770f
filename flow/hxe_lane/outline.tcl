# Lane outline

source $::env(PROJECT_DIR)/flow/common/scan_cells.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

# Sum the area that will stand in the core after the floorplan
# Flip-flops count at their scan twin's size, and the buffers that the
# floorplan step strips from the netlist are left out.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$::env(REMOVE_ABC_BUFFERS) && [string match sg13g2_buf_* $name]} {
    continue
  }
  if {[dict exists $scan_twins $name]} {
    set master [[ord::get_db] findMaster [dict get $scan_twins $name]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core from the utilization, unless it is given
if {$::env(LANE_CORE) ne ""} {
  lassign $::env(LANE_CORE) width height
  puts "Lane core given as $width x $height um"
} else {
  set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(LANE_UTILIZATION)}]
  set width [expr {sqrt($core_area * $::env(LANE_ASPECT))}]
  set height [expr {$core_area / $width}]
}
set width [expr {round($width / $site_width) * $site_width}]
set height [expr {round($height / $row_height) * $row_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
puts [format "Lane cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%, width:height %.3f" \
  $cell_area $macro_area $width $height $utilization [expr {$width / $height}]]

# Place the core inside a margin on the routing grid
# The margin is a whole number of sites across and of rows up.
lassign $::env(LANE_MARGIN) margin_x margin_y
set die_width [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
puts "Lane die $::env(DIE_AREA), core $::env(CORE_AREA)"
