source flow/common.tcl
source flow/fence.tcl
load_design_corners
set ::clock_tree_built 1
read_constraints
set_routing
set_dont_use $::env(DONT_USE_CELLS)

# parasitics of the routed wires
proc extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(STAGE_DIR)/routed.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(STAGE_DIR)/routed.spef
  }
}
extract
slack_report $::env(STAGE_DIR)/routed.rpt
report_worst_slack -max
report_worst_slack -min

# Only a routed design that misses timing is changed. The repaired cells are
# legalised among the others, and only their nets are routed again.
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set shift_hold 0.0
set ::mode shift
with_output_to_variable shift_log {
  source $::env(SDC)
}
set shift_hold [sta::worst_slack -min]
unset_case_analysis [get_ports {rst_n ring_rst_n pwr_good}]
read_constraints
puts "eco: setup $setup ns, hold $hold ns, shift hold $shift_hold ns"

if {$setup < 0 || $hold < 0 || $shift_hold < 0} {
  set before [instance_names]
  remove_fillers
  global_route -start_incremental
  if {$setup < 0} {
    repair_timing -setup -setup_margin 0.02
  }
  if {$hold < 0} {
    repair_timing -hold -hold_margin 0.02
  }
  if {$shift_hold < 0} {
    set ::mode shift
    with_output_to_variable shift_log {
      source $::env(SDC)
    }
    repair_timing -hold -hold_margin 0.02
    unset_case_analysis [get_ports {rst_n ring_rst_n pwr_good}]
    read_constraints
  }
  join_fence $before
  enter_fence
  leave_fence
  connect_supplies
  set ::channel_new_cells {}
  foreach inst [added_since $before] {
    lappend ::channel_new_cells [$inst getName]
  }
  place_outside_channels
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
  filler_placement $::env(FILL_CELLS)
  connect_supplies
  check_antennas
  extract
  slack_report $::env(STAGE_DIR)/eco.rpt
  report_worst_slack -max
  report_worst_slack -min
} else {
  file copy -force $::env(STAGE_DIR)/routed.rpt $::env(STAGE_DIR)/eco.rpt
}
write_db $::env(OUTPUT)
