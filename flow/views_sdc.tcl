source flow/views_common.tcl
load_corner slow
load_parasitics
read_mode_constraints $::env(MODE)
write_sdc -no_timestamp -digits 4 $::env(OUTPUT)

# slack under the source constraints, for the read-back of the written file
set handle [open $::env(OUTPUT).slack w]
foreach path {max min} {
  puts $handle "$path [sta::format_time [sta::worst_slack_cmd $path] 4] [sta::format_time [sta::total_negative_slack_cmd $path] 4]"
}
close $handle
