# Cell count of a synthesized netlist

# Read the kit's Liberty and the netlist; blocks without a view stay black boxes
set platform $::env(PLATFORM_DIR)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob -nocomplain $platform/lib/RM_IHPSG13_*_slow_1p08V_125C.lib] {
  read_liberty $lib
}
read_verilog $::env(COUNT_NETLIST)
link_design $::env(COUNT_TOP)

# Sort leaf instances by kind
array set count {logic 0 buffer 0 tie 0 flop 0 gate 0 macro 0 block 0}
array set area {logic 0 buffer 0 tie 0 flop 0 gate 0 macro 0 block 0}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} {
    continue
  }
  set name [get_property $inst ref_name]
  set cell [get_lib_cells -quiet */$name]
  if {$cell eq ""} {
    set kind block
    set size 0
  } else {
    set size [get_property $cell area]
    if {[string match RM_IHPSG13_* $name]} {
      set kind macro
    } elseif {[string match sg13g2_buf_* $name]} {
      set kind buffer
    } elseif {[string match sg13g2_tie* $name]} {
      set kind tie
    } elseif {[regexp {^sg13g2_s?df} $name]} {
      set kind flop
    } elseif {[string match sg13g2_*lgcp_* $name]} {
      set kind gate
    } else {
      set kind logic
    }
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + $size}]
}

# Report
set top $::env(COUNT_TOP)
set cells [expr {$count(logic) + $count(flop) + $count(gate)}]
set all [expr {$cells + $count(buffer) + $count(tie) + $count(macro) + $count(block)}]
puts [format "%s logic cells without buffers and ties: %d (%.0f um2), of which %d flops and %d clock gates" \
  $top $cells [expr {$area(logic) + $area(flop) + $area(gate)}] $count(flop) $count(gate)]
puts [format "%s all instances: %d, with %d buffers (%.0f um2), %d ties, %d memories (%.0f um2), %d hardened blocks" \
  $top $all $count(buffer) $area(buffer) $count(tie) $count(macro) $area(macro) $count(block)]
