# Shared tie cells

# Give every few tied pins one tie cell
# The flow's own repair gives each tied pin a cell of its own. On the top that
# is about 6,100 cells and 44,000 um2, almost all on the reset pins of scan
# flip-flops without a reset, because the kit has no scan flip-flop without
# one. The loads are taken in name order, so each cell serves neighbours of
# one register and global placement puts it among them. Each new cell takes
# the hierarchy of its first load, so it joins that module's placement band. The flow's repair is
# skipped (SKIP_REPAIR_TIE_FANOUT), and this runs where it would have run.
set block [ord::get_db_block]
set tie_fanout $::env(TOP_TIE_FANOUT)
set shared 0
foreach {cell port} [concat $::env(TIEHI_CELL_AND_PORT) $::env(TIELO_CELL_AND_PORT)] {
  set master [[ord::get_db] findMaster $cell]
  set ties {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $master} {
      lappend ties $inst
    }
  }
  foreach tie $ties {
    set net [[$tie findITerm $port] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $tie} {
        lappend loads [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $iterm]
      }
    }
    set loads [lsort -index 0 $loads]

    # Move each further group of loads to a new cell
    for {set first $tie_fanout} {$first < [llength $loads]} {incr first $tie_fanout} {
      set prefix [file dirname [[[lindex $loads $first 1] getInst] getName]]
      set name [expr {$prefix eq "." ? "tie_shared_$shared" : "$prefix/tie_shared_$shared"}]
      set new_tie [odb::dbInst_create $block $master $name]
      set new_net [odb::dbNet_create $block tie_shared_net_$shared]
      [$new_tie findITerm $port] connect $new_net
      foreach load [lrange $loads $first [expr {$first + $tie_fanout - 1}]] {
        set iterm [lindex $load 1]
        $iterm disconnect
        $iterm connect $new_net
      }
      incr shared
    }
  }
}

# Report the tie cells
set tie_cells 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    incr tie_cells
  }
}
puts "Ties: $shared cells added, $tie_cells tie cells of at most $tie_fanout pins each"
