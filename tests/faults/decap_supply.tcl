read_db $::env(INPUT)
set block [ord::get_db_block]

# one decap cell of the fence moved onto the always-on rail
foreach inst [$block getInsts] {
  if {[string match "$::env(SWITCHED_INSTANCE)/DECAP_*" [$inst getName]]} {
    [$inst findITerm VDD] connect [$block findNet VDD]
    puts "fault: [$inst getName] on VDD"
    break
  }
}
write_db $::env(OUTPUT)
