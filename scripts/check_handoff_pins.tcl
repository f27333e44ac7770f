# Hand-off abstract against the pin order

set design $::env(PINS_DESIGN)
set pin_layer $::env(PINS_LAYER)
set supply_layer $::env(PINS_SUPPLY_LAYER)

set failures 0
proc fail {text} {
  global failures
  incr failures
  puts "FAIL $text"
}
proc pass {text} {
  puts "ok   $text"
}

# Read the kit's technology and the abstract
foreach file [list $::env(PINS_TECH_LEF) $::env(PINS_LEF) $::env(PINS_ORDER)] {
  if {![file readable $file]} {
    puts "FAIL cannot read $file"
    exit 1
  }
}
read_lef $::env(PINS_TECH_LEF)
read_lef $::env(PINS_LEF)
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "FAIL $::env(PINS_LEF) holds no macro $design"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set pitch [expr {round($::env(PINS_PITCH) * $dbu)}]
proc um {value} {
  format %.3f [expr {$value / double($::dbu)}]
}
puts "Abstract of $design: [um $width] x [um $height] um, [llength [$master getMTerms]] pins"

# Read the pin order, west to east
set order {}
set file [open $::env(PINS_ORDER)]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend order $line
  }
}
close $file
if {[llength [lsort -unique $order]] != [llength $order]} {
  fail "the pin order names a port twice"
}

# Gather the signal pins' shapes and the supply pins
set positions {}
set supplies {}
set misdrawn 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set kind [$mterm getSigType]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL"} continue
      lappend shapes [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  if {$kind in {POWER GROUND}} {
    dict set supplies $name [list $kind $shapes]
    continue
  }
  if {![llength $shapes]} {
    fail "pin $name has no shape"
    continue
  }
  foreach shape $shapes {
    lassign $shape layer x_min y_min x_max y_max
    if {$layer ne $pin_layer} {
      fail "pin $name is on $layer, not on $pin_layer"
      incr misdrawn
    }
    if {$y_min != 0} {
      fail "pin $name is off the south edge, at y [um $y_min] um"
      incr misdrawn
    }
  }
  lassign [lindex $shapes 0] layer x_min y_min x_max y_max
  dict set positions $name [expr {($x_min + $x_max) / 2}]
}

# Compare the signal pins with the order
set ports [dict keys $positions]
set missing [lmap name $order {if {$name in $ports} continue; set name}]
set extra [lmap name $ports {if {$name in $order} continue; set name}]
if {[llength $missing]} {
  fail "[llength $missing] entries of the pin order are no pin of the abstract, such as [lrange $missing 0 3]"
}
if {[llength $extra]} {
  fail "[llength $extra] pins of the abstract are not in the pin order, such as [lrange $extra 0 3]"
}
set placed [lmap pair [lsort -integer -index 1 [lmap name $ports {list $name [dict get $positions $name]}]] {
  lindex $pair 0
}]
set listed [lmap name $order {if {$name ni $ports} continue; set name}]
set misplaced 0
foreach name $placed expected $listed {
  if {$name ne $expected} {
    if {$misplaced == 0} {
      fail "pin $name stands where the pin order puts $expected, west to east"
    }
    incr misplaced
  }
}
if {$misplaced > 1} {
  fail "$misplaced pins in all stand out of the pin order"
}
set gaps {}
foreach west [lrange $placed 0 end-1] east [lrange $placed 1 end] {
  set gap [expr {[dict get $positions $east] - [dict get $positions $west]}]
  if {$gap != $pitch} {
    lappend gaps "$west to $east [um $gap] um"
  }
}
if {[llength $gaps]} {
  fail "[llength $gaps] neighbouring pins are not [um $pitch] um apart, such as [lindex $gaps 0]"
}
if {[llength $ports] && !$misplaced && !$misdrawn && ![llength $missing] && ![llength $extra] && ![llength $gaps]} {
  set xs [dict values $positions]
  pass "[llength $ports] signal pins on $pin_layer at the south edge in the pin order, [um $pitch] um apart,\
    x [um [tcl::mathfunc::min {*}$xs]] to [um [tcl::mathfunc::max {*}$xs]] um"
}

# Check the supply pins: straps on the supply layer from the west to the east edge
foreach {name kind} {VDD POWER VSS GROUND} {
  if {![dict exists $supplies $name]} {
    fail "no supply pin $name"
    continue
  }
  lassign [dict get $supplies $name] use shapes
  if {$use ne $kind} {
    fail "supply pin $name is of use $use, not $kind"
  }
  set straps 0
  set elsewhere {}
  foreach shape $shapes {
    lassign $shape layer x_min y_min x_max y_max
    if {$layer ne $supply_layer} {
      dict incr elsewhere $layer
    } elseif {$x_min == 0 && $x_max == $width} {
      incr straps
    }
  }
  dict for {layer count} $elsewhere {
    fail "supply pin $name has $count shapes on $layer, not on $supply_layer"
  }
  if {$straps == 0} {
    fail "supply pin $name has no strap from the west to the east edge"
  } else {
    pass "supply pin $name: $straps straps on $supply_layer from the west to the east edge"
  }
}
foreach name [dict keys $supplies] {
  if {$name ni {VDD VSS}} {
    fail "unexpected supply pin $name"
  }
}

if {$failures} {
  puts "PINS FAIL: $failures findings"
  exit 1
}
puts "PINS PASS"
