set failures 0

# plain SDC only: no sourced file, no procedure and no variable
set allowed {current_design create_clock create_generated_clock set_clock_groups set_clock_latency
  set_clock_uncertainty set_clock_transition set_propagated_clock set_input_delay set_output_delay
  set_max_delay set_min_delay set_false_path set_multicycle_path set_case_analysis set_disable_timing
  set_driving_cell set_input_transition set_load set_max_fanout set_max_transition set_max_capacitance
  set_timing_derate set_units}
set handle [open $::env(CONSTRAINTS)]
set text [read $handle]
close $handle
set commands 0
foreach line [split [string map [list "\\\n" " "] $text] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  incr commands
  regsub -all {\{[^\{\}]*\}} $line {} bare
  set nested [lmap {match name} [regexp -all -inline {\[([A-Za-z_]+)} $bare] {set name}]
  foreach name $nested {
    if {$name ni {get_ports get_pins get_clocks get_cells get_nets get_lib_cells current_design all_inputs all_outputs all_clocks list}} {
      lappend nested "!"
    }
  }
  if {[lindex [split $line] 0] ni $allowed || [string first "\$" $bare] >= 0 || "!" in $nested} {
    puts "FAIL not a plain constraint: $line"
    incr failures
  }
}

# the netlist view with the corner's parasitics, as the chip reads it
foreach lib [concat $::env(LIB_SLOW) $::env(MACRO_LIBS_SLOW)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
set spef_read 0
with_output_to_variable spef_log {
  read_spef $::env(SPEF_SLOW)
  set ::spef_read 1
}
if {!$spef_read} {
  puts "FAIL $::env(SPEF_SLOW) does not read"
  incr failures
}
set missing [regexp -all -line -inline {^.*not found.*$} $spef_log]
if {[llength $missing] > 0} {
  puts "FAIL [llength $missing] names of the parasitics are not in the netlist, first: [lindex $missing 0]"
  incr failures
}
# with_output_to_variable catches an error and returns it, so each body
# ends by setting a flag that only a clean read reaches
set ::sdc_read 0
with_output_to_variable sdc_log {
  read_sdc $::env(CONSTRAINTS)
  set ::sdc_read 1
}
puts $sdc_log
if {!$::sdc_read} {
  puts "FAIL $::env(CONSTRAINTS) stops with an error"
  incr failures
}
foreach {line word} [regexp -all -line -inline {^.*(not found|matches no|no match|Warning|Error).*$} $sdc_log] {
  puts "FAIL reading the constraints: $line"
  incr failures
}

set ::setup_checked 0
with_output_to_variable setup_log {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set ::setup_checked 1
}
puts $setup_log
if {!$::setup_checked} {
  puts "FAIL check_setup stops with an error"
  incr failures
}
foreach line [regexp -all -line -inline {^Warning.*$} $setup_log] {
  puts "FAIL $line"
  incr failures
}

# the written constraints must time the block exactly as the source did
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

puts "sdc check: $commands commands"
if {$failures > 0} {
  error "sdc check: $failures failed in $::env(CONSTRAINTS)"
}
puts "PASS $::env(CONSTRAINTS)"
