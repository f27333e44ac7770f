# Memory clock pins off the tree

# Disconnect every memory's clock pin before the tree is built
# The tree builder would balance the memories with the registers. They are
# hung on an early tap once the tree is built (memory_clock_on.tcl), so that
# their clock leads the registers' and covers most of their input hold.
set block [ord::get_db_block]
set detached 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    utl::error FLW 931 "[$inst getName] has no clock on A_CLK"
  }
  $pin disconnect
  incr detached
}
puts "Memory clock: $detached clock pins taken off the tree"
