# Placed lane with a turned memory and a pin on the north edge

read_db $::env(GOOD_DATABASE)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MX"} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation [$box xMin] [$box yMin]
    puts "turned [$inst getName] to R0"
    break
  }
}
set die [$block getDieArea]
set bterm [$block findBTerm drain_valid]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
set layer [[ord::get_db_tech] findLayer Metal2]
set middle [expr {[$die xMax] / 2}]
odb::dbBox_create $bpin $layer $middle [expr {[$die yMax] - 500}] [expr {$middle + 200}] [$die yMax]
$bpin setPlacementStatus PLACED
puts "moved drain_valid to the north edge"
write_db $::env(BAD_DATABASE)
