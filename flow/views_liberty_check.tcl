source flow/views_pin_order.tcl
set design $::env(DESIGN)
set failures 0

read_liberty $::env(LIBERTY)
set cell [get_lib_cells -quiet */$design]
if {[llength $cell] != 1} {
  error "liberty check: no cell $design in $::env(LIBERTY)"
}
set library [get_name [$cell liberty_library]]

# pins against the design's ports
set expected [dict create]
dict for {name place} [dict get [read_pin_order $::env(PINS)] ports] {
  dict set expected $name 1
}
set pins {}
foreach pin [get_lib_pins $library/$design/*] {
  if {[$pin is_bus]} {
    continue
  }
  set name [get_name $pin]
  lappend pins [list $name [get_property $pin direction]]
  if {[dict exists $expected $name]} {
    dict unset expected $name
  } else {
    puts "FAIL pin $name is not a port of the design"
    incr failures
  }
}
foreach name [dict keys $expected] {
  puts "FAIL port $name has no pin"
  incr failures
}

# The arc sets of a cell read on its own are not safe to walk in this STA
# version, so supplies and arcs are counted in the text.
set handle [open $::env(LIBERTY)]
set text [read $handle]
close $handle
foreach {supply type} {VDD primary_power VDD_PYR primary_power VSS primary_ground} {
  set pattern [format {pg_pin\("%s"\) \{\s*voltage_name : %s;\s*pg_type : %s;} $supply $supply $type]
  if {![regexp $pattern $text]} {
    puts "FAIL supply $supply is not a $type pg_pin"
    incr failures
  }
}
set arcs [dict create]
foreach {match type} [regexp -all -inline {timing_type : (\w+);} $text] {
  dict incr arcs $type
}
set groups [regexp -all {timing\(\) \{} $text]
if {$groups != [tcl::mathop::+ 0 {*}[dict values $arcs]]} {
  puts "FAIL $groups timing groups, [dict values $arcs] with a timing type"
  incr failures
}

# Timing through an instance of the model. Clocks are propagated because
# with ideal clocks the clock tree path arcs give negative clock-to-output
# delays in this STA version.
set ports {}
set connections {}
foreach pin [get_lib_pins $library/$design/*] {
  set name [get_name $pin]
  if {[string match {*\[*} $name]} {
    continue
  }
  set direction [get_property $pin direction]
  if {[$pin is_bus]} {
    set bits [lsearch -all -inline -glob [lmap entry $pins {lindex $entry 0}] "$name\\\[*"]
    set indices [lsort -integer [lmap bit $bits {regexp -inline {\d+} [string range $bit [string length $name] end]}]]
    lappend ports "$direction \[[lindex $indices end]:[lindex $indices 0]\] $name"
  } else {
    lappend ports "$direction $name"
  }
  lappend connections ".$name\($name\)"
}
set wrapper [file rootname $::env(LIBERTY)]_check.v
set handle [open $wrapper w]
puts $handle "module ${design}_check ([join [lmap port $ports {lindex $port end}] {, }]);"
foreach port $ports {
  puts $handle "  $port;"
}
puts $handle "  $design u_block ([join $connections {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
link_design ${design}_check

set period 100.0
set clocks {}
foreach clock {pclk ring_clk} {
  if {[get_ports -quiet $clock] != ""} {
    create_clock -name $clock -period $period [get_ports $clock]
    lappend clocks $clock
  }
}
set_propagated_clock [all_clocks]
set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni $clocks} {
    lappend inputs $port
  }
}
foreach clock $clocks {
  set_input_delay 0 -clock $clock -add_delay $inputs
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}

# outputs give clock-to-output (max, min), inputs give setup and hold
set table {}
foreach entry $pins {
  lassign $entry name direction
  if {$name in $clocks} {
    continue
  }
  set port [get_ports $name]
  set slack_max [get_property $port slack_max]
  set slack_min [get_property $port slack_min]
  set max [expr {$slack_max eq "INF" ? "-" : [format %.4f [expr {$period - $slack_max}]]}]
  set min "-"
  if {$slack_min ne "INF"} {
    set min [format %.4f [expr {$direction eq "output" ? $slack_min : -$slack_min}]]
  }
  lappend table [list $name $direction $max $min]
}

# A fast model must be faster than the slow model of the same state at every
# output, and keep every arc.
if {[info exists ::env(SLOW_CHECK)]} {
  set handle [open $::env(SLOW_CHECK)]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set slow [dict create]
  set slow_arcs {}
  foreach line $lines {
    if {[regexp {^library \S+, cell \S+, (\d+) signal pins, (\d+) arcs$} $line match slow_pins slow_arcs]} {
      continue
    }
    if {[regexp {^(\S+) (input|output) (\S+) (\S+)$} $line match name direction max min]} {
      dict set slow $name [list $max $min]
    } elseif {$line ne "" && $line ne "port direction max min" && ![regexp {^  \w+ \d+$} $line]} {
      error "liberty check: unreadable line in $::env(SLOW_CHECK): $line"
    }
  }
  if {$slow_arcs != $groups} {
    puts "FAIL $groups arcs, $slow_arcs in the slow model"
    incr failures
  }
  set slower 0
  foreach row $table {
    lassign $row name direction max min
    lassign [dict get $slow $name] slow_max slow_min
    if {($max eq "-") != ($slow_max eq "-") || ($min eq "-") != ($slow_min eq "-")} {
      puts "FAIL $name is timed in only one of the corners"
      incr failures
    } elseif {$direction eq "output" && $max ne "-" && $min ne "-" && ($max >= $slow_max || $min >= $slow_min)} {
      puts "FAIL $name clock-to-output $max/$min, slow model $slow_max/$slow_min"
      incr slower
    }
  }
  if {$slower > 0} {
    puts "FAIL $slower outputs no faster than in the slow model"
    incr failures
  }
}

set counts {}
dict for {type count} $arcs {
  lappend counts "$count $type"
}
puts "liberty check: [llength $pins] signal pins, $groups arcs ([join $counts {, }])"
if {$failures > 0} {
  error "liberty check: $failures failed in $::env(LIBERTY)"
}

set report [open [file rootname $::env(LIBERTY)]_check.txt w]
puts $report "library $library, cell $design, [llength $pins] signal pins, $groups arcs"
dict for {type count} $arcs {
  puts $report "  $type $count"
}
puts $report ""
puts $report "port direction max min"
foreach row $table {
  puts $report [join $row " "]
}
close $report
puts "PASS $::env(LIBERTY)"
