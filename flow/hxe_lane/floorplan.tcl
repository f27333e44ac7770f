# Lane floorplan

source $::env(PROJECT_DIR)/flow/common/scan_swap.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {round(3.78 * $dbu)}]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_top [$core yMax]

source $::env(PROJECT_DIR)/flow/hxe_lane/column.tcl
set master [[lindex $column 0] getMaster]
set macro_height [$master getHeight]

# Check the pin edge in the abstract
# The column below assumes every signal pin on the macro's bottom edge, so
# that R0 faces its pins south and MX faces them north.
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  if {[[$mterm getBBox] yMin] != 0} {
    utl::error FLW 923 "[$master getName] pin [$mterm getName] is not on the bottom edge"
  }
}

# Split the height left over into two equal channels
# The two middle macros stand LANE_MACRO_GAP apart, because their Metal2
# shapes break the spacing rule M2.b where the outlines touch.
set macro_gap [expr {round($::env(LANE_MACRO_GAP) * $dbu)}]
set channel [expr {([$core dy] - 4 * $macro_height - $macro_gap) / 2}]
set channel_min [expr {round($::env(LANE_CHANNEL_MIN) * $dbu)}]
if {$channel < $channel_min} {
  utl::error FLW 924 "channels of [expr {$channel / double($dbu)}] um are below LANE_CHANNEL_MIN; widen the outline"
}
set even_high [on_row [expr {$core_bottom + $macro_height + $channel}]]
set odd_high [on_row [expr {$core_top - $macro_height}]]
set places [list \
  $core_bottom MX \
  $even_high R0 \
  [expr {$even_high + $macro_height + $macro_gap}] MX \
  $odd_high R0]

# Place the column against the west edge
# MX faces a macro's pins north into the channel above it, and R0 faces them
# south into the channel below, so each channel holds the pins of one bank.
foreach inst $column {y orient} $places {
  $inst setOrient $orient
  $inst setLocation $core_left $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macro %s %s at (%.2f %.2f) to (%.2f %.2f)" [$inst getName] $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Give each macro a halo on its east side and its pin edge
# A halo is stored as left, bottom, right and top, so the pin-edge width goes
# both north and south; the other one of the two lies on the core edge or on
# the neighbour that the macro stands back to back with.
set halo_pins [expr {round($::env(LANE_HALO_PINS) * $dbu)}]
set halo_side [expr {round($::env(LANE_HALO_SIDE) * $dbu)}]
foreach inst $column {
  odb::dbBox_create $inst 0 $halo_pins $halo_side $halo_pins
}

