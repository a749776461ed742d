source flow/common.tcl
load_design
read_constraints
set_routing
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

repair_design

# the buffer trees that repair_design builds for the wide configuration and
# column-select nets are chains of small buffers, so sizing follows at once
repair_timing -setup -setup_margin 0.0
join_fence $before
connect_supplies

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
optimize_mirroring

estimate_parasitics -placement
set report [open $::env(STAGE_DIR)/place.rpt w]
puts $report "wns_ns [sta::format_time [sta::worst_slack_cmd max] 3]"
puts $report "tns_ns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
close $report
report_worst_slack -max
report_tns
report_design_area
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
write_db $::env(OUTPUT)
