# Spine placement regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(3.78 * $dbu)}]
set site_width [expr {round(0.48 * $dbu)}]
# One density for every band, or one each for the foot, the queue and the middle
set densities $::env(TOP_REGION_DENSITY)
if {[llength $densities] == 1} {
  set densities [lrepeat 3 $densities]
}
lassign $densities foot_density queue_density middle_density

# Find the spine between the west and east lanes' pin edges
# The rows stop 2 um short of each lane, and so do the regions.
lassign $::env(TOP_LANES) south_west north_west south_east north_east
set halo [expr {round(2.0 * $dbu)}]
set spine_left [expr {[[[$block findInst $south_west] getBBox] xMax] + $halo}]
set spine_right [expr {[[[$block findInst $south_east] getBBox] xMin] - $halo}]
set spine_left [expr {(($spine_left + $site_width - 1) / $site_width) * $site_width}]
set spine_right [expr {($spine_right / $site_width) * $site_width}]
set spine_width [expr {$spine_right - $spine_left}]
set channel_middle [expr {([[[$block findInst $south_west] getBBox] yMax] + \
  [[[$block findInst $north_west] getBBox] yMin]) / 2}]

# Remove the channel blockages
# They have already cut the rows out of the channels between south and north
# lanes, and the placer would count their area as fixed inside every region.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Buffer the ports before the regions are filled
# The flow would buffer them after this step, outside every region, so
# DONT_BUFFER_PORTS is set and the buffers are made here to join the foot.
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports

# Instances of the named modules, and their area
proc region_members {patterns} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
        break
      }
    }
  }
  return $members
}

proc members_area {members} {
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

# Fence a list of instances into a band of the spine
proc fence {name members left bottom right top} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "Region %s: %d instances, %.0f um2, x %.2f to %.2f, y %.2f to %.2f" $name \
    [llength $members] [expr {[members_area $members] / $dbu / $dbu}] \
    [expr {$left / double($dbu)}] [expr {$right / double($dbu)}] \
    [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}]]
}

# Collect the foot of the spine: pin registers, port buffers, AXI and clock
# crossing, register file, frame control, phase generator, stream split and
# status counters
set foot [region_members {
  u_pixel_pins/* u_core_reset/* u_core_reset_delay/* u_axi_reset/* u_axi_slave/* u_regfile/* u_shadow/*
  u_frame_ctrl/* u_phase_gen/* u_stream_split/* u_*_counter/*
}]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match input* [$inst getName]] || [string match output* [$inst getName]]} {
      lappend foot $inst
    }
  }
}

# Collect the result queue, which stands between the refinement and the pins
set queue [region_members {u_result_queue/*}]

# Collect the middle: the north lanes' register stages, drain gather and refinement
set middle [region_members {u_spine1/* u_spine3/* u_drain_gather/* u_refine/*}]

# Height of a band that holds the members at the region density
proc band_height {members width density row_height} {
  set height [expr {[members_area $members] / $density / $width}]
  return [expr {int(ceil($height / $row_height)) * $row_height}]
}

# Stack the foot and the queue on the south edge and centre the middle on the
# channel between south and north lanes, as far as the lower bands leave room
set foot_bottom [$core yMin]
set foot_top [expr {$foot_bottom + [band_height $foot $spine_width $foot_density $row_height]}]
set queue_top [expr {$foot_top + [band_height $queue $spine_width $queue_density $row_height]}]
set middle_height [band_height $middle $spine_width $middle_density $row_height]
set middle_bottom [expr {max($queue_top, $channel_middle - $middle_height / 2)}]
set middle_bottom [expr {$foot_bottom + (($middle_bottom - $foot_bottom) / $row_height) * $row_height}]
set middle_top [expr {$middle_bottom + $middle_height}]
if {$middle_top > [$core yMax]} {
  utl::error FLW 941 "the spine has no room for its regions at densities $densities"
}
fence spine_foot $foot $spine_left $foot_bottom $spine_right $foot_top
fence spine_queue $queue $spine_left $foot_top $spine_right $queue_top
fence spine_middle $middle $spine_left $middle_bottom $spine_right $middle_top
