# Reference registers of the port budgets

set root [pwd]
set corners {slow fast}
foreach corner $corners {
  foreach file [concat $::env(REFERENCE_LIBS_$corner) $::env(REFERENCE_SPEF_$corner)] {
    if {![file readable $file]} {
      puts "FAIL cannot read $file"
      exit 1
    }
  }
}
if {![file readable $::env(REFERENCE_DB)] || ![file readable $::env(REFERENCE_SDC)]} {
  puts "FAIL cannot read $::env(REFERENCE_DB) or $::env(REFERENCE_SDC)"
  exit 1
}

# Load both timed corners
# The pin that at_mean_arrival picks with both corners loaded is the one
# nearest the mean at each of them.
define_corners {*}$corners
foreach corner $corners {
  foreach file $::env(REFERENCE_LIBS_$corner) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(REFERENCE_DB)

# Read each corner's extraction with its own divider
foreach corner $corners {
  set spef $::env(REFERENCE_SPEF_$corner)
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}

# Source the project's constraints on the built tree
set ::clock_tree_built 1
if {[catch {uplevel #0 [list source $::env(REFERENCE_SDC)]} message]} {
  puts "FAIL cannot read $::env(REFERENCE_SDC): $message"
  exit 1
}
cd $root

# Report each clock's reference pin and arrivals
# The mean comes first, because it brings the arrivals up to date after the
# constraints' exceptions, and the pin's own arrival is read from them.
set found 0
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $key -> clock name
  set pin $::clock_arrival::chosen($key)
  set means [lmap corner $corners { mean_clock_arrival $clock $corner }]
  set own [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
  set line "REFERENCE $clock $name"
  foreach corner $corners mean $means {
    set time [sta::time_sta_ui [dict get $own $corner]]
    append line [format " %s %.6f %.6f" $corner $mean $time]
  }
  puts $line
  incr found
}
if {!$found} {
  puts "FAIL the constraints chose no reference pin"
  exit 1
}
puts "REFERENCE DONE"
