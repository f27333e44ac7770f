# Placed top with one floorplan fault

read_db $::env(GOOD_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer Metal2]

# Replace a port's pin shapes with one box
proc move_pin {name x_min y_min x_max y_max} {
  global block layer
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x_min $y_min $x_max $y_max
  $bpin setPlacementStatus PLACED
}

# Pin box of a port
proc pin_box {name} {
  global block
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

switch $::env(FAULT) {
  channel {
    # Move the north-west lane up to leave a 60 um channel
    set lane [$block findInst u_lane1]
    lassign [$lane getLocation] x y
    $lane setPlacementStatus PLACED
    $lane setLocation $x [expr {$y + 40 * $dbu}]
    $lane setPlacementStatus FIRM
    puts "moved u_lane1 40 um north"
  }
  pin {
    # Move a result pin to the north edge
    lassign [pin_box res_valid] x_min y_min x_max y_max
    move_pin res_valid $x_min [expr {[$die yMax] - ($y_max - $y_min)}] $x_max [$die yMax]
    puts "moved res_valid to the north edge"
  }
  order {
    # Swap two neighbouring pixel pins
    set first [pin_box {pix_data[0]}]
    set second [pin_box {pix_data[1]}]
    move_pin {pix_data[0]} {*}$second
    move_pin {pix_data[1]} {*}$first
    puts "swapped pix_data\[0\] and pix_data\[1\]"
  }
  die {
    # Raise the die's top edge by one row, as a band under the south lanes would
    set taller [odb::Rect]
    $taller init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + round(3.78 * $dbu)}]
    $block setDieArea $taller
    puts "die raised by 3.78 um"
  }
  aspect {
    # Widen the core by one site to the east, as a 380 um spine gives
    set core [$block getCoreArea]
    set wider [odb::Rect]
    $wider init [$core xMin] [$core yMin] [expr {[$core xMax] + round(0.48 * $dbu)}] [$core yMax]
    $block setCoreArea $wider
    puts "core widened by 0.48 um"
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}
write_db $::env(BAD_DATABASE)
