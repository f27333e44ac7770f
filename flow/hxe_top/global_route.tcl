# Top global routing set-up

source $::env(PROJECT_DIR)/flow/hxe_top/fastroute.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set halo [expr {round(2.5 * $dbu)}]
set ::lane_diodes 0

# Place one diode at a point and join it to a net
proc add_diode {net x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $::diode_master "lane_diode_$::lane_diodes"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr ::lane_diodes
}

# Protect every net across a lane's edge
# The lanes' abstracts carry no antenna figures, so the router and
# check_antennas cannot see a lane's gates or its drivers. Each lane input
# gets a diode beside its pin, in the spine, and each top gate that a lane
# output drives gets one beside the gate.
set lane_inputs 0
set lane_loads 0
foreach lane [$block getInsts] {
  if {![[$lane getMaster] isBlock]} {
    continue
  }
  set west_column [expr {[$lane getOrient] eq "R0"}]
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {$west_column} {
        set x [expr {$x + $halo}]
      } else {
        set x [expr {$x - $halo - [$::diode_master getWidth]}]
      }
      add_diode $net $x $y
      incr lane_inputs
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      lassign [$inst getLocation] x y
      add_diode $net [expr {$x + [[$inst getMaster] getWidth]}] $y
      incr lane_loads
    }
  }
}
puts "Antenna diodes: $lane_inputs beside lane inputs, $lane_loads beside gates that lanes drive"

# Join the diodes' supplies and legalize
global_connect
detailed_placement
check_placement -verbose
