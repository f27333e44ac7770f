# Hand-off netlist against its timing views and parasitics

set top $::env(NETLIST_TOP)
set block $::env(NETLIST_BLOCK)
set copies $::env(NETLIST_COPIES)
foreach file [concat $::env(NETLIST_LIBS) $::env(NETLIST_FILE) $::env(NETLIST_SPEF)] {
  if {![file readable $file]} {
    puts "FAIL cannot read $file"
    exit 1
  }
}

set failures 0
proc fail {text} {
  global failures
  incr failures
  puts "FAIL $text"
}

# Link without black boxes, so that a cell without a timing view stops here
foreach file $::env(NETLIST_LIBS) {
  read_liberty $file
}
read_verilog $::env(NETLIST_FILE)
if {[catch {link_design -no_black_boxes $top} message]} {
  puts "FAIL cannot link $top: $message"
  exit 1
}
set found 0
foreach instance [sta::network_leaf_instances] {
  if {[[$instance cell] name] eq $block} {
    incr found
  }
}
set leaves [llength [sta::network_leaf_instances]]
if {$found != $copies} {
  fail "$top holds $found instances of $block, not $copies"
} else {
  puts "ok   $top linked: $leaves leaf instances, $found of $block"
}

# Read each corner's parasitics and require every name to resolve
foreach file $::env(NETLIST_SPEF) {
  sta::redirect_string_begin
  read_spef $file
  report_parasitic_annotation
  set said [sta::redirect_string_end]
  set unknown [regexp -all -inline -line {^Warning.*not found.*$} $said]
  if {![regexp {Found (\d+) partially unannotated drivers} $said -> partial]} {
    fail "no annotation report after $file"
  } elseif {[llength $unknown]} {
    fail "[llength $unknown] names of [file tail $file] are not in the netlist, such as [lindex $unknown 0]"
  } elseif {$partial} {
    fail "$partial drivers are partly annotated by [file tail $file]"
  } else {
    puts "ok   [file tail $file]: every name is in the netlist, no driver partly annotated"
  }
}

if {$failures} {
  puts "NETLIST FAIL: $failures findings"
  exit 1
}
puts "NETLIST PASS"
