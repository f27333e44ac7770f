# Lane memory column

# Find the four memories, south to north
# LANE_MACROS names them in column order: even low, even high, odd low, odd
# high. Names are matched without the netlist's escapes.
set column {}
foreach pattern $::env(LANE_MACROS) {
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [string match $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 921 "macro pattern $pattern matches [llength $found] macros, not one"
  }
  lappend column [lindex $found 0]
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != [llength $column]} {
  utl::error FLW 922 "$macro_count macros in the lane, [llength $column] in the column"
}

# Round a height down onto the rows
proc on_row {y} {
  upvar core_bottom bottom row_height pitch
  return [expr {$bottom + (($y - $bottom) / $pitch) * $pitch}]
}
