source flow/views_common.tcl

# Only the one corner is loaded. With both corners in the session the fast
# model takes its clock-to-output from the slow corner and hides hold misses.
load_corner $::env(CORNER)
load_parasitics
read_mode_constraints $::env(MODE)

set state [dict get {func on pyroff off} $::env(MODE)]
set library "$::env(DESIGN)_${state}_$::env(CORNER)"
write_timing_model -library_name $library -cell_name $::env(DESIGN) $::env(OUTPUT)

supplies_as_pg_pins $::env(OUTPUT)
