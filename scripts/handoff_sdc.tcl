# Hand-off constraints in a plain OpenSTA session

set top $::env(SDC_TOP)
set sdc_file $::env(SDC_FILE)
set label "$top [file rootname [file tail $sdc_file]] $::env(SDC_CORNER)"
proc stop {text} {
  puts "FAIL $text"
  puts "SDC FAIL $::label"
  exit 1
}
foreach file [concat $::env(SDC_LIBS) $::env(SDC_NETLIST) $::env(SDC_SPEF) $sdc_file] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

# Link the hand-off netlist with the kit's and the hand-off's Liberty
foreach file $::env(SDC_LIBS) {
  read_liberty $file
}
read_verilog $::env(SDC_NETLIST)
if {[catch {link_design -no_black_boxes $top} message]} {
  stop "cannot link $top: $message"
}
read_spef $::env(SDC_SPEF)

# List every command, in every namespace
proc commands {{namespace ::}} {
  set found [info commands ${namespace}::*]
  foreach child [namespace children $namespace] {
    lappend found {*}[commands $child]
  }
  return $found
}

# Read the constraints with nothing else let in
# The first entry is this script's own source of the file. Any later one,
# and any command that plain OpenSTA lacks, stops the read, because a chip
# team's session has neither the files nor the procedures.
set entries 0
proc refuse {call operation} {
  if {[incr ::entries] > 1} {
    error "the constraints load another file: $call"
  }
}
set known [commands]
foreach command {source read_sdc include load package} {
  trace add execution $command enter refuse
}
if {[info commands unknown] ne ""} {
  rename unknown plain_unknown
}
proc unknown {args} {
  error "[lindex $args 0] is not a command of OpenSTA"
}
set failed [catch {uplevel #0 [list source $sdc_file]} message]
rename unknown {}
if {[info commands plain_unknown] ne ""} {
  rename plain_unknown unknown
}
foreach command {source read_sdc include load package} {
  trace remove execution $command enter refuse
}
if {$failed} {
  stop "cannot read [file tail $sdc_file]: $message"
}
# The timer names each object that a command returns after its address.
set added {}
foreach command [commands] {
  if {$command ni $known && ![regexp {^::_[0-9a-f]+_p_\w+$} $command]} {
    lappend added $command
  }
}
if {[llength $added]} {
  stop "[file tail $sdc_file] defines commands of its own: [lrange $added 0 4]"
}
puts "ok   [file tail $sdc_file] read alone, with no file or command from outside OpenSTA"

# Check that every port delay counts from a register clock pin
set written [file join $::env(SDC_OUT) [file rootname [file tail $sdc_file]]_$::env(SDC_CORNER)_effective.sdc]
write_sdc -no_timestamp $written
set delays 0
set bare {}
set channel [open $written]
foreach line [split [read $channel] \n] {
  if {![regexp {^set_(input|output)_delay } $line]} continue
  incr delays
  if {![string match "*-reference_pin*" $line]} {
    lappend bare [lindex $line end]
  }
}
close $channel
if {!$delays} {
  stop "[file tail $sdc_file] sets no port delay"
}
if {[llength $bare]} {
  stop "[llength $bare] of $delays port delays have no reference pin, such as [lindex $bare 0]"
}
puts "ok   $delays port delays, each against a register clock pin"

# Time as sign-off does
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Report the worst slack of each kind of check, and of each port's paths
# Each endpoint counts with its worst path alone, as in sign-off's timing
# table, so a port that no endpoint's worst path starts from is not listed.
# Every endpoint's worst slack goes to a file, so that a port listed on one
# side only can be compared at its endpoint.
set ends_file [file join $::env(SDC_OUT) "ends_[string map {" " _} $label].tsv"]
set ends_channel [open $ends_file w]
foreach side {max min} {
  set worst {}
  set ports {}
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000] {
    set role [string map {" " _} [$end check_role]]
    set slack [$end slack]
    if {![dict exists $worst $role] || $slack < [dict get $worst $role]} {
      dict set worst $role $slack
    }
    set pin [$end pin]
    set start [get_property $end startpoint]
    puts $ends_channel [format "%s\t%s\t%.6f\t%s" $side [get_full_name $pin] [expr {$slack * 1e9}] \
      [get_full_name $start]]
    if {[$pin is_top_level_port]} {
      set port [get_full_name $pin]
    } elseif {[$start is_top_level_port]} {
      set port [get_full_name $start]
    } else {
      continue
    }
    if {![dict exists $ports $port] || $slack < [lindex [dict get $ports $port] 0]} {
      dict set ports $port [list $slack [get_full_name $pin]]
    }
  }
  dict for {role slack} $worst {
    puts [format "SLACK %s %s %.6f" $side $role [expr {$slack * 1e9}]]
  }
  dict for {port entry} $ports {
    lassign $entry slack pin
    puts [format "PORT %s %s %.6f %s" $side $port [expr {$slack * 1e9}] $pin]
  }
  puts [format "WORST %s %.6f" $side [expr {[sta::worst_slack_cmd $side] * 1e9}]]

  # Give the worst path from each data input, whether or not it is the worst at its endpoint
  foreach port [all_inputs -no_clocks] {
    set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      continue
    }
    set path [lindex $paths 0]
    puts [format "FROM %s %s %.6f %s" $side [get_full_name $port] [expr {[$path slack] * 1e9}] \
      [get_full_name [$path pin]]]
  }
}
close $ends_channel
puts "SDC DONE $label"
