# Scan flip-flop swap

source $::env(PROJECT_DIR)/flow/common/scan_cells.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable port's net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  utl::error FLW 901 "scan_en port not found"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Replace every flip-flop by its twin and join its enable
# odb cannot swap masters whose pin counts differ, so the twin is created
# under the flop's name and on its nets, and the flop removed.
# Its scan input stays open until the chains are stitched after placement.
set swapped 0
set plain 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $name]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $name]]
  set inst_name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $enable_net
  incr swapped
}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_df} [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "Scan swap: $swapped flip-flops now scan flops, $plain plain flops left"
if {$plain > 0} {
  utl::error FLW 903 "$plain flip-flops have no scan twin"
}
