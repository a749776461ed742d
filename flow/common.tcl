proc load_design {} {
  read_db $::env(INPUT)
  foreach lib [concat $::env(LIB_SLOW) $::env(MACRO_LIBS_SLOW)] {
    read_liberty $lib
  }
}

# The SDC is read once per session; a name in it that matches nothing stops the stage.
proc read_constraints {} {
  set ::mode func
  with_output_to_variable sdc_log {
    source $::env(SDC)
  }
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

proc set_routing {} {
  set_routing_layers -signal $::env(ROUTING_LAYERS)
  source $::env(PLATFORM_DIR)/setRC.tcl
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

