# Placed lane with two memories overlapping

read_db $::env(GOOD_DATABASE)
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Move the second memory half onto the first
lassign [[lindex $macros 0] getLocation] x y
[lindex $macros 1] setPlacementStatus PLACED
[lindex $macros 1] setLocation [expr {$x + 100000}] [expr {$y + 50000}]
write_db $::env(BAD_DATABASE)
puts "moved [[lindex $macros 1] getName] onto [[lindex $macros 0] getName]"
