source flow/common.tcl
source flow/fence.tcl
source flow/clock_tree.tcl
source flow/sram_taps.tcl
source flow/legalise.tcl
source flow/fanout.tcl
source flow/antenna.tcl
source flow/buffer_chains.tcl
load_design_corners
set ::clock_tree_built 1
read_constraints
set_routing
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

routing_adjustments

file delete -force $::env(STAGE_DIR)/congestion.rpt
global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -allow_congestion -verbose
puts "global route: [overflow_markers $::env(STAGE_DIR)/congestion.rpt] overflow markers before repair"
estimate_parasitics -global_routing
slack_report $::env(STAGE_DIR)/groute_before.rpt
report_worst_slack -max
report_worst_slack -min
puts "global route: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses before repair"

# repair on the routed estimate
# The placement estimate takes a straight line across an SRAM, where the
# route must go round it, so the long nets are buffered and sized here.
set before [instance_names]

# The routed clock wires to the SRAMs are slower than the tree builder's
# estimate, so a late SRAM tap moves up its branch. The incremental router
# and repair do not follow that edit, so the design is routed again from
# the start.
foreach name [retune_sram_taps] {
  dict unset before $name
}
estimate_parasitics -placement
global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -allow_congestion
estimate_parasitics -global_routing

# Each repaired net is routed again at once. Without these flags the
# incremental router is strict about the few overflowing cells at the L0
# channel mouths and spends minutes on every net.
global_route -start_incremental -allow_congestion -congestion_iterations $::env(INCREMENTAL_ITERATIONS)
set_dont_use $::env(WEAK_BUFFERS)
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(GROUTE_SETUP_MARGIN) -repair_tns 100
if {[remove_rebuffer_chains $::env(REBUFFER_CHAIN)] > 0} {
  repair_timing -setup -setup_margin $::env(GROUTE_SETUP_MARGIN) -repair_tns 100
}
unset_dont_use $::env(WEAK_BUFFERS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# shift-mode hold, as in the clock tree stage
source_constraints shift
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
unset_case_analysis [get_ports {rst_n ring_rst_n pwr_good}]
read_constraints

join_fence $before
enter_fence
leave_fence
connect_supplies
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    $inst setPlacementStatus FIRM
  }
}
set ::channel_new_cells {}
foreach inst [added_since $before] {
  lappend ::channel_new_cells [$inst getName]
}
place_outside_channels
check_placement -verbose
file delete -force $::env(STAGE_DIR)/congestion.rpt
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -allow_congestion

# detailed routing starts only from a nearly clean global route
set overflow [overflow_markers $::env(STAGE_DIR)/congestion.rpt]
puts "global route: $overflow overflow markers after repair"
if {$overflow > $::env(ROUTE_MAX_OVERFLOW)} {
  error "global route: $overflow overflow markers, more than $::env(ROUTE_MAX_OVERFLOW)"
}
repair_global_antennas $::env(STAGE_DIR)/antenna_groute.rpt antenna_groute

estimate_parasitics -global_routing
slack_report $::env(STAGE_DIR)/groute.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
puts "global route: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses after repair"
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
write_db $::env(OUTPUT)
