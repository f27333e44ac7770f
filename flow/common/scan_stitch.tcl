# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(40 * $dbu)}]

# Follow a clock pin back through gates and buffers to its port
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm ""
    foreach input {CLK A} {
      set candidate [$inst findITerm $input]
      if {$candidate ne "NULL"} {
        set iterm $candidate
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# Net on a pin, created when the pin is open
proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Collect the scan flops of each clock
set flops [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    utl::error FLW 911 "[$inst getName] has no clock from a port"
  }
  dict lappend flops $root $inst
}

# Split each clock's flops into chains along a serpentine through the core
set chain 0
set stitched 0
foreach {clock count} $::env(SCAN_CHAINS_BY_CLOCK) {
  if {![dict exists $flops $clock]} {
    utl::error FLW 912 "no scan flop on clock $clock"
  }
  set order {}
  foreach inst [dict get $flops $clock] {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend order [list $row $key $inst]
  }
  set order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $order]] {lindex $item 2}]
  dict unset flops $clock
  set total [llength $order]

  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set members [lrange $order $first $last]

    # Keep a synchronizer's first stage off the chain's end
    if {$::env(SCAN_NOT_LAST) ne ""} {
      for {set index [expr {[llength $members] - 1}]} {$index > 0} {incr index -1} {
        set matched 0
        foreach pattern $::env(SCAN_NOT_LAST) {
          if {[string match $pattern [[lindex $members $index] getName]]} {
            set matched 1
          }
        }
        if {!$matched} {
          break
        }
      }
      set tail [lindex $members $index]
      set members [lreplace $members $index $index]
      lappend members $tail
    }

    # Join scan_in, the flops in order and scan_out
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      utl::error FLW 913 "scan_in\[$chain\] or scan_out\[$chain\] port not found"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_$chain"]
      $scan_in connect $net
    }
    foreach inst $members {
      [$inst findITerm SCD] connect $net
      set net [pin_net [$inst findITerm Q] "[$inst getName]_scan_q"]
    }

    # Append a hardened block's chain where one is named for this chain
    # SCAN_TAILS holds an instance and its chain number for each port chain.
    if {[info exists ::env(SCAN_TAILS)] && [llength $::env(SCAN_TAILS)] > 2 * $chain} {
      lassign [lrange $::env(SCAN_TAILS) [expr {2 * $chain}] [expr {2 * $chain + 1}]] tail_name tail_chain
      set tail [$block findInst $tail_name]
      if {$tail eq "NULL"} {
        utl::error FLW 915 "scan tail $tail_name not found"
      }
      set tail_in [$tail findITerm "scan_in\[$tail_chain\]"]
      set tail_out [$tail findITerm "scan_out\[$tail_chain\]"]
      $tail_in disconnect
      $tail_in connect $net
      set net [pin_net $tail_out "${tail_name}_scan_out_$tail_chain"]
      puts "Scan chain $chain continues through $tail_name chain $tail_chain"
    }

    # Move scan_out off its tie cell onto the last flop
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
      $scan_out disconnect
      set loads 0
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0 && [llength [$old getBTerms]] == 0} {
        foreach iterm [$old getITerms] {
          set driver [$iterm getInst]
          if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
          }
        }
        odb::dbNet_destroy $old
      }
    }
    $scan_out connect $net

    puts "Scan chain $chain on $clock: [llength $members] flops, [[lindex $members 0] getName] to [[lindex $members end] getName]"
    incr stitched [llength $members]
    incr chain
  }
}

# Every scan flop must be on a chain
if {[dict size $flops] > 0} {
  utl::error FLW 914 "scan flops on clocks without chains: [dict keys $flops]"
}
puts "Scan stitch: $chain chains, $stitched flops"
