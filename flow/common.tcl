proc load_design {} {
  read_db $::env(INPUT)
  foreach lib [concat $::env(LIB_SLOW) $::env(MACRO_LIBS_SLOW)] {
    read_liberty $lib
  }
}

# The SDC is read once per session; a name in it that matches nothing stops the stage.
# Sources the constraints in one mode and returns what they printed.
# with_output_to_variable catches an error and returns it, so the body ends
# by setting a flag that only a clean read reaches.
proc source_constraints {mode} {
  set ::mode $mode
  set ::sdc_sourced 0
  set result [with_output_to_variable sdc_log {
    source $::env(SDC)
    set ::sdc_sourced 1
  }]
  if {!$::sdc_sourced} {
    puts $sdc_log
    error "constraints: $::env(SDC) stops with an error in mode $mode: $result"
  }
  return $sdc_log
}

proc read_constraints {} {
  set sdc_log [source_constraints func]
  puts $sdc_log
  set missing [regexp -all -line -inline {^.*(not found|matches no|no match).*$} $sdc_log]
  if {[llength $missing] > 0} {
    error "constraints: [llength $missing] names match nothing in $::env(SDC)"
  }
}

proc fence_group {} {
  return [[ord::get_db_block] findGroup $::env(FENCE_NAME)]
}

proc fence_insts {} {
  set names {}
  foreach inst [[fence_group] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Every supply pin goes to its domain's rail: VDD_PYR inside the fence group,
# VDD elsewhere, VSS everywhere. global_connect alone leaves new cells of a
# region on the first rule's net, so the pins are connected here one by one.
proc connect_supplies {} {
  set block [ord::get_db_block]
  foreach name {VDD VDD_PYR VSS} {
    if {[$block findNet $name] == "NULL"} {
      set net [odb::dbNet_create $block $name]
      $net setSpecial
      $net setSigType [expr {$name == "VSS" ? "GROUND" : "POWER"}]
    }
  }
  set vdd [$block findNet VDD]
  set vdd_pyr [$block findNet VDD_PYR]
  set vss [$block findNet VSS]
  set fenced [fence_insts]
  set box [fence_box]
  foreach inst [$block getInsts] {
    set inside [dict exists $fenced [$inst getName]]
    # fill cells belong to no group and take the rail of the rows they stand in
    set physical 1
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] == "SIGNAL"} {
        set physical 0
      }
    }
    if {!$inside && $physical && [$inst getGroup] == "NULL" && ![[$inst getMaster] isBlock]} {
      set bbox [$inst getBBox]
      set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
      set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
      set inside [expr {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]}]
    }
    set power [expr {$inside ? $vdd_pyr : $vdd}]
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type == "POWER"} {
        $iterm connect $power
        $iterm setSpecial
      } elseif {$type == "GROUND"} {
        $iterm connect $vss
        $iterm setSpecial
      }
    }
  }
}

# Global-route capacity kept free on each layer, the same in every stage that
# routes globally. Metal2 carries most pin access, so it keeps more slack.
# Every net of an L0 pair leaves its channel on Metal3 or Metal5, so those
# keep less: with 0.4 and 0.15 the router sent 99 nets more than 1 mm round
# the L0 column and the level-1 pairs, with 0.3 and 0.05 it sent 15
# (runs/global_route.rst).
proc routing_adjustments {} {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.3
  set_global_routing_layer_adjustment Metal4-Metal5 0.05

  # The SRAMs' Metal2 and Metal4 obstructions leave gaps that the global
  # router counts as tracks but the detailed router cannot use, so a net
  # guided across an SRAM there ended in shorts with the Metal5 straps. The
  # inside of each SRAM, two global-route cells (7.2 um each) clear of its
  # edges, gets no capacity on them.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin 15.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set south [expr {[$box yMin] / double($dbu) + $margin}]
    set north [expr {[$box yMax] / double($dbu) - $margin}]
    set region [list [expr {[$box xMin] / double($dbu) + $margin}] $south [expr {[$box xMax] / double($dbu) - $margin}] $north]
    foreach layer {Metal2 Metal4} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
  }
}

# router markers in a congestion report, none when it was not written
proc overflow_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set handle [open $file]
  set count [regexp -all {violation type} [read $handle]]
  close $handle
  return $count
}

# The specification's corners take the slow corner with maximum and the fast
# corner with minimum RC: capacitance 1.12 and 0.88 times nominal
# (RC_SLOW_FACTOR, RC_FAST_FACTOR). The platform's RC script and the
# extraction rules are nominal, so the estimates take the factors here, and
# extracted parasitics through scaled_spef.
proc set_routing {} {
  set_routing_layers -signal $::env(ROUTING_LAYERS)
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[info exists ::rc_corners]} {
    set corners {slow fast}
  } else {
    # a session with one corner, the slow one unless a view names another
    set corners {{}}
  }
  foreach corner $corners {
    set which [expr {$corner != "" ? $corner : ([info exists ::rc_corner] ? $::rc_corner : "slow")}]
    set factor [expr {$which == "fast" ? $::env(RC_FAST_FACTOR) : $::env(RC_SLOW_FACTOR)}]
    foreach command {set_layer_rc set_wire_rc} {
      rename ::$command ::nominal_$command
      proc ::$command {args} "[list scaled_rc $command $corner $factor] \$args"
    }
    # The platform's script gives each via a tenth of the kit's cut
    # resistance (2 ohms against the technology LEF's 20 for Via1 to Via4),
    # while the extraction puts 20 ohms on each cut. The kit's values follow.
    set failed [catch {
      source $::env(PLATFORM_DIR)/setRC.tcl
      foreach {name ohms} [kit_cut_resistances] {
        if {[[ord::get_db_tech] findLayer $name] != "NULL" && $name != "Cont"} {
          set_layer_rc -via $name -resistance [expr {$ohms / 1000.0}]
        }
      }
    } message]
    foreach command {set_layer_rc set_wire_rc} {
      rename ::$command {}
      rename ::nominal_$command ::$command
    }
    if {$failed} {
      error "RC for corner '$corner': $message"
    }
  }
}

# cut layers and their resistance per cut in ohms, from the technology LEF
proc kit_cut_resistances {} {
  set handle [open $::env(TECH_LEF)]
  set cuts {}
  set layer ""
  set cut 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer != "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer != "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      lappend cuts $layer $ohms
    } elseif {$layer != "" && [regexp "^\\s*END\\s+$layer\\s*\$" $line]} {
      set layer ""
    }
  }
  close $handle
  if {[llength $cuts] == 0} {
    error "no cut resistance found in $::env(TECH_LEF)"
  }
  return $cuts
}

proc scaled_rc {command corner factor arguments} {
  set index [lsearch -exact $arguments -capacitance]
  if {$index >= 0} {
    incr index
    lset arguments $index [expr {[lindex $arguments $index] * $factor}]
  }
  if {$corner != ""} {
    lappend arguments -corner $corner
  }
  nominal_$command {*}$arguments
}

# a copy of a nominal SPEF whose capacitance unit carries the corner's factor
proc scaled_spef {nominal scaled factor} {
  set in [open $nominal]
  set out [open $scaled w]
  set header 1
  set found 0
  while {[gets $in line] >= 0} {
    if {$header && [regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $factor}] $unit"
      set found 1
      set header 0
    }
    puts $out $line
  }
  close $in
  close $out
  if {!$found} {
    error "no C_UNIT in $nominal"
  }
}

# Cells added after the netlist join the fence when their net belongs to the
# switched domain: driven from inside it, or driven from outside and loading
# only cells inside it. Buffers on always-on nets stay out.
proc join_fence {before} {
  set group [fence_group]
  set fenced [fence_insts]
  set block [ord::get_db_block]
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added $inst
    }
  }
  set changed 1
  set inside 0
  while {$changed} {
    set changed 0
    foreach inst $added {
      if {[dict exists $fenced [$inst getName]]} {
        continue
      }
      set from_fence 0
      set loads_inside 1
      set loads 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || [$net isSpecial]} {
          continue
        }
        if {[$iterm isInputSignal]} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [dict exists $fenced [[$other getInst] getName]]} {
              set from_fence 1
            }
          }
        } elseif {[$iterm isOutputSignal]} {
          foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
              incr loads
              if {![dict exists $fenced [[$other getInst] getName]]} {
                set loads_inside 0
              }
            }
          }
          if {[llength [$net getBTerms]] > 0} {
            set loads_inside 0
          }
        }
      }
      if {$from_fence || ($loads > 0 && $loads_inside)} {
        $group addInst $inst
        dict set fenced [$inst getName] 1
        incr inside
        set changed 1
      }
    }
  }
  puts "fence: [llength $added] new cells, $inside joined $::env(FENCE_NAME)"
}

# setup at the slow corner, hold at both
proc load_design_corners {} {
  read_db $::env(INPUT)
  define_corners slow fast
  set ::rc_corners 1
  foreach lib [concat $::env(LIB_SLOW) $::env(MACRO_LIBS_SLOW)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(LIB_FAST) $::env(MACRO_LIBS_FAST)] {
    read_liberty -corner fast $lib
  }
}

proc fence_box {} {
  return [lindex [[[fence_group] getRegion] getBoundaries] 0]
}

# Always-on cells that a stage dropped inside the fence are moved just outside
# its nearest edge, or legalisation stops; the placer then spreads them.
proc leave_fence {} {
  set box [fence_box]
  set fenced [fence_insts]
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $fenced [$inst getName]] || [[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    if {$x + $width <= [$box xMin] || $x >= [$box xMax] || $y >= [$box yMax] || $y < [$box yMin]} {
      continue
    }
    set to_west [expr {$x + $width - [$box xMin]}]
    set to_east [expr {[$box xMax] - $x}]
    set to_south [expr {$y - [$box yMin]}]
    if {$to_south <= $to_west && $to_south <= $to_east} {
      $inst setLocation $x [expr {[$box yMin] - 2 * [[$inst getMaster] getHeight]}]
    } elseif {$to_west <= $to_east} {
      $inst setLocation [expr {[$box xMin] - $width - 2000}] $y
    } else {
      $inst setLocation [expr {[$box xMax] + 2000}] $y
    }
    incr moved
  }
  puts "fence: $moved always-on cells moved out"
}

proc added_since {before} {
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added $inst
    }
  }
  return $added
}

proc instance_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

proc slack_report {file} {
  set report [open $file w]
  foreach corner {slow fast} {
    puts $report "setup_wns_${corner}_ns [format %.3f [sta::worst_slack -max -corner $corner]]"
    puts $report "hold_wns_${corner}_ns [format %.3f [sta::worst_slack -min -corner $corner]]"
  }
  puts $report "setup_tns_ns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
  puts $report "hold_tns_ns [sta::format_time [sta::total_negative_slack_cmd min] 3]"
  close $report
}

# An SRAM's pins lie along one edge, far from its origin, so a load is
# placed by its pin.
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}
