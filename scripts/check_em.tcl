# Supply shapes for the electromigration check

if {[info exists ::env(EM_DB)] && $::env(EM_DB) ne ""} {
  read_db $::env(EM_DB)
} else {
  foreach lef $::env(EM_LEFS) {
    read_lef $lef
  }
  read_def $::env(EM_DEF)
}
set block [ord::get_db_block]
set out [open $::env(EM_SHAPES) w]
puts $out "units [$block getDbUnitsPerMicron]"

# Map a master's box into the die by the instance's orientation and origin
proc place_box {orient origin box} {
  lassign $origin x y
  set corners {}
  foreach {px py} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    switch $orient {
      R0 { lappend corners [expr {$px + $x}] [expr {$py + $y}] }
      MX { lappend corners [expr {$px + $x}] [expr {$y - $py}] }
      MY { lappend corners [expr {$x - $px}] [expr {$py + $y}] }
      R180 { lappend corners [expr {$x - $px}] [expr {$y - $py}] }
      R90 { lappend corners [expr {$x - $py}] [expr {$px + $y}] }
      R270 { lappend corners [expr {$py + $x}] [expr {$y - $px}] }
      MXR90 { lappend corners [expr {$py + $x}] [expr {$px + $y}] }
      MYR90 { lappend corners [expr {$x - $py}] [expr {$y - $px}] }
    }
  }
  lassign $corners x0 y0 x1 y1
  return [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]
  set counts [dict create wire 0 via 0 pin 0 cell 0]

  # Write straps, rails and via arrays
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts $out "wire $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        dict incr counts wire
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lassign [$box getViaXY] x y
      set cut_layer ""
      set cuts 0
      set footprint {}
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        set rect [list [expr {[$shape xMin] + $x}] [expr {[$shape yMin] + $y}] \
          [expr {[$shape xMax] + $x}] [expr {[$shape yMax] + $y}]]
        if {[$layer getType] eq "CUT"} {
          set cut_layer [$layer getName]
          incr cuts
        } else {
          puts $out "wire $name [$layer getName] [join $rect]"
        }
        if {![llength $footprint]} {
          set footprint $rect
        }
        lassign $footprint x0 y0 x1 y1
        lassign $rect u0 v0 u1 v1
        set footprint [list [expr {min($x0, $u0)}] [expr {min($y0, $v0)}] [expr {max($x1, $u1)}] [expr {max($y1, $v1)}]]
      }
      puts $out "via $name [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $cut_layer $cuts [join $footprint]"
      dict incr counts via
    }
  }

  # Write pins of cells, macros and blocks
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isPlaced]} continue
    set orient [$inst getOrient]
    set origin [$inst getOrigin]
    set shapes 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        puts $out "pin $name [$layer getName] [join [place_box $orient $origin $box]]"
        incr shapes
      }
    }
    if {$shapes} {
      dict incr counts pin $shapes
      dict incr counts cell
    }
  }

  # Write the net's own pins
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $out "pin $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        dict incr counts pin
      }
    }
  }
  puts "$name: [dict get $counts wire] wire shapes, [dict get $counts via] vias, [dict get $counts pin] pin shapes\
    of [dict get $counts cell] cells"
}
close $out
puts "EM_SHAPES_DONE"
