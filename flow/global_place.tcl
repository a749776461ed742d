source flow/common.tcl
load_design
read_constraints
set_routing
set_dont_use $::env(DONT_USE_CELLS)

# The fence group keeps the switched domain inside its region; the keep-out
# is a hard blockage and the SRAMs are fixed.
global_placement -density $::env(PLACE_DENSITY) -routability_driven -timing_driven \
  -skip_io -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
write_db $::env(OUTPUT)
