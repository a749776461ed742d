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
  foreach inst [$block getInsts] {
    set power [expr {[dict exists $fenced [$inst getName]] ? $vdd_pyr : $vdd}]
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
