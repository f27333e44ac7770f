# Region membership of added cells

set block [ord::get_db_block]

# Remove tie cells that drive nothing
# The scan stitch takes each lane's scan input off the tie cell that held it
# low, and that tie cell stands at the lane's edge, outside every row.
set removed 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "Regions: $removed unloaded tie cells removed"

# Add every ungrouped cell to the nearest region
# Repair adds buffers and resizes cells outside any group. The legalizer keeps
# them out of the fenced bands, which fill the spine's rows, so each joins the
# band that it stands in or is nearest to.
set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
      set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
      if {$best eq "" || $dx + $dy < [lindex $best 0]} {
        set best [list [expr {$dx + $dy}] $region]
      }
    }
  }
  if {$best ne ""} {
    [lindex [[lindex $best 1] getGroups] 0] addInst $inst
    incr joined
  }
}
puts "Regions: $joined added cells joined the nearest region"
