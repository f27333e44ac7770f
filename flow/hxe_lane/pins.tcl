# Lane pins on the east edge

# Hold every port to the east edge
# The top's spine faces this edge in all four copies of the lane.
set block [ord::get_db_block]
set names [lmap bterm [$block getBTerms] {$bterm getName}]
set_io_pin_constraint -region right:* -pin_names $names
puts "Pin constraint: [llength $names] ports on the east edge"
