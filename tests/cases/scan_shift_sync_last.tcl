# Placed top with the aclk chain ending on its reset synchronizer's first stage

read_db $::env(GOOD_DATABASE)
set block [ord::get_db_block]
set first ""
foreach inst [$block getInsts] {
  if {[string match u_axi_reset/first_stage* [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
    set first $inst
  }
}
if {$first eq ""} {
  error "no first stage in u_axi_reset"
}

# Take the stage out of its place in the chain
set before [[$first findITerm SCD] getNet]
set after ""
foreach iterm [[[$first findITerm Q] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    set after $iterm
  }
}
if {$after eq ""} {
  error "[$first getName] drives no scan input"
}
$after disconnect
$after connect $before

# Put it between the last flop and scan_out[8]
set scan_out [$block findBTerm {scan_out[8]}]
set end [$scan_out getNet]
[$first findITerm SCD] disconnect
[$first findITerm SCD] connect $end
$scan_out disconnect
$scan_out connect [[$first findITerm Q] getNet]
puts "moved [$first getName] to the end of chain 8"
write_db $::env(BAD_DATABASE)
