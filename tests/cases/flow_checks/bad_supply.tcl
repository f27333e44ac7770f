# Placed lane with a memory's array supply left open

read_db $::env(GOOD_DATABASE)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm VDDARRAY!] disconnect
    puts "opened [$inst getName]/VDDARRAY!"
    break
  }
}
write_db $::env(BAD_DATABASE)
