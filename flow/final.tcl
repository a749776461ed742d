read_db $::env(INPUT)
# Every cell of the fence is named in the switched instance, so that the
# UPF's PD_PYR element, which names that instance alone, holds each cell
# that runs on VDD_PYR. The repair, tree and antenna steps add buffers,
# inverters, ties, delay cells and diodes on switched nets under flat
# names; record run V14's final database held 3,436 of them in the fence.
set block [ord::get_db_block]
set group [$block findGroup $::env(FENCE_NAME)]
if {$group == "NULL"} {
  error "final: no fence $::env(FENCE_NAME)"
}
set renamed 0
foreach inst [$group getInsts] {
  set name [$inst getName]
  if {[string match "$::env(SWITCHED_INSTANCE)/*" $name]} {
    continue
  }
  set new_name "$::env(SWITCHED_INSTANCE)/$name"
  if {[$block findInst $new_name] != "NULL"} {
    error "final: $new_name exists already, so $name cannot take it"
  }
  $inst rename $new_name
  incr renamed
}
puts "final: $renamed cells of the fence named in $::env(SWITCHED_INSTANCE)"
write_db $::env(STAGE_DIR)/$::env(DESIGN).odb
write_def $::env(STAGE_DIR)/$::env(DESIGN).def
write_verilog $::env(STAGE_DIR)/$::env(DESIGN).v
write_verilog -include_pwr_gnd $::env(STAGE_DIR)/$::env(DESIGN)_pg.v
