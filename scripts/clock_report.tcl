# Clock insertion delay and skew by group of sinks, at one corner a session.
# env: INPUT (database), CORNER (slow or fast), SPEF (optional, else placement estimate), REPORT
source flow/common.tcl
read_db $::env(INPUT)
set corner $::env(CORNER)
set libraries [expr {$corner == "slow" ? [concat $::env(LIB_SLOW) $::env(MACRO_LIBS_SLOW)] : [concat $::env(LIB_FAST) $::env(MACRO_LIBS_FAST)]}]
foreach lib $libraries {
  read_liberty $lib
}
set ::clock_tree_built 1
read_constraints
set_routing
if {[info exists ::env(SPEF)] && $::env(SPEF) != ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

proc stats {pins} {
  set values {}
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    if {$value != "" && $value != "INF" && $value != "-INF"} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    return {0 - - - -}
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set values [lsort -real $values]
  return [list [llength $values] [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end] \
    [expr {[lindex $values end] - [lindex $values 0]}]]
}

# sink groups
set groups {}
foreach clock {pclk ring_clk} {
  set registers [all_registers -clock [get_clocks $clock] -clock_pins]
  set aon {}
  set pyr {}
  foreach pin $registers {
    if {[string match "*/A_CLK" [get_full_name $pin]]} {
      continue
    }
    if {[string match "u_pyramid/*" [get_full_name $pin]]} {
      lappend pyr $pin
    } else {
      lappend aon $pin
    }
  }
  lappend groups "$clock registers PD_AON" $aon
  lappend groups "$clock registers PD_PYR" $pyr
}
set l0 {}
set pyramid_srams {}
foreach pin [get_pins -hierarchical */A_CLK] {
  if {[string match "u_pyramid/*" [get_full_name $pin]]} {
    lappend pyramid_srams $pin
  } else {
    lappend l0 $pin
  }
}
lappend groups "pclk SRAMs PD_AON" $l0
lappend groups "pclk SRAMs PD_PYR" $pyramid_srams

# registers on port paths
set input_registers {}
foreach path [find_timing_paths -from [get_ports {raw_*}] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
  set inst [get_cells -of_objects [get_property $path endpoint]]
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_clock]} {
      lappend input_registers $pin
    }
  }
}
set output_registers {}
foreach path [find_timing_paths -to [get_ports {rgb_*}] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
  set inst [get_cells -of_objects [get_property $path startpoint]]
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_clock]} {
      lappend output_registers $pin
    }
  }
}
lappend groups "pclk raw_* input registers" $input_registers
lappend groups "pclk rgb_* output registers" $output_registers

set report [open $::env(REPORT) w]
foreach corner [list $corner] {
  puts $report "corner $corner: clock arrival at the sinks in ns (source latency 0)"
  puts $report [format "%-30s %6s %8s %8s %8s %8s" group sinks min mean max spread]
  foreach {name pins} $groups {
    lassign [stats $pins] count low mean high spread
    if {$count == 0} {
      puts $report [format "%-30s %6d" $name 0]
    } else {
      puts $report [format "%-30s %6d %8.3f %8.3f %8.3f %8.3f" $name $count $low $mean $high $spread]
    }
  }
  puts $report ""
}
close $report
puts [exec cat $::env(REPORT)]
