# Flat timing across the hierarchy

set platform $::env(PLATFORM_DIR)
set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set sdc_file [file normalize $::env(FLAT_SDC)]
set reports [file normalize $::env(FLAT_REPORTS)]
set label "$top [file rootname [file tail $sdc_file]] $corner"
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C.lib _slow_1p08V_125C.lib}
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib _fast_1p32V_m55C.lib}
}

set failures 0
proc fail {text} {
  incr ::failures
  puts "FAIL $text"
}
proc stop {text} {
  puts "FAIL $text"
  puts "FLAT TIMING FAIL $::label"
  exit 1
}

# Check every input before reading any
if {![dict exists $corner_files $corner]} {
  stop "unknown corner $corner"
}
lassign [dict get $corner_files $corner] cell_lib macro_suffix
set libraries [concat $platform/lib/$cell_lib [glob -nocomplain $platform/lib/RM_IHPSG13_1P_*$macro_suffix]]
set netlists $::env(FLAT_NETLISTS)
set parasitics [list {} $::env(FLAT_SPEF)]
if {[info exists ::env(FLAT_BLOCK_SPEF)]} {
  lappend parasitics {*}$::env(FLAT_BLOCK_SPEF)
}
if {[llength $libraries] < 2} {
  stop "no memory view for the $corner corner in $platform/lib"
}
foreach file [concat $libraries $netlists $sdc_file [dict values $parasitics]] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}
file mkdir $reports
puts "Flat timing of $label"

# Read views and netlists, then link
foreach file $libraries {
  read_liberty $file
}
foreach file $netlists {
  read_verilog $file
}
if {[catch {link_design -no_black_boxes $top} message] || [catch {sta::network_leaf_instances}]} {
  stop "cannot link $top: modules or cells are missing (see the warnings above)"
}

# Count the leaf cells
# Linking without black boxes has already refused any cell without a timing view.
set leaves [llength [sta::network_leaf_instances]]
puts "Linked $top: $leaves leaf instances"

# Parasitics of the top and of every block copy
proc read_parasitics {} {
  foreach {path file} $::parasitics {
    if {$path eq ""} {
      read_spef $file
    } else {
      read_spef -path $path $file
    }
  }
}
foreach {path file} $parasitics {
  if {$path eq ""} continue
  set instance [sta::find_instance $path]
  if {$instance eq "NULL" || [$instance is_leaf]} {
    stop "$path is no block instance of $top"
  }
}
read_parasitics

# Check that every load is annotated
# The tree builder's dummy loads and unread inputs drive nothing, so their
# missing parasitics are no fault.
proc drives_loads {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return 1
  }
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    set loads [$edges has_next]
    $edges finish
    if {$loads} {
      return 1
    }
  }
  return 0
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set sections [regexp -all -inline {Found (\d+) (unannotated|partially unannotated) drivers} $annotation]
if {[llength $sections] != 6} {
  stop "cannot read the parasitic annotation report"
}
set section ""
set unannotated {}
set idle 0
foreach line [split $annotation \n] {
  if {[regexp {Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
  if {![regexp {^( *)(\S+)$} $line -> indent name]} continue
  if {$section eq "unannotated" && ![drives_loads $name]} {
    incr idle
  } elseif {$section eq "unannotated" || [string length $indent] > 1} {
    lappend unannotated $name
  }
}
set channel [open $reports/annotation.rpt w]
puts $channel $annotation
close $channel
if {[llength $unannotated]} {
  fail "[llength $unannotated] drivers or loads lack parasitics, for example [lrange $unannotated 0 4]"
} else {
  puts "Parasitics reach every load ($idle drivers without loads left out)"
}

# Read the constraints on the built tree
set ::clock_tree_built 1
if {[catch {uplevel #0 [list source $sdc_file]} message]} {
  stop "cannot read $sdc_file: $message"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# Report where the port delays count from
# In the flat design the mean arrival takes in the blocks' registers and
# memories too, which sign-off of each level leaves out, so port paths here
# can differ from sign-off's by the gap between the two means.
set blocks {}
set children [[sta::top_instance] child_iterator]
while {[$children has_next]} {
  set child [$children next]
  if {![$child is_leaf]} {
    lappend blocks [sta::get_full_name $child]
  }
}
$children finish
set arrivals {}
if {[info commands ::clock_arrival::latencies] ne ""} {
  set arrivals [::clock_arrival::latencies {}]
}
dict for {clock pins} $arrivals {
  set all {}
  set own {}
  dict for {pin corners} $pins {
    set time [lindex [dict values $corners] 0]
    lappend all $time
    set name [sta::get_full_name $pin]
    if {![llength [lmap path $blocks {if {![string match $path/* $name]} continue; set path}]]} {
      lappend own $time
    }
  }
  set line [format "Clock %s: mean arrival %.4f ns at %d register and memory clock pins" $clock \
    [expr {[tcl::mathop::+ {*}$all] / [llength $all] * 1e9}] [llength $all]]
  if {[llength $blocks] && [llength $own]} {
    append line [format ", %.4f ns at the %d outside the blocks" \
      [expr {[tcl::mathop::+ {*}$own] / [llength $own] * 1e9}] [llength $own]]
  }
  puts $line
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts "Ports of $clock count from $pin"
}

# Time as sign-off does
# The constraints' arrivals froze each net's reduced load model, so the
# parasitics are read again to time the final loads.
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics

# Check the derates that the constraints set
# The timer writes one line for all kinds of delay when they share a derate.
write_sdc -no_timestamp $reports/effective.sdc
set channel [open $reports/effective.sdc]
set derates {}
foreach line [split [read $channel] \n] {
  if {![string match "set_timing_derate *" $line] || [string match {*\[*} $line]} continue
  set kinds [lsearch -all -inline -regexp $line {^-(cell_delay|net_delay)$}]
  if {![llength $kinds]} {
    set kinds {-cell_delay -net_delay}
  }
  foreach kind $kinds {
    foreach side [lsearch -all -inline -regexp $line {^-(early|late)$}] {
      dict set derates $kind$side [lindex $line end]
    }
  }
}
close $channel
foreach {key value} {-cell_delay-early 0.95 -cell_delay-late 1.05 -net_delay-early 0.95 -net_delay-late 1.05} {
  if {![dict exists $derates $key] || abs([dict get $derates $key] - $value) > 1e-6} {
    regexp {^-(\w+)-(\w+)$} $key -> kind side
    fail "the constraints give no $side $kind derate of $value"
  }
}
puts "Derates: [join [lmap {key value} $derates {format "%s %s" [string trimleft $key -] $value}] {, }]"

# Setup and hold
foreach {side word} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set failing 0
  foreach path [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 0.0] {
    incr failing [expr {[$path slack] < 0}]
  }
  set line [format "%s WNS %.4f ns TNS %.4f ns, %d endpoints failing" $word [expr {$worst * 1e9}] \
    [expr {$total * 1e9}] $failing]
  puts $line
  if {$worst < 0} {
    fail "$word slack is negative"
  }
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 4 > $reports/$word.rpt
  set ranked {}
  foreach path [sta::find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1] {
    lappend ranked [list [$path slack] [sta::get_full_name [$path pin]] \
      [sta::get_full_name [get_property $path startpoint]]]
  }
  foreach path [lrange [lsort -real -index 0 $ranked] 0 4] {
    lassign $path slack endpoint startpoint
    puts [format "  %9.4f  %s from %s" [expr {$slack * 1e9}] $endpoint $startpoint]
  }
}

if {$failures} {
  puts "FLAT TIMING FAIL $label ($failures failures; paths in $reports)"
  exit 1
}
puts "FLAT TIMING PASS $label"
