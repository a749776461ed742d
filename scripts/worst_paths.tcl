# ten worst paths of one mode at one corner: setup at the slow corner, hold
# at the fast one, one path for each endpoint
set key [string toupper $::env(CORNER)]
foreach lib [concat $::env(LIB_$key) $::env(MACRO_LIBS_$key)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)
# with_output_to_variable catches an error and returns it, so the body ends
# by setting a flag that only a clean read reaches
set ::sdc_read 0
set result [with_output_to_variable sdc_log {
  read_sdc $::env(CONSTRAINTS)
  set ::sdc_read 1
}]
if {!$::sdc_read} {
  error "worst paths: $::env(CONSTRAINTS) stops with an error: $result"
}
if {[regexp -line {^.*(not found|matches no|Error).*$} $sdc_log line]} {
  error "worst paths: $::env(CONSTRAINTS) does not read: $line"
}

set delay [expr {$::env(CORNER) eq "slow" ? "max" : "min"}]
set paths [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  error "worst paths: no path in mode $::env(MODE) at the $::env(CORNER) corner"
}
set handle [open $::env(OUTPUT) w]
puts $handle "mode $::env(MODE) corner $::env(CORNER) [expr {$delay eq "max" ? "setup" : "hold"}]"
puts $handle [format "%-8s %-60s %-60s" slack startpoint endpoint]
foreach path [lrange $paths 0 9] {
  puts $handle [format "%-8.3f %-60s %-60s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $handle
report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > [file rootname $::env(OUTPUT)].paths
