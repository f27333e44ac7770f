# Diodes at the gates that the strict antenna deck reports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

# Read the centres of the reported gate shapes of this design's own cell
# Shapes in a hardened block's cell are the block's own, and its run mends them.
set input [open $::env(ECO_ANTENNA_REPORT) r]
set report [read $input]
close $input
if {![regexp {<report-database>} $report]} {
  utl::error FLW 971 "$::env(ECO_ANTENNA_REPORT) is not an antenna report"
}
set gates {}
set other_cells 0
foreach {item body} [regexp -all -inline {<item>(.*?)</item>} $report] {
  if {![regexp {<category>'Ant\.b_} $body]} {
    continue
  }
  if {![regexp {<cell>([^<]+)</cell>} $body -> cell] || ![regexp {polygon: \(([^)]+)\)} $body -> points]} {
    utl::error FLW 972 "an antenna item without a cell or a shape"
  }
  if {$cell ne $design} {
    incr other_cells
    continue
  }
  set xs {}
  set ys {}
  foreach point [split $points ";"] {
    lassign [split $point ","] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 * $dbu)}]
  set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 * $dbu)}]
  dict set gates "$x $y" 1
}
puts "ECO: [dict size $gates] reported gate shapes in $design, [expr {$other_cells}] items in other cells"

# Find the cell or memory over each gate shape and its input pin nearest to it
# A memory's abstract has no antenna figures, so its input gates show only in
# the layout.
set found [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE BLOCK}} {
    continue
  }
  set box [$inst getBBox]
  foreach point [dict keys $gates] {
    lassign $point x y
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
      continue
    }
    set best ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      lassign [$iterm getAvgXY] ok pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $iterm]
      }
    }
    if {$best ne ""} {
      dict set found [lindex $best 1] $inst
    }
  }
}

# Put one diode beside each such gate, on its net
# A memory's diode goes outside its edge, at the pin.
# Number the diodes on from those of earlier rounds, since a taken name
# makes no instance.
set diodes 0
set number 0
set keep_placed [expr {[info exists ::env(ECO_KEEP_PLACED)] && $::env(ECO_KEEP_PLACED) eq "1"}]
dict for {iterm inst} $found {
  set net [$iterm getNet]
  while {[$block findInst "antenna_eco_diode_$number"] ne "NULL"} {
    incr number
  }
  set name "antenna_eco_diode_$number"
  set diode [odb::dbInst_create $block $diode_master $name]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lassign [$iterm getAvgXY] ok x y
    set box [$inst getBBox]
    # Where cells keep their places (the top), the diode goes outside the
    # block's edge that is nearest to the pin: a lane's pins face east or
    # west, and a diode at the lane's south or north edge left the strict
    # deck's gates on lane1_in_sin[5] and [9] at 254.5 (signoff-build-9).
    # The lane's rounds keep release 1.0's placement, south or north, since
    # its memories have their pins on one long edge.
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set edge south
      set nearest [expr {$y - [$box yMin]}]
    } else {
      set edge north
      set nearest [expr {[$box yMax] - $y}]
    }
    if {$keep_placed} {
      foreach {side distance} [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}]] {
        if {$distance < $nearest} {
          set edge $side
          set nearest $distance
        }
      }
    }
    switch $edge {
      south {set y [expr {[$box yMin] - [$diode_master getHeight]}]}
      north {set y [$box yMax]}
      west {set x [expr {[$box xMin] - [$diode_master getWidth]}]}
      east {set x [$box xMax]}
    }
    # A diode beside an east or west edge stands in the row at the pin's height.
    if {$edge in {west east}} {
      foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] <= $y && $y < [$row_box yMax]} {
          set y [$row_box yMin]
          break
        }
      }
    }
  } else {
    lassign [$inst getLocation] x y
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  $diode setLocation $x $y

  # Take the orientation of the row that the diode stands in
  # Created in R0 in a flipped row, a diode that the incremental legalizer
  # leaves in place keeps its supply pins on the wrong rails (top-eco2 of
  # signoff-build-9: PSM-0069, antenna_eco_diode_5/VDD unconnected). A full
  # legalization, as at the lane, orients every cell by its row.
  set rows {}
  if {$keep_placed} {
    set rows [$block getRows]
  }
  foreach row $rows {
    set row_box [$row getBBox]
    if {[$row_box yMin] == $y} {
      $diode setOrient [$row getOrient]
      break
    }
  }
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  puts "ECO: diode $name on [$net getName] at [[$inst getMaster] getName] [$inst getName]/[[$iterm getMTerm] getName]"
  incr diodes
  incr number
}
if {$diodes < [dict size $gates]} {
  puts "ECO: [expr {[dict size $gates] - $diodes}] reported gate shapes share a pin or lie outside every cell"
}
puts "ECO: $diodes antenna diodes"
