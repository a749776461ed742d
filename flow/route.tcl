source flow/common.tcl
load_design_corners
set ::clock_tree_built 1
read_constraints
set_routing
set_dont_use $::env(DONT_USE_CELLS)

# Metal2 and Metal3 carry most pin access, so they keep more slack
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

file delete -force $::env(STAGE_DIR)/congestion.rpt
global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -allow_congestion -verbose

# detailed routing starts only from a nearly clean global route
set overflow 0
if {[file exists $::env(STAGE_DIR)/congestion.rpt]} {
  set handle [open $::env(STAGE_DIR)/congestion.rpt]
  set overflow [regexp -all {violation type} [read $handle]]
  close $handle
}
puts "global route: $overflow overflow markers"
if {$overflow > $::env(ROUTE_MAX_OVERFLOW)} {
  error "global route: $overflow overflow markers, more than $::env(ROUTE_MAX_OVERFLOW)"
}
estimate_parasitics -global_routing
slack_report $::env(STAGE_DIR)/groute.rpt
report_worst_slack -max
report_worst_slack -min
write_db $::env(STAGE_DIR)/groute.odb

detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -output_maze $::env(STAGE_DIR)/maze.log \
  -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
write_db $::env(STAGE_DIR)/droute.odb

# Antenna repair before detailed routing reran the congested global route
# for every round, and after it the tool's diodes could not be legalised
# across the fence. The violations are reported here and repaired by the
# routed-design repair stage.
check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt

# fill after routing: the cells carry only the rails
filler_placement $::env(FILL_CELLS)
connect_supplies
write_db $::env(OUTPUT)
