source flow/views_common.tcl
load_corner slow
load_parasitics
with_output_to_variable sdc_log {
  read_sdc $::env(CONSTRAINTS)
}
puts $sdc_log
if {[regexp -line {^.*(not found|matches no|no match|Error).*$} $sdc_log line]} {
  error "sdc check: $::env(CONSTRAINTS) does not read back: $line"
}

# the written constraints must time the block exactly as the source did
set failures 0
set handle [open $::env(CONSTRAINTS).slack]
foreach line [split [string trim [read $handle]] "\n"] {
  if {![regexp {^(max|min) (\S+) (\S+)$} $line match path worst total]} {
    error "sdc check: unreadable line in $::env(CONSTRAINTS).slack: $line"
  }
  set read_worst [sta::format_time [sta::worst_slack_cmd $path] 4]
  set read_total [sta::format_time [sta::total_negative_slack_cmd $path] 4]
  puts "sdc check $path: worst $read_worst (source $worst), total $read_total (source $total)"
  if {abs($read_worst - $worst) > 0.001 || abs($read_total - $total) > 0.001} {
    puts "FAIL $path slack differs from the source constraints"
    incr failures
  }
}
close $handle
if {$failures > 0} {
  error "sdc check: $::env(CONSTRAINTS) times differently from $::env(SDC)"
}
puts "PASS $::env(CONSTRAINTS)"
