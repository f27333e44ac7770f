# Flow checks on a placed database

proc verdict {status text} {
  utl::report "CHECK $status $text"
}

# Read views and the database
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the mode's constraints between markers for the log parser
utl::report "SDC_READ_BEGIN $::env(CHECK_SDC)"
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  verdict FAIL "sdc: read_sdc stopped: $message"
}
utl::report "SDC_READ_END"

# Report unconstrained endpoints and other setup faults
utl::report "CHECK_SETUP_BEGIN"
check_setup -verbose
utl::report "CHECK_SETUP_END"

# Check that every macro is placed, on the grid, inside the core and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    verdict FAIL "macro: $name is not placed"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    verdict FAIL "macro: $name at ($x $y) is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    verdict FAIL "macro: $name lies outside the core"
  }
  foreach other $macros {
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      verdict FAIL "macro: $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
verdict INFO "macro: [llength $macros] macros checked"

# Check the placement of every cell
if {[catch {check_placement -verbose} message]} {
  verdict FAIL "placement: check_placement: $message"
} else {
  verdict INFO "placement: check_placement is clean"
}

# Check that every supply pin is on a supply net
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      incr open_pins
      if {$open_pins <= 10} {
        verdict FAIL "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
if {$open_pins > 10} {
  verdict FAIL "supply: [expr {$open_pins - 10}] more supply pins are not on a supply net"
}

# Check that each supply net's grid reaches every pin on it
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[catch {check_power_grid -net [$net getName]} message]} {
    verdict FAIL "supply: check_power_grid on [$net getName]: $message"
  } else {
    verdict INFO "supply: [$net getName] grid connects every pin"
  }
}
utl::report "CHECK_DONE"
