source flow/views_common.tcl
load_corner slow
set_routing
file delete -force $::env(OUTPUT)

if {[routed]} {
  set block [ord::get_db_block]
  set wired 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] != "NULL"} {
      incr wired
    }
  }
  if {$wired == 0} {
    error "spef: $::env(INPUT) has no signal routing to extract"
  }
  puts "spef: extracting $wired routed nets with $::env(RCX_RULES)"

  # the rules hold a single process model, so one extraction serves both corners
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OUTPUT)
} else {
  puts "spef: placement estimate, not extracted"
  estimate_parasitics -placement -spef_file $::env(OUTPUT)
}

# write_spef reports a failed extraction only as a note
if {![file exists $::env(OUTPUT)] || [file size $::env(OUTPUT)] == 0} {
  error "spef: $::env(OUTPUT) was not written"
}
