# An SRAM needs 0.31 to 0.42 ns of hold on its inputs at the fast corner, so
# its clock pin leads the mean arrival of its domain's registers by
# SRAM_CLOCK_LEAD at the slow corner; the paths into the SRAMs have the
# setup slack to give, and the read paths out of them gain it. The tree
# builder balances every SRAM to the registers, and most delay buffers in
# front of an SRAM also lie in front of registers, so taking buffers out
# left the SRAMs between 0.0 and 0.5 ns ahead, and the hold repair then put
# a buffer on almost every SRAM input. Instead, each SRAM's leaf buffer
# takes its clock from the net further up its own branch whose arrival gives
# the lead, through a buffer next to that net's driver.

proc source_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return ""
}

# Goal arrival of the SRAM clock pins: the mean arrival of their domain's
# registers less the lead.
proc sram_clock_goals {} {
  set lead $::env(SRAM_CLOCK_LEAD)
  set sums [dict create aon 0.0 pyr 0.0]
  set counts [dict create aon 0 pyr 0]
  foreach pin [all_registers -clock [get_clocks pclk] -clock_pins] {
    if {[string match "*/A_CLK" [get_full_name $pin]]} {
      continue
    }
    set domain [expr {[string match "u_pyramid/*" [get_full_name $pin]] ? "pyr" : "aon"}]
    dict set sums $domain [expr {[dict get $sums $domain] + [get_property $pin arrival_max_rise]}]
    dict incr counts $domain
  }
  set goals [dict create]
  foreach domain {aon pyr} {
    dict set goals $domain [expr {[dict get $sums $domain] / [dict get $counts $domain] - $lead}]
  }
  return $goals
}

# SRAM clock pins by leaf: a buffer that drives SRAM clock pins alone. Where
# an SRAM shares its driver with registers, it gets a leaf of its own.
proc sram_leaves {} {
  set block [ord::get_db_block]
  set by_net [dict create]
  set sta_nets [dict create]
  foreach pin [get_pins -hierarchical */A_CLK] {
    set sta_net [get_nets -of_objects $pin]
    dict lappend by_net [get_full_name $sta_net] $pin
    dict set sta_nets [get_full_name $sta_net] $sta_net
  }
  set leaves [dict create]
  dict for {net_name pins} $by_net {
    # names of the timer and the database differ in their escapes
    set net [sta::sta_to_db_net [dict get $sta_nets $net_name]]
    set driver [clock_driver $net]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$driver == "" || ![tree_buffer $driver] || $loads != [llength $pins]} {
      set sum_x 0.0
      set sum_y 0.0
      foreach pin $pins {
        set box [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm A_CLK] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      }
      set dbu [$block getDbUnitsPerMicron]
      set existing [instance_names]
      insert_buffer -buffer_cell $::env(SRAM_TAP_BUFFER) -net [dict get $sta_nets $net_name] -load_pins $pins \
        -location [list [expr {$sum_x / [llength $pins] / $dbu}] [expr {$sum_y / [llength $pins] / $dbu}]] \
        -buffer_name clkbuf_sramleaf -net_name clknet_sramleaf
      set driver [lindex [added_since $existing] 0]
    }
    dict set leaves [$driver getName] $pins
  }
  return $leaves
}

proc tap_domain {pins} {
  expr {[string match "u_pyramid/*" [get_full_name [lindex $pins 0]]] ? "pyr" : "aon"}
}

proc leaf_arrival {pins} {
  tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]
}

# nets up a leaf's branch, from its input to the first driver that is no
# tree buffer (a clock gate or the port)
proc branch_nets {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 200} {incr depth} {
    set driver [clock_driver $net]
    if {$driver == "" || ![tree_buffer $driver]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    lappend nets $net
  }
  return $nets
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc move_tap {tap net} {
  set input [$tap findITerm A]
  $input disconnect
  $input connect $net
  lassign [source_location $net] x y
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
}

# Builds the taps at the tree stage: every leaf starts behind a tap on its
# own input net and moves up its branch while it arrives after its goal, or
# down while the lead is more than twice the tolerance over.
proc tap_sram_clocks {} {
  set block [ord::get_db_block]
  set tolerance 0.05
  set leaves [sram_leaves]
  estimate_parasitics -placement
  set taps [dict create]
  set branches [dict create]
  set positions [dict create]
  set turned [dict create]
  dict for {leaf pins} $leaves {
    set inst [$block findInst $leaf]
    set net [[$inst findITerm A] getNet]
    dict set branches $leaf [lmap branch_net [branch_nets $net] {$branch_net getName}]
    set existing [instance_names]
    insert_buffer -buffer_cell $::env(SRAM_TAP_BUFFER) -load_pins [get_pins [$inst getName]/A] \
      -buffer_name clkbuf_sramtap -net_name clknet_sramtap
    set tap [lindex [added_since $existing] 0]
    if {[tap_domain $pins] == "pyr"} {
      [fence_group] addInst $tap
    }
    move_tap $tap $net
    dict set taps $leaf $tap
    dict set positions $leaf 0
    dict set turned $leaf 0
  }
  for {set pass 0} {$pass < 12} {incr pass} {
    estimate_parasitics -placement
    set goals [sram_clock_goals]
    set moves 0
    dict for {leaf pins} $leaves {
      if {[dict get $turned $leaf]} {
        continue
      }
      set excess [expr {[leaf_arrival $pins] - [dict get $goals [tap_domain $pins]]}]
      set position [dict get $positions $leaf]
      set branch [dict get $branches $leaf]
      if {$excess > $tolerance && $position < [llength $branch] - 1} {
        # the kit's fanout limit of 8 holds on clock nets too
        if {[net_loads [$block findNet [lindex $branch [expr {$position + 1}]]]] >= 8} {
          dict set turned $leaf 1
          continue
        }
        incr position
      } elseif {$excess < -2 * $tolerance && $position > 0} {
        incr position -1
        # a leaf that turns back down stays there
        dict set turned $leaf 1
      } else {
        continue
      }
      dict set positions $leaf $position
      move_tap [dict get $taps $leaf] [$block findNet [lindex $branch $position]]
      incr moves
    }
    if {$moves == 0} {
      break
    }
  }
  # branch nets that now drive nothing lose their buffers
  dict for {leaf branch} $branches {
    set first [$block findNet [lindex $branch 0]]
    if {$first != "NULL"} {
      drop_unloaded $first
    }
  }
  estimate_parasitics -placement
  report_sram_taps $leaves
}

proc report_sram_taps {leaves} {
  set goals [sram_clock_goals]
  dict for {leaf pins} $leaves {
    set tap [clock_driver [[[[ord::get_db_block] findInst $leaf] findITerm A] getNet]]
    set arrival [leaf_arrival $pins]
    set goal [dict get $goals [tap_domain $pins]]
    set net [expr {$tap == "" ? "" : [[$tap findITerm A] getNet]}]
    puts [format "clock tree: SRAM leaf %s (%d pins) %.3f ns, goal %.3f, lead %.3f ns, tap %s on %s (%s loads)" \
      $leaf [llength $pins] $arrival $goal [expr {$goal + $::env(SRAM_CLOCK_LEAD) - $arrival}] \
      [expr {$tap == "" ? "none" : [$tap getName]}] \
      [expr {$tap == "" ? "" : [$net getName]}] [expr {$tap == "" ? "" : [net_loads $net]}]]
  }
}

# After global route the routed clock wires are slower than the placement
# estimate, so each tap that arrives late moves one net up its branch. The
# names of the moved taps are returned, to be legalised as new cells.
proc retune_sram_taps {} {
  set block [ord::get_db_block]
  set tolerance 0.05
  set goals [sram_clock_goals]
  set leaves [dict create]
  foreach pin [get_pins -hierarchical */A_CLK] {
    set leaf [clock_driver [sta::sta_to_db_net [get_nets -of_objects $pin]]]
    dict lappend leaves [$leaf getName] $pin
  }
  set moved {}
  dict for {leaf pins} $leaves {
    set tap [clock_driver [[[$block findInst $leaf] findITerm A] getNet]]
    if {$tap == "" || ![string match "*clkbuf_sramtap*" [$tap getName]]} {
      continue
    }
    set excess [expr {[leaf_arrival $pins] - [dict get $goals [tap_domain $pins]]}]
    set net [[$tap findITerm A] getNet]
    set driver [clock_driver $net]
    if {$excess > $tolerance && $driver != "" && [tree_buffer $driver] && [net_loads [[$driver findITerm A] getNet]] < 8} {
      move_tap $tap [[$driver findITerm A] getNet]
      drop_unloaded $net
      lappend moved [$tap getName]
    }
  }
  puts "clock tree: [llength $moved] SRAM taps moved up their branch"
  return $moved
}
