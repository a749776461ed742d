# Antenna diodes. The tool's own diode repair legalises its diodes among all
# cells and stopped on diodes at SRAM pins (DPL-0036), so the pins that the
# antenna check reports are given a diode each here: at the pin, moved off
# an SRAM, in the fence when the pin's cell is, and legalised with every
# other cell locked.
#
# OpenROAD's antenna check counts only the wires outside an SRAM, while the
# kit's deck on the full layout adds the memory's own metal between its pin
# and the input gate: the ratio that the LEF states for each input as
# ANTENNAMAXAREACAR (4.5 to 70.2 of the limit of 200), and the pin's own
# shape. On run V6's routed design the deck's ratio of every SRAM input near
# the limit was OpenROAD's plus these two, to 0.01, so they are added to
# every cumulative ratio that the check gives for such a pin.
proc macro_pin_ratios {} {
  if {[info exists ::macro_pin_ratios]} {
    return $::macro_pin_ratios
  }
  set ratios [dict create]
  foreach lef $::env(MACRO_LEFS) {
    set handle [open $lef]
    set macro ""
    set pin ""
    while {[gets $handle line] >= 0} {
      if {[regexp {^MACRO (\S+)} $line -> name]} {
        set macro $name
      } elseif {[regexp {^\s+PIN (\S+)} $line -> name]} {
        set pin $name
        set car($pin) 0
        set shape($pin) 0
        set gate($pin) 0
      } elseif {[regexp {^\s+END (\S+)} $line -> name] && $name == $pin} {
        if {$car($pin) > 0 && $gate($pin) > 0} {
          dict set ratios "$macro $pin" [expr {$car($pin) + $shape($pin) / $gate($pin)}]
        }
        set pin ""
      } elseif {$pin == ""} {
        continue
      } elseif {[regexp {^\s+ANTENNAMAXAREACAR ([0-9.]+)} $line -> value]} {
        set car($pin) [expr {max($car($pin), $value)}]
      } elseif {[regexp {^\s+ANTENNAGATEAREA ([0-9.]+)} $line -> value]} {
        set gate($pin) [expr {$gate($pin) == 0 ? $value : min($gate($pin), $value)}]
      } elseif {[regexp {^\s+RECT ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)} $line -> x0 y0 x1 y1]} {
        set shape($pin) [expr {$shape($pin) + abs(($x1 - $x0) * ($y1 - $y0))}]
      }
    }
    close $handle
  }
  if {[dict size $ratios] == 0} {
    error "antenna: no ANTENNAMAXAREACAR in $::env(MACRO_LEFS)"
  }
  set ::macro_pin_ratios $ratios
  return $ratios
}

# The kit's deck counts a cell input's own Metal1 shape with the routed
# metal, while OpenROAD's check starts at the first via. A scan input at
# 199.75 in OpenROAD read 202.2 in the deck (run V9), and the difference was
# exactly the pin's Metal1 over its gate area, so that ratio is added to
# every cumulative ratio of a standard cell input.
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set bottom [lindex $ys $j]
      set top [lindex $ys [expr {$j + 1}]]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 <= $left && $right <= $x1 && $y0 <= $bottom && $top <= $y1} {
          set area [expr {$area + ($right - $left) * ($top - $bottom)}]
          break
        }
      }
    }
  }
  return $area
}

proc cell_pin_ratios {} {
  if {[info exists ::cell_pin_ratios]} {
    return $::cell_pin_ratios
  }
  set ratios [dict create]
  set handle [open $::env(CELL_LEF)]
  set macro ""
  set pin ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^MACRO (\S+)} $line -> name]} {
      set macro $name
    } elseif {$macro != "" && [regexp {^\s+PIN (\S+)} $line -> name]} {
      set pin $name
      set layer ""
      set shapes {}
      set gate 0
    } elseif {$pin != "" && [regexp {^\s+END (\S+)} $line -> name] && $name == $pin} {
      if {$gate > 0 && $shapes != {}} {
        dict set ratios "$macro $pin" [expr {[union_area $shapes] / $gate}]
      }
      set pin ""
    } elseif {$pin == ""} {
      continue
    } elseif {[regexp {^\s+ANTENNAGATEAREA ([0-9.]+)} $line -> value]} {
      set gate [expr {$gate == 0 ? $value : min($gate, $value)}]
    } elseif {[regexp {^\s+LAYER (\S+)} $line -> name]} {
      set layer $name
    } elseif {$layer == "Metal1" && [regexp {^\s+RECT ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)} $line -> x0 y0 x1 y1]} {
      lappend shapes [list $x0 $y0 $x1 $y1]
    }
  }
  close $handle
  if {[dict size $ratios] == 0} {
    error "antenna: no input gate area in $::env(CELL_LEF)"
  }
  set ::cell_pin_ratios $ratios
  return $ratios
}

# Pins of a check_antennas report: those marked VIOLATED, or with a margin
# in percent (the report then from check_antennas -verbose, which lists
# every net), each pin whose partial or cumulative area ratio exceeds its
# required ratio less the margin. An SRAM input is judged on the verbose
# report at any margin with its internal ratio added, and a standard cell
# input with its own Metal1.
proc antenna_pins {report {margin 0}} {
  set internal [dict merge [cell_pin_ratios] [macro_pin_ratios]]
  set handle [open $report]
  set pins [dict create]
  set net ""
  set pin ""
  set extra 0
  set kind ""
  set ratio 0
  while {[gets $handle line] >= 0} {
    if {[string match "Net: *" $line] && [regexp {^Net: (\S+)} $line -> name]} {
      set net $name
      set pin ""
    } elseif {[string match "*Pin:*" $line] && [regexp {^\s+Pin:\s+(\S+)\s+\((\S+)\)} $line -> name master]} {
      set pin $name
      set key "$master [lindex [split $name /] end]"
      set extra [expr {[dict exists $internal $key] ? [dict get $internal $key] : 0}]
    } elseif {$margin == 0 && $extra == 0} {
      if {[string match "*VIOLATED*" $line] && $net != "" && $pin != ""} {
        dict set pins "$net $pin" [list $net $pin]
      }
    } elseif {[string match "*area ratio:*" $line] && [regexp {^\s+(Partial|Cumulative) area ratio:\s+([0-9.]+)} $line -> kind value]} {
      set ratio $value
    } elseif {[string match "*Required ratio:*" $line] && [regexp {^\s+Required ratio:\s+([0-9.]+) \((Gate area|Cumulative area)\)} $line -> required basis]} {
      set total [expr {$kind == "Cumulative" && $basis == "Cumulative area" ? $ratio + $extra : $ratio}]
      if {$required > 0 && $total > $required * (1.0 - $margin / 100.0) && $net != "" && $pin != ""} {
        dict set pins "$net $pin" [list $net $pin]
      }
    }
  }
  close $handle
  return [dict values $pins]
}

# Pins over the ratio on the routed design, SRAM inputs with their internal
# ratio; the plain report is kept beside the verbose one
proc antenna_misses {report} {
  check_antennas -report_file $report
  set verbose [file rootname $report]_all.rpt
  check_antennas -verbose -report_file $verbose
  set pins [llength [antenna_pins $verbose]]
  file delete $verbose
  return $pins
}

proc insert_antenna_diodes {report prefix {margin 0} {every_input 0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
  set diodes {}
  set sinks {}
  foreach entry [antenna_pins $report $margin] {
    lassign $entry net_name pin_name
    set net [$block findNet $net_name]
    if {$net == "NULL"} {
      error "antenna: net $net_name of the report not found"
    }
    set sink ""
    foreach iterm [$net getITerms] {
      if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" == $pin_name} {
        set sink $iterm
      }
    }
    if {$sink == ""} {
      error "antenna: pin $pin_name of the report not found on $net_name"
    }
    lappend sinks $sink
    if {!$every_input} {
      continue
    }
    # every cell input of the net
    foreach iterm [$net getITerms] {
      set cell [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ![$cell isBlock] && [$cell getType] != "CORE_ANTENNACELL"} {
        lappend sinks $iterm
      }
    }
  }
  foreach sink [lsort -unique $sinks] {
    set net [$sink getNet]
    # a name that no cell has, since a later repair round starts its count
    # again on a design that holds the diodes of the rounds before
    set name "${prefix}_[incr ::antenna_diodes]"
    while {[$block findInst $name] != "NULL"} {
      set name "${prefix}_[incr ::antenna_diodes]"
    }
    set diode [odb::dbInst_create $block $master $name]
    $diode setLocation {*}[pin_location $sink]
    $diode setPlacementStatus PLACED
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] == "SIGNAL"} {
        [$diode findITerm [$mterm getName]] connect $net
      }
    }
    set owner [$sink getInst]
    if {[$owner getGroup] != "NULL" || [string match "$::env(SWITCHED_INSTANCE)/*" [$owner getName]]} {
      [fence_group] addInst $diode
    }
    lappend diodes $diode
  }
  if {[llength $diodes] == 0} {
    return 0
  }
  set ::channel_new_cells {}
  foreach diode $diodes {
    lappend ::channel_new_cells [$diode getName]
  }
  move_off_macros
  set new_cells [dict create]
  foreach name $::channel_new_cells {
    dict set new_cells $name 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] == "PLACED" && ![dict exists $new_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set failed [catch {detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    error "antenna: diodes not legalised: $message"
  }
  connect_supplies
  return [llength $diodes]
}
set ::antenna_diodes 0

# Antennas on the global routes: the router's jumpers first (a hop to the
# layer above near the gate), then a diode at each pin still over the ratio
# or near it.
# Called with the global routes in memory, after an incremental route.
proc repair_global_antennas {report prefix {jumpers 1}} {
  # the jumpers are judged on OpenROAD's own ratio, without a cell input's
  # Metal1; the diodes below count it
  if {$jumpers} {
    repair_antennas -jumper_only -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN)
  }
  set violations [check_antennas -report_file $report]
  puts "antenna: $violations nets over the ratio on the global routes"

  # Pins within ANTENNA_MARGIN percent of the ratio get a diode too, since
  # the detailed routes come out longer than the global ones.
  set near [file rootname $report]_near.rpt
  check_antennas -verbose -report_file $near
  if {[llength [antenna_pins $near $::env(ANTENNA_MARGIN)]] == 0} {
    file delete $near
    return
  }
  set congestion [file join [file dirname $report] congestion.rpt]
  global_route -start_incremental -allow_congestion -congestion_iterations $::env(INCREMENTAL_ITERATIONS)
  set diodes [insert_antenna_diodes $near $prefix $::env(ANTENNA_MARGIN)]
  file delete $near
  check_placement -verbose
  file delete -force $congestion
  global_route -end_incremental -congestion_report_file $congestion -allow_congestion
  puts "antenna: $diodes diodes, [check_antennas] nets over the ratio after them"
  set overflow 0
  if {[file exists $congestion]} {
    set handle [open $congestion]
    set overflow [regexp -all {violation type} [read $handle]]
    close $handle
  }
  puts "global route: $overflow overflow markers after the diodes"
  if {$overflow > $::env(ROUTE_MAX_OVERFLOW)} {
    error "global route: $overflow overflow markers, more than $::env(ROUTE_MAX_OVERFLOW)"
  }
}
