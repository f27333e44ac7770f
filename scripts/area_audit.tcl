# Top area by module instance

# Run the netlist stage under sta first, because it leaves its figures and the
# netlist's instance names in AUDIT_WORK for the placed stage under openroad.
set stage $::env(AUDIT_STAGE)
set work $::env(AUDIT_WORK)
set table_file $::env(AUDIT_TABLE)
file mkdir $work

# Name the top instance that holds a leaf instance, or "" for the top's own cells
proc owner {name} {
  set cut [string first / $name]
  if {$cut < 0} {
    return ""
  }
  return [string range $name 0 [expr {$cut - 1}]]
}

# Print the table and write it as a reST list-table
proc write_table {rows placed source} {
  set header [list Instance Module Flip-flops Cells "Synthesis (um2)"]
  if {$placed} {
    lappend header "Placed flip-flops" "Placed cells (um2)" "Tie cells" "Repair buffers" "Placed total (um2)"
  }
  set format "%-20s %-18s %10s %7s %15s"
  if {$placed} {
    append format " %17s %18s %16s %16s %18s"
  }
  set file [open $::table_file w]
  puts $file ".. Written by make area-audit-top from $source"
  puts $file ""
  puts $file ".. list-table::"
  puts $file "   :header-rows: 1"
  puts $file ""
  foreach row [linsert $rows 0 $header] {
    puts [format $format {*}$row]
    set first 1
    foreach cell $row {
      if {$first} {
        puts $file "   * - $cell"
        set first 0
      } else {
        puts $file "     - $cell"
      }
    }
  }
  close $file
}

# Group a number in thousands
proc grouped {value} {
  set text [format %.0f $value]
  while {[regsub {^(-?\d+)(\d{3})} $text {\1,\2} text]} {}
  return $text
}

if {$stage ni {netlist placed}} {
  puts "Area audit: AUDIT_STAGE is $stage, not netlist or placed"
  exit 1
}

# Synthesized netlist
if {$stage eq "netlist"} {
  set netlist $::env(AUDIT_NETLIST)
  if {![file isfile $netlist] || ![file readable $netlist]} {
    puts "Area audit: cannot read the netlist $netlist"
    exit 1
  }
  puts "Area audit: reading $netlist"
  read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_verilog $netlist
  link_design hxe_top

  # Name the module of each top instance, and the lanes that stay black boxes
  set modules [dict create "" "(top glue)"]
  set blocks {}
  foreach inst [get_cells *] {
    set module [lindex [split [get_property $inst ref_name] \$] 0]
    if {[get_property $inst is_hierarchical]} {
      dict set modules [get_full_name $inst] $module
    } elseif {$module eq "hxe_lane"} {
      lappend blocks [get_full_name $inst]
    }
  }
  puts "Area audit: [expr {[dict size $modules] - 1}] module instances, blocks left out: $blocks"

  # Count flops, cells and area of every leaf instance by its owner
  dict for {name module} $modules {
    dict set flops $name 0
    dict set cells $name 0
    dict set area $name 0.0
  }
  set all_cells 0
  set all_flops 0
  set all_area 0.0
  set names [open $work/netlist_names.txt w]
  foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical]} {
      continue
    }
    set name [get_full_name $inst]
    if {[lsearch -exact $blocks $name] >= 0} {
      continue
    }
    set cell_name [get_property $inst ref_name]
    set lib_cell [get_lib_cells -quiet */$cell_name]
    if {$lib_cell eq ""} {
      puts "Area audit: $name is a $cell_name, which the Liberty does not hold"
      exit 1
    }
    set size [get_property $lib_cell area]
    set group [owner $name]
    if {![dict exists $modules $group]} {
      puts "Area audit: $name lies in no top instance"
      exit 1
    }
    puts $names $name
    dict incr cells $group
    dict set area $group [expr {[dict get $area $group] + $size}]
    incr all_cells
    set all_area [expr {$all_area + $size}]
    if {[regexp {^sg13g2_s?df} $cell_name]} {
      dict incr flops $group
      incr all_flops
    }
  }
  close $names

  # Check that the rows add up to the whole netlist
  set sum_cells 0
  set sum_flops 0
  set sum_area 0.0
  dict for {name module} $modules {
    incr sum_cells [dict get $cells $name]
    incr sum_flops [dict get $flops $name]
    set sum_area [expr {$sum_area + [dict get $area $name]}]
  }
  puts [format "Area audit: netlist %d cells, %d flip-flops, %.1f um2; rows %d cells, %d flip-flops, %.1f um2" \
    $all_cells $all_flops $all_area $sum_cells $sum_flops $sum_area]
  if {$sum_cells != $all_cells || $sum_flops != $all_flops || abs($sum_area - $all_area) > 0.01} {
    puts "Area audit: the rows do not add up to the netlist"
    exit 1
  }

  # Keep the figures for the placed run, largest first and the glue last
  set figures [open $work/synthesis.tsv w]
  set rows {}
  set ranked {}
  dict for {name module} $modules {
    if {$name ne ""} {
      lappend ranked [list [dict get $area $name] $name]
    }
  }
  set ranked [lsort -real -decreasing -index 0 $ranked]
  foreach name [concat [lmap entry $ranked {lindex $entry 1}] [list ""]] {
    set label [expr {$name eq "" ? "hxe_top" : $name}]
    set row [list $label [dict get $modules $name] [dict get $flops $name] [dict get $cells $name] [dict get $area $name]]
    puts $figures [join $row \t]
    lappend rows [list $label [dict get $modules $name] [grouped [dict get $flops $name]] \
      [grouped [dict get $cells $name]] [grouped [dict get $area $name]]]
  }
  close $figures
  lappend rows [list Total "" [grouped $all_flops] [grouped $all_cells] [grouped $all_area]]
  write_table $rows 0 [file tail $netlist]
  puts "Area audit: synthesis figures written to $work/synthesis.tsv and $table_file"
  exit 0
}

# Placed database, with the synthesized figures of the first run
set database $::env(AUDIT_DB)
if {![file isfile $database] || ![file readable $database]} {
  puts "Area audit: cannot read the placed database $database"
  exit 1
}
puts "Area audit: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach needed {synthesis.tsv netlist_names.txt} {
  if {![file readable $work/$needed]} {
    puts "Area audit: $work/$needed is missing, so the netlist run must come first"
    exit 1
  }
}

# Take the synthesized rows and the netlist's instance names
set order {}
set handle [open $work/synthesis.tsv]
while {[gets $handle line] >= 0} {
  lassign [split $line \t] label module flops cells area
  set name [expr {$label eq "hxe_top" ? "" : $label}]
  lappend order $name
  dict set synthesized $name [list $label $module $flops $cells $area]
  foreach key {own_flops own_area tie_cells tie_area buffer_cells buffer_area} {
    dict set $key $name 0
  }
}
close $handle
set known [dict create]
set handle [open $work/netlist_names.txt]
while {[gets $handle line] >= 0} {
  dict set known $line 1
}
close $handle

# Sort the placed cells into the netlist's own, the tie cells and the buffers that the flow added
# A tie cell and a repair buffer carry the name of the module whose pin or net
# they serve. The port buffers are named after no module.
set all_cells 0
set all_area 0.0
set port_cells 0
set port_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set group [owner $name]
  incr all_cells
  set all_area [expr {$all_area + $size}]
  if {![dict exists $synthesized $group]} {
    puts "Area audit: placed instance $name lies in no top instance"
    exit 1
  }
  if {[dict exists $known $name]} {
    dict set own_area $group [expr {[dict get $own_area $group] + $size}]
    if {[regexp {^sg13g2_s?df} [$master getName]]} {
      dict incr own_flops $group
    }
  } elseif {[string match sg13g2_tie* [$master getName]]} {
    dict incr tie_cells $group
    dict set tie_area $group [expr {[dict get $tie_area $group] + $size}]
  } elseif {$group eq "" && [regexp {^(input|output)\d+$} $name]} {
    incr port_cells
    set port_area [expr {$port_area + $size}]
  } else {
    dict incr buffer_cells $group
    dict set buffer_area $group [expr {[dict get $buffer_area $group] + $size}]
  }
}

# Check the rows against the database, and that no module gained a flip-flop
set rows {}
set totals [dict create flops 0 cells 0 area 0.0 placed_flops 0 own 0.0 ties 0 tie_area 0.0 buffers 0 buffer_area 0.0]
foreach name $order {
  lassign [dict get $synthesized $name] label module flops cells area
  set placed [expr {[dict get $own_area $name] + [dict get $tie_area $name] + [dict get $buffer_area $name]}]
  if {[dict get $own_flops $name] > $flops} {
    puts "Area audit: $label has [dict get $own_flops $name] flip-flops placed and only $flops synthesized"
    exit 1
  }
  if {[dict get $own_flops $name] < $flops} {
    puts "Area audit: $label lost [expr {$flops - [dict get $own_flops $name]}] flip-flops between synthesis and placement"
  }
  lappend rows [list $label $module [grouped $flops] [grouped $cells] [grouped $area] \
    [grouped [dict get $own_flops $name]] [grouped [dict get $own_area $name]] \
    "[grouped [dict get $tie_cells $name]] / [grouped [dict get $tie_area $name]]" \
    "[grouped [dict get $buffer_cells $name]] / [grouped [dict get $buffer_area $name]]" [grouped $placed]]
  dict incr totals flops $flops
  dict incr totals cells $cells
  dict incr totals placed_flops [dict get $own_flops $name]
  dict incr totals ties [dict get $tie_cells $name]
  dict incr totals buffers [dict get $buffer_cells $name]
  foreach {key value} [list area $area own [dict get $own_area $name] tie_area [dict get $tie_area $name] \
    buffer_area [dict get $buffer_area $name]] {
    dict set totals $key [expr {[dict get $totals $key] + $value}]
  }
}
set sum_area [expr {[dict get $totals own] + [dict get $totals tie_area] + [dict get $totals buffer_area] + $port_area}]
puts [format "Area audit: database %d cells, %.1f um2; rows %.1f um2" $all_cells $all_area $sum_area]
if {abs($sum_area - $all_area) > 0.01} {
  puts "Area audit: the rows do not add up to the database"
  exit 1
}

# Add the port buffers and the totals
lappend rows [list "port buffers" "" 0 0 0 0 0 0 "[grouped $port_cells] / [grouped $port_area]" [grouped $port_area]]
lappend rows [list Total "" [grouped [dict get $totals flops]] [grouped [dict get $totals cells]] \
  [grouped [dict get $totals area]] [grouped [dict get $totals placed_flops]] [grouped [dict get $totals own]] \
  "[grouped [dict get $totals ties]] / [grouped [dict get $totals tie_area]]" \
  "[grouped [expr {[dict get $totals buffers] + $port_cells}]] / [grouped [expr {[dict get $totals buffer_area] + $port_area}]]" \
  [grouped $all_area]]
write_table $rows 1 "[file tail $database] and its netlist"
puts "Area audit: placed figures written to $table_file"
