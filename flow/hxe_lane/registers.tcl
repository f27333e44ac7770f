# Lane read registers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {round(3.78 * $dbu)}]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
source $::env(PROJECT_DIR)/flow/hxe_lane/column.tcl
set macro_width [[[lindex $column 0] getMaster] getWidth]
set halo_pins [expr {round($::env(LANE_HALO_PINS) * $dbu)}]
set halo_side [expr {round($::env(LANE_HALO_SIDE) * $dbu)}]

# Place each bank's read registers in the rows next to its pins
# A register that takes read data straight from DOUT is packed into the nearest
# rows beyond the halo, as close as it fits under its pin, and held there, so
# the read path keeps no wire beyond those rows. The registers that drive DIN,
# the address and the enables stay free: the macro's setup on those pins leaves
# slack for the wire, and the wire helps their hold.
set sites [$block getRows]
set site_width [[[lindex $sites 0] getSite] getWidth]
set macro_right [expr {$core_left + $macro_width}]
set band_rows $::env(LANE_BAND_ROWS)
set band [expr {$band_rows * $row_height}]
set placed_registers {}
foreach bank {0 1} {
  set low [lindex $column [expr {2 * $bank}]]
  set high [lindex $column [expr {2 * $bank + 1}]]
  set channel_bottom [[$low getBBox] yMax]
  set channel_top [[$high getBBox] yMin]

  foreach macro [list $low $high] {
    # Rows of the band, nearest to the pins first
    if {$macro eq $low} {
      set first [on_row [expr {$channel_bottom + $halo_pins + $row_height - 1}]]
      set step $row_height
    } else {
      set first [expr {[on_row [expr {$channel_top - $halo_pins}]] - $row_height}]
      set step [expr {-$row_height}]
    }
    set band_ys {}
    for {set k 0} {$k < $band_rows} {incr k} {
      lappend band_ys [expr {$first + $k * $step}]
    }

    # Registers on this macro's read data pins, each under its pin
    set wanted {}
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
      foreach other [$net getITerms] {
        set inst [$other getInst]
        set name [$inst getName]
        if {$inst ne $macro && [$inst findITerm SCD] ne "NULL" && ![dict exists $placed_registers $name]} {
          dict set placed_registers $name $inst
          lappend wanted [list $pin_x $inst]
        }
      }
    }

    # Pack them along the rows, each at the free place nearest its pin
    set taken [lrepeat $band_rows {}]
    foreach item [lsort -integer -index 0 $wanted] {
      lassign $item pin_x inst
      set width [[$inst getMaster] getWidth]
      set target [expr {min(max($pin_x - $width / 2, $core_left), $macro_right - $width)}]
      set best ""
      for {set k 0} {$k < $band_rows} {incr k} {
        set candidates [list $target]
        foreach span [lindex $taken $k] {
          lappend candidates [lindex $span 1] [expr {[lindex $span 0] - $width}]
        }
        foreach x $candidates {
          set x [expr {$core_left + (($x - $core_left) / $site_width) * $site_width}]
          if {$x < $core_left || $x + $width > $macro_right} {
            continue
          }
          set free 1
          foreach span [lindex $taken $k] {
            if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
              set free 0
              break
            }
          }
          if {!$free} {
            continue
          }
          set cost [expr {abs($x - $target) + $k * $row_height}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $k $x]
          }
        }
      }
      if {$best eq ""} {
        utl::error FLW 925 "no room for [$inst getName] in the rows by [$macro getName]; raise LANE_BAND_ROWS"
      }
      lassign $best cost k x
      set y [lindex $band_ys $k]
      set row_orient R0
      foreach row $sites {
        if {[[$row getBBox] yMin] == $y} {
          set row_orient [$row getOrient]
        }
      }
      $inst setOrient $row_orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set spans [lindex $taken $k]
      lappend spans [list $x [expr {$x + $width}]]
      lset taken $k $spans
    }
    puts "Bank $bank, [$macro getName]: [llength $wanted] read registers placed in $band_rows rows"
  }

  # Keep other logic out of the channel between the register rows
  set blockage [odb::dbBlockage_create $block $core_left [expr {$channel_bottom + $halo_pins + $band}] \
    [expr {$macro_right + $halo_side}] [expr {$channel_top - $halo_pins - $band}]]
  $blockage setSoft
}
