source flow/common.tcl
load_design_corners
set ::clock_tree_built 1
read_constraints
set_routing
set_dont_use $::env(DONT_USE_CELLS)

# the guides are those of the global route stage, kept in the database
detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -output_maze $::env(STAGE_DIR)/maze.log \
  -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
write_db $::env(STAGE_DIR)/droute.odb

# Antennas are repaired on the global routes (global route stage); what the
# detailed routes still break is reported here, and repaired by the
# routed-design repair stage when that runs.
check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt

# fill after routing: the cells carry only the rails
filler_placement $::env(FILL_CELLS)
connect_supplies
write_db $::env(OUTPUT)
