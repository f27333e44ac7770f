# Closing round on a routed database

set platform $::env(PLATFORM_DIR)
set parasitics $::env(ECO_PARASITICS)
set reports $::env(ECO_REPORTS)

# Read both corners, the routed block and sign-off's extracted parasitics
# Sign-off extracts at maximum RC for the slow corner, which the flow's own
# estimate does not, so this round repairs against its parasitics.
set corners {slow fast}
set kit_lib [expr {[info exists ::env(ECO_KIT_LIB)] ? $::env(ECO_KIT_LIB) : ""}]
if {$kit_lib ne ""} {
  lappend corners kit
}
define_corners {*}$corners
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}

# Add the kit's slow cell Liberty as a third corner, where the round asks for it
# The kit's revision puts larger input capacitances on most cells than the
# platform's, which sign-off reads, and long paths lose 3 to 4% of their
# delay in it. The corner takes the slow corner's parasitics.
if {$kit_lib ne ""} {
  read_liberty -corner kit $kit_lib
  foreach lib $::env(ECO_SLOW_LIBS) {
    read_liberty -corner kit $lib
  }
  puts "ECO: corner kit from $kit_lib"
}
read_db $::env(ECO_IN)

# Read the cut resistances of the technology LEF for the extraction
# The database holds the platform's estimate settings instead, a tenth of them.
set cuts {}
set input [open $platform/lef/sg13g2_tech.lef r]
set layer ""
foreach line [split [read $input] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*TYPE\s+CUT} $line] && $layer ne ""} {
    dict set cuts $layer ""
  } elseif {[regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms] && [dict exists $cuts $layer] && [dict get $cuts $layer] eq ""} {
    dict set cuts $layer $ohms
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  }
}
close $input
dict for {layer ohms} $cuts {
  if {$ohms eq "" || [[ord::get_db_tech] findLayer $layer] eq "NULL"} {
    utl::error FLW 943 "no resistance for cut layer $layer in the technology LEF"
  }
}
puts "ECO: cut resistances $cuts"

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PROJECT_DIR)/flow/common/free_test_pins.tcl
source $platform/setRC.tcl

# Scale the signal wire capacitance of the estimate, where the round asks for it
# A net that the resizer changes loses its extracted parasitics and is
# estimated from placement. On lane-eco-5 that estimate lay below sign-off's
# extraction by 13% over all nets above 10 fF and by 43% at the 90th
# percentile, so a pin swap made a 567 um net read 40 fF lighter and the
# round took a -0.195 ns path for met that routed at -0.263 ns.
if {[info exists ::env(ECO_WIRE_SCALE)] && $::env(ECO_WIRE_SCALE) ne ""} {
  set scene [sta::find_scene slow]
  set_wire_rc -signal -resistance [expr {[est::wire_signal_resistance $scene] * 1e-9}] \
    -capacitance [expr {[est::wire_signal_capacitance $scene] * 1e6 * $::env(ECO_WIRE_SCALE)}]
  puts "ECO: signal wire capacitance scaled by $::env(ECO_WIRE_SCALE)"
}

# Record every net's pins, their cells and their places
# A resized cell keeps its name and place, but its pins' shapes move, so its
# nets must be routed again too.
set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] {*}[$inst getLocation]]
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
  }
}

# Record every cell's master and place, to find the cells that a repair adds or resizes
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}
set ::cells_before [cell_places]

# Take the fill out before any parasitics are set
# Removed once they stood, the fillers left the estimator with changed nets
# that it had not updated, and the first repair stopped (EST-0104).
remove_fillers

# Add diodes at the gates that the strict antenna deck found on the round's input
# They go in before any parasitics are set, because a diode joined to a net
# that already had them stopped the next repair (EST-0104).
if {[info exists ::env(ECO_ANTENNA_REPORT)] && $::env(ECO_ANTENNA_REPORT) ne ""} {
  source $::env(PROJECT_DIR)/flow/common/antenna_diodes.tcl
}

# Estimate every net from placement before the extracted parasitics replace them
# The resizer then estimates the nets that it makes or changes. Without an
# estimate it saw no wire on them, and top-eco-2 left two new buffers over
# the capacitance limit once they were routed.
estimate_parasitics -placement
read_spef -corner slow $parasitics/slow_1p08V_125C.spef
read_spef -corner fast $parasitics/fast_1p32V_m40C.spef
if {"kit" in $corners} {
  read_spef -corner kit $parasitics/slow_1p08V_125C.spef
}
set_dont_use $::env(DONT_USE_CELLS)

# Worst setup slack of each slow corner, with the test ports held
proc corner_setup {corners test_ports} {
  set_case_analysis 0 $test_ports
  set slacks {}
  foreach corner [lsearch -all -inline -not $corners fast] {
    set paths [find_timing_paths -scenes $corner -path_delay max -group_path_count 1 -sort_by_slack]
    lappend slacks $corner [format %.3f [get_property [lindex $paths 0] slack]]
  }
  unset_case_analysis $test_ports
  return $slacks
}

# Report the misses before the round, setup with the test ports held
puts "ECO: before"
set test_ports [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_ports
report_worst_slack -max
report_tns
unset_case_analysis $test_ports
report_worst_slack -min
puts "ECO: setup by corner [corner_setup $corners $test_ports]"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Buffer every switching port that meets logic directly, where the round asks for it
# The scan stitch joins the scan ports after the port buffers are made, so
# their nets reach a flop or a lane with no buffer between. Each such port
# gets a buffer of its own beside its pin, which alone joins the port.
if {[info exists ::env(ECO_BUFFER_PORTS)] && $::env(ECO_BUFFER_PORTS) eq "1"} {
  set dbu [$block getDbUnitsPerMicron]
  set port_master [[ord::get_db] findMaster sg13g2_buf_2]
  set port_buffers 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set direct 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![regexp {^sg13g2_(buf_|dlygate|antenna|tiehi|tielo)} [$master getName]]} {
        set direct 1
      }
    }
    if {!$direct} {
      continue
    }
    set name [$bterm getName]
    lassign [$bterm getFirstPinLocation] found x y
    # Buffer an input with the resizer, which keeps the port on its own net
    # and moves the loads. An input rewired by hand left the port on a new
    # net and its old net, named after it, inside, so the written netlist
    # joined the port to that net as well.
    if {[$bterm getIoType] eq "INPUT"} {
      insert_buffer -buffer_cell [$port_master getName] -net [$net getName] -buffer_name "port_buffer_$port_buffers" \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 5.0}]]
      puts "ECO: port buffer on $name"
      incr port_buffers
      continue
    }
    set buffer [odb::dbInst_create $block $port_master "port_buffer_$port_buffers"]
    set port_net [odb::dbNet_create $block "port_net_$port_buffers"]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
    $buffer setLocation $x [expr {$y + 5 * $dbu}]
    $buffer setPlacementStatus PLACED
    puts "ECO: port buffer on $name"
    incr port_buffers
  }
  puts "ECO: $port_buffers port buffers"
}

# Trim the clock stages where the level asks for it
if {[info exists ::env(ECO_CLOCK_TCL)] && $::env(ECO_CLOCK_TCL) ne ""} {
  source $::env(ECO_CLOCK_TCL)
}

# Take out runs of three or more resizer buffers strung in series
# Earlier setup repairs left such runs in front of single loads, which cost
# far more delay than they save once routed. On top-eco-2, 21 in a row held
# the refinement unit's product path at -0.013 ns; without them its
# placement estimate had 2.5 ns to spare. The setup repair below buffers
# the paths again where they need it.
set next_buffer [dict create]
set has_previous [dict create]
foreach inst [$block getInsts] {
  if {![string match *rebuffer* [$inst getName]] || ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL" || [llength [$output getITerms]] != 2 || [llength [$output getBTerms]] != 0} {
    continue
  }
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if {$load ne $inst && [string match *rebuffer* [$load getName]] && [regexp {^sg13g2_buf_} [[$load getMaster] getName]]} {
      dict set next_buffer [$inst getName] [$load getName]
      dict set has_previous [$load getName] 1
    }
  }
}
set chained {}
dict for {head next} $next_buffer {
  if {[dict exists $has_previous $head]} {
    continue
  }
  set run [list $head]
  while {[dict exists $next_buffer [lindex $run end]]} {
    lappend run [dict get $next_buffer [lindex $run end]]
  }
  if {[llength $run] >= 3} {
    puts "ECO: [llength $run] buffers in series from [lindex $run 0]"
    lappend chained {*}$run
  }
}
# Call remove_buffers only with names, since with none it removes every buffer
if {[llength $chained]} {
  remove_buffers {*}$chained
}
puts "ECO: [llength $chained] buffers in series removed"

# Repair slew and capacitance, then setup, then hold
# Setup is repaired after the electrical fixes and ahead of hold, because
# lane-repair-1 lost 0.42 ns of setup to a round without it.
source $::env(ECO_FASTROUTE)
set incremental [expr {$::env(ECO_GLOBAL_ROUTE) eq "incremental"}]
if {$incremental} {
  global_route -start_incremental
}
set margins $::env(ECO_MARGINS)
repair_design -slew_margin [dict get $margins slew] -cap_margin [dict get $margins slew] -max_utilization $::env(ECO_MAX_UTILIZATION)

# Repair setup with the test ports held as in the functional mode, and hold
# with them free
# Free, test_mode reaches the lanes' resets through the synchronizers' bypass
# at the core clock, a path that no mode times, and top-eco-8 chased it.
# A level can narrow the first repair too (ECO_REPAIR_ARGS).
set first_args [expr {[info exists ::env(ECO_REPAIR_ARGS)] ? $::env(ECO_REPAIR_ARGS) : ""}]
set_case_analysis 0 $test_ports
repair_timing -setup -setup_margin [dict get $margins setup] -repair_tns 100 {*}$first_args
unset_case_analysis $test_ports
repair_timing -hold -hold_margin [dict get $margins hold] -setup_margin [dict get $margins hold_setup]

# Legalize the cells that the repair added or resized, with their neighbours
# Where the spine is full, the incremental legalizer moves a new cell to the
# nearest free sites, however far. In signoff-build-12's second top round it
# put two new buffers 128 um from the divider path that they were to speed
# up, and each pass read that path worse once routed (-0.616, -0.626 and
# -0.685 ns). Here the cells within the given distance of a changed cell may
# move as well, so the legalizer can shift a few neighbours in their rows,
# and every other cell stays where it is.
proc make_room {distance} {
  set block [ord::get_db_block]
  set margin [expr {round($distance * [$block getDbUnitsPerMicron])}]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $::cells_before $name] || [dict get $::cells_before $name] ne $now} {
      if {[string match CORE* [[$inst getMaster] getType]] && ![$inst isFixed]} {
        lappend changed [$inst getBBox]
      }
    }
  }
  set locked {}
  set movable 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || ![string match CORE* [[$inst getMaster] getType]]} {
      continue
    }
    set box [$inst getBBox]
    set near 0
    foreach area $changed {
      if {[$box xMax] >= [$area xMin] - $margin && [$box xMin] <= [$area xMax] + $margin &&
          [$box yMax] >= [$area yMin] - $margin && [$box yMin] <= [$area yMax] + $margin} {
        set near 1
        break
      }
    }
    if {$near} {
      incr movable
    } else {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "ECO: [llength $changed] changed cells, $movable cells free to move within $distance um of them"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Legalize and route the cells and nets that the repair changed
proc place_and_route {before incremental reports} {
  set block [ord::get_db_block]

  # Legalize only the cells that are not legal where the level asks for it
  # Cells left in place keep their wires. At the top, a round that let every
  # cell move took the wires off 2,501 nets, and their global route did not
  # finish.
  set incremental_placement [expr {[info exists ::env(ECO_KEEP_PLACED)] && $::env(ECO_KEEP_PLACED) eq "1"}]
  set room [expr {[info exists ::env(ECO_ROOM)] && $::env(ECO_ROOM) ne "" ? $::env(ECO_ROOM) : 0}]
  if {$incremental_placement && $room > 0} {
    make_room $room
  } elseif {$incremental_placement} {
    detailed_placement -incremental
  } else {
    detailed_placement
  }

  # Flip cells that legalizing moved into a row of the other orientation
  # The incremental legalizer moves a cell across rows without flipping it,
  # and its supply pins then lie on the wrong rails (signoff-build-9's third
  # round: antenna_eco_diode_8 in MX in an R0 row, PSM-0069). A full
  # legalization orients every cell by its row.
  set row_orients [dict create]
  if {$incremental_placement} {
    foreach row [$block getRows] {
      dict set row_orients [[$row getBBox] yMin] [$row getOrient]
    }
  }
  set flips {R0 MX MX R0 MY R180 R180 MY}
  set flipped 0
  foreach inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {![dict exists $row_orients $y]} {
      continue
    }
    set orient [$inst getOrient]
    set upright [expr {$orient in {R0 MY}}]
    if {$upright != ([dict get $row_orients $y] eq "R0")} {
      $inst setOrient [dict get $flips $orient]
      $inst setLocation $x $y
      incr flipped
    }
  }
  puts "ECO: $flipped cells flipped to their rows' orientation"
  check_placement

  # Take the wires off every net whose pins changed or moved
  set rerouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend rerouted $name
    }
  }
  puts "ECO: [llength $rerouted] nets to route again"

  # Route the changed nets globally, or every net where the level asks for it
  if {$incremental} {
    global_route -end_incremental
  } else {
    global_route -allow_congestion -congestion_iterations 30
  }

  # Route the changed nets and repair antennas on them
  set route_args [list -droute_end_iter 64 -verbose 1 -output_drc $reports/eco_drc.rpt]
  detailed_route {*}$route_args
  set rounds 0
  while {[check_antennas] && $rounds < 4} {
    repair_antennas -allow_congestion
    detailed_route {*}$route_args
    incr rounds
  }
  if {[check_antennas]} {
    utl::error FLW 941 "antenna violations remain after $rounds repair rounds"
  }
  return $rerouted
}

# Extract the routed round and time it on its own parasitics
# The nets that the round changed were timed on the placement estimate, which
# read up to 40 fF light on long nets. The extraction uses the kit's rules and
# cut resistances, with the capacitance 12% above nominal at the slow corner
# and 12% below at the fast one, as sign-off's maximum and minimum RC.
# The copy is extracted in a session of its own, because the extractor
# rewrites every wire of the database that it reads as one path, and a later
# session's detailed router misreads those paths as non-orthogonal wires
# (DRT-1010 in the lane's second round of signoff-build-1).
proc extract_round {reports pass cuts} {
  foreach {layer resistance} $cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance $resistance
  }
  set copy $reports/eco_pass${pass}_extract.odb
  set nominal $reports/eco_pass${pass}_nominal.spef
  set log $reports/eco_pass${pass}_extract.log
  file delete -force $nominal
  write_db $copy
  set ::env(EXTRACT_DB) $copy
  set ::env(EXTRACT_CUTS) $cuts
  set ::env(EXTRACT_RULES) $::env(ECO_RCX_RULES)
  set ::env(EXTRACT_SPEF) $nominal
  set script $::env(PROJECT_DIR)/flow/common/extract.tcl
  if {[catch {exec [info nameofexecutable] -no_init -no_splash -exit -threads 4 $script >& $log}] || ![file exists $nominal] || [file size $nominal] == 0} {
    utl::error FLW 944 "extraction of pass $pass failed, see $log"
  }
  file delete $copy
  puts "ECO: pass $pass extracted in its own session, $log"
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set input [open $nominal r]
    set text [read $input]
    close $input
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
      utl::error FLW 942 "no capacitance unit in $nominal"
    }
    set file $reports/eco_pass${pass}_$corner.spef
    set output [open $file w]
    puts -nonewline $output $text
    close $output
    read_spef -corner $corner $file
    if {$corner eq "slow" && $::kit_lib ne ""} {
      read_spef -corner kit $file
    }
  }
}


# Wire capacitance of nets at the slow corner, in fF
proc wire_capacitance {names} {
  set scene [sta::find_scene slow]
  set total 0.0
  foreach name $names {
    set net [get_nets -quiet $name]
    if {$net ne ""} {
      set total [expr {$total + [$net wire_capacitance $scene max]}]
    }
  }
  return [expr {$total * 1e15}]
}

# Route, extract and time the round, and repair again on the extraction
# while it misses, at most ECO_PASSES times
# A level can ask the extraction for more than zero slack (ECO_ACCEPT).
set passes [expr {[info exists ::env(ECO_PASSES)] ? $::env(ECO_PASSES) : 2}]
set accept [expr {[info exists ::env(ECO_ACCEPT)] && $::env(ECO_ACCEPT) ne "" ? $::env(ECO_ACCEPT) : {setup 0 hold 0}}]
# A level can narrow the repair on the extraction. At the top, buffer removal
# on the extracted parasitics crashed the resizer (top-eco-8, signal 11).
set again_args [expr {[info exists ::env(ECO_REPAIR_AGAIN_ARGS)] ? $::env(ECO_REPAIR_AGAIN_ARGS) : ""}]
set pass 1
while {1} {
  set rerouted [place_and_route $before $incremental $reports]
  set estimated [wire_capacitance $rerouted]
  extract_round $reports $pass $cuts
  set extracted [wire_capacitance $rerouted]
  set_case_analysis 0 $test_ports
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  unset_case_analysis $test_ports
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "ECO: pass %d extracted, %d changed nets with %.0f fF of wire against %.0f fF estimated, setup %.3f ns (functional), hold %.3f ns" \
    $pass [llength $rerouted] $extracted $estimated $setup $hold]
  report_tns
  puts "ECO: pass $pass setup by corner [corner_setup $corners $test_ports]"
  if {($setup >= [dict get $accept setup] && $hold >= [dict get $accept hold]) || $pass >= $passes} {
    break
  }
  incr pass
  set before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set before [$net getName] [net_pins $net]
    }
  }
  set ::cells_before [cell_places]
  if {$incremental} {
    global_route -start_incremental
  }
  set_case_analysis 0 $test_ports
  repair_timing -setup -setup_margin [dict get $margins setup] -repair_tns 100 {*}$again_args
  unset_case_analysis $test_ports
  repair_timing -hold -hold_margin [dict get $margins hold] -setup_margin [dict get $margins hold_setup]
}

# Keep the last pass's extraction beside the round's database for its views
# The typical corner takes the nominal extraction.
set results [file dirname $::env(ECO_OUT)]
foreach {corner file} {slow slow fast fast typ nominal} {
  file copy -force $reports/eco_pass${pass}_$file.spef $results/6_final_$corner.spef
}

# Fill and join the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Report the round on its own extraction
puts "ECO: after"
set_case_analysis 0 $test_ports
report_worst_slack -max
unset_case_analysis $test_ports
report_worst_slack -min
puts "ECO: setup by corner [corner_setup $corners $test_ports]"
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $::env(ECO_OUT)
