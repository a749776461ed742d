# Hold buffers of a stage, counted by the class of the endpoint that each serves.
# env: INPUT (database after hold repair), BEFORE (optional, the same stage's
# database before repair), SPEF (optional, else placement estimate), REPORT
source flow/common.tcl
load_design_corners
set ::clock_tree_built 1
read_constraints
set_routing
if {[info exists ::env(SPEF)] && $::env(SPEF) != ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# hold buffers
# Repair names its hold buffers holdN (inside a hierarchy too). With a
# database from before the repair, a name that was already there is no hold
# buffer of this stage.
set existing [dict create]
if {[info exists ::env(BEFORE)] && $::env(BEFORE) != ""} {
  set other [odb::dbDatabase_create]
  odb::read_db $other $::env(BEFORE)
  foreach inst [[[$other getChip] getBlock] getInsts] {
    dict set existing [$inst getName] 1
  }
  if {[dict size $existing] == 0} {
    error "hold classes: no instance in $::env(BEFORE)"
  }
}
set buffers {}
foreach inst [$block getInsts] {
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]] && ![dict exists $existing [$inst getName]]} {
    lappend buffers $inst
  }
}
if {[llength $buffers] == 0} {
  error "hold classes: no hold buffer in $::env(INPUT)"
}

set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}

# endpoints downstream of a cell, through combinational cells
proc endpoints {inst} {
  global registers
  set found {}
  set queue [list $inst]
  set seen [dict create [$inst getName] 1]
  while {[llength $queue] > 0 && [dict size $seen] < 200} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net == "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        lappend found [list port [$bterm getName]]
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set owner [$load getInst]
        set name [$owner getName]
        if {[[$owner getMaster] isBlock] || [dict exists $registers $name]} {
          lappend found [list pin "$name/[[$load getMTerm] getName]"]
        } elseif {![dict exists $seen $name]} {
          dict set seen $name 1
          lappend queue $owner
        }
      }
    }
  }
  return $found
}

# clock path of a sink as {pin arrival} pairs from the sink up to the root
proc clock_path {pin} {
  set path [list [list [get_full_name $pin] [get_property $pin arrival_min_rise]]]
  set net [get_nets -of_objects $pin]
  for {set depth 0} {$depth < 200 && $net != ""} {incr depth} {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {$driver == ""} {
      break
    }
    lappend path [list [get_full_name $driver] [get_property $driver arrival_min_rise]]
    set inst [get_cells -of_objects $driver]
    if {[get_property $inst ref_name] == $::env(CLOCK_GATE_CELL)} {
      set input [get_pins [get_full_name $inst]/CLK]
    } else {
      set input [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
    }
    set net [get_nets -of_objects $input]
  }
  return $path
}

# clock gate nearest to a sink, or the root
proc branch {path} {
  foreach step [lrange $path 1 end] {
    set name [lindex $step 0]
    if {[string match "*/GCLK" $name]} {
      return [string range $name 0 end-5]
    }
  }
  return root
}

# launch and capture clock paths that are not shared, at the fast corner
proc unshared {launch capture} {
  set arrivals [dict create]
  foreach step $capture {
    dict set arrivals [lindex $step 0] [lindex $step 1]
  }
  foreach step $launch {
    lassign $step name arrival
    if {[dict exists $arrivals $name]} {
      return [expr {[lindex $launch 0 1] + [lindex $capture 0 1] - 2 * $arrival}]
    }
  }
  return [expr {[lindex $launch 0 1] + [lindex $capture 0 1]}]
}

proc clock_pin {inst_name} {
  foreach pin [get_pins -of_objects [get_cells $inst_name]] {
    if {[get_property $pin is_clock]} {
      return $pin
    }
  }
  return ""
}

proc domain {name} {
  return [expr {[string match "$::env(SWITCHED_INSTANCE)/*" $name] ? "pyramid" : "always-on"}]
}

# class of each buffer
set classes {
  "SRAM inputs"
  "scan shift"
  "always-on to pyramid"
  "pyramid to always-on"
  "register pairs, always-on"
  "register pairs, pyramid"
  "input ports"
  "other"
}
set counts [dict create]
set spans [dict create]
set branch_pairs [dict create]
foreach class $classes {
  dict set counts $class 0
  dict set spans $class {}
}
set untimed 0
foreach inst $buffers {
  set output [get_pins [$inst getName]/X]
  set found [endpoints $inst]
  set paths [find_timing_paths -through $output -path_delay min -group_path_count 1 -endpoint_path_count 1]
  set class ""
  set span ""
  if {[llength $paths] > 0} {
    set path [lindex $paths 0]
    set end_pin [get_property $path endpoint]
    set end_name [get_full_name $end_pin]
    set start_name [get_full_name [get_property $path startpoint]]
    set end_inst [get_cells -of_objects $end_pin]
    set start_clock ""
    if {![get_property [get_property $path startpoint] is_port]} {
      set start_clock [clock_pin [get_full_name [get_cells -of_objects [get_property $path startpoint]]]]
    }
    set end_clock ""
    if {![get_property $end_pin is_port]} {
      set end_clock [clock_pin [get_full_name $end_inst]]
    }
    if {$start_clock != "" && $end_clock != ""} {
      set launch [clock_path $start_clock]
      set capture [clock_path $end_clock]
      set span [unshared $launch $capture]
    }
    if {[get_property $end_pin is_port]} {
      set class [expr {[string match "scan_out*" $end_name] ? "scan shift" : "other"}]
    } elseif {[[[sta::sta_to_db_inst $end_inst] getMaster] isBlock]} {
      set class "SRAM inputs"
    } elseif {[string match "*/SCD" $end_name]} {
      set class "scan shift"
    } elseif {$start_clock == ""} {
      set class [expr {[string match "raw_*" $start_name] ? "input ports" : "other"}]
    } elseif {![regexp {/D$} $end_name]} {
      set class "other"
    } else {
      set from [domain $start_name]
      set to [domain $end_name]
      if {$from != $to} {
        set class "$from to $to"
      } else {
        set class "register pairs, $to"
      }
    }
    if {$span != ""} {
      dict incr branch_pairs "$class: [branch $launch] -> [branch $capture]"
    }
  } else {
    # functional case analysis holds scan_en low, so a shift path has no
    # functional timing and is sorted by its endpoint pin
    incr untimed
    foreach endpoint $found {
      lassign $endpoint kind name
      if {($kind == "pin" && [string match "*/SCD" $name]) || ($kind == "port" && [string match "scan_out*" $name])} {
        set class "scan shift"
      }
    }
    if {$class == ""} {
      set class other
    }
  }
  dict incr counts $class
  if {$span != ""} {
    dict lappend spans $class $span
  }
}

set report [open $::env(REPORT) w]
puts $report "hold buffers in $::env(INPUT): [llength $buffers]"
puts $report "sorted by the worst functional hold path through each buffer; $untimed without one, by endpoint pin"
puts $report ""
puts $report [format "%-28s %8s %8s %26s" class buffers share "unshared clock, fast (ns)"]
set total 0
foreach class $classes {
  set count [dict get $counts $class]
  incr total $count
  set values [dict get $spans $class]
  set mean "-"
  if {[llength $values] > 0} {
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    set mean [format %.3f [expr {$sum / [llength $values]}]]
  }
  puts $report [format "%-28s %8d %7.1f%% %26s" $class $count [expr {100.0 * $count / [llength $buffers]}] $mean]
}
puts $report [format "%-28s %8d" total $total]
puts $report ""
puts $report "timed buffers by clock branch (nearest gate), launch -> capture"
foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $branch_pairs] {
  puts $report [format "%6d  %s" $count $pair]
}

# arrivals by tree
# Every clock sink goes with the nearest gate above it (or the port), its
# kind and its domain. Max arrivals are the slow corner's late ones, min
# arrivals the fast corner's early ones.
proc tree_of {pin} {
  set path [clock_path $pin]
  set padding 0
  foreach step [lrange $path 1 end] {
    if {[string match "*delaybuf_*" [lindex $step 0]]} {
      incr padding
    }
  }
  return [list [branch $path] [lindex $path end 0] $padding]
}

proc spread {values} {
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

set trees [dict create]
foreach clock {pclk ring_clk} {
  foreach pin [get_pins -of_objects [all_registers -clock [get_clocks $clock] -cells] -filter "is_clock == 1"] {
    set name [get_full_name $pin]
    set kind [expr {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] ? "SRAMs" : "registers"}]
    # the SRAMs' BIST clock is tied off
    if {$kind == "SRAMs" && ![string match "*/A_CLK" $name]} {
      continue
    }
    lassign [tree_of $pin] gate root padding
    set key "$clock [domain $name] $kind [expr {$gate == "root" ? "(no gate)" : $gate}]"
    dict lappend trees $key [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] $padding]
  }
}
foreach gate [get_cells -hierarchical * -filter "ref_name == $::env(CLOCK_GATE_CELL)"] {
  set pin [get_pins [get_full_name $gate]/CLK]
  # spare gates have their clock tied and belong to no tree
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {$driver != "" && [string match "sg13g2_tie*" [get_property [get_cells -of_objects $driver] ref_name]]} {
    continue
  }
  lassign [tree_of $pin] above root padding
  set key "pclk [domain [get_full_name $gate]] gate [get_full_name $gate]"
  dict lappend trees $key [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] $padding]
}
puts $report ""
puts $report "clock arrival by tree in ns, slow corner late and fast corner early; delay buffers on the deepest path"
set unclocked 0
puts $report [format "%-66s %5s %6s %6s %6s %6s %6s %6s %6s %5s" tree sinks "s.min" "s.mean" "s.max" "s.skew" "f.min" "f.mean" "f.max" delay]
foreach key [lsort [dict keys $trees]] {
  set slow {}
  set fast {}
  set deepest 0
  set missing 0
  foreach entry [dict get $trees $key] {
    lassign $entry late early padding
    set deepest [expr {max($deepest, $padding)}]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e3 || abs($early) > 1e3} {
      incr missing
      continue
    }
    lappend slow $late
    lappend fast $early
  }
  if {$missing > 0} {
    puts $report [format "%-66s %5d sinks without a clock arrival" $key $missing]
    incr unclocked $missing
  }
  if {[llength $slow] == 0} {
    continue
  }
  lassign [spread $slow] slow_min slow_mean slow_max
  lassign [spread $fast] fast_min fast_mean fast_max
  puts $report [format "%-66s %5d %6.3f %6.3f %6.3f %6.3f %6.3f %6.3f %6.3f %5d" $key [llength $slow] \
    $slow_min $slow_mean $slow_max [expr {$slow_max - $slow_min}] $fast_min $fast_mean $fast_max $deepest]
}
close $report
puts [exec cat $::env(REPORT)]
if {$unclocked > 0} {
  error "hold classes: $unclocked clock sinks without an arrival"
}
if {$total != [llength $buffers]} {
  error "hold classes: $total sorted of [llength $buffers]"
}
