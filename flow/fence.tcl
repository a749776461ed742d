# Cells that a repair step added to the fence group but placed outside the
# fence are moved just inside its nearest edge, or legalisation stops.
proc enter_fence {} {
  set box [fence_box]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set margin [expr {2 * $dbu}]
  set moved 0
  foreach inst [[fence_group] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    # a cell already inside stays where it is
    if {$x >= [$box xMin] && $x + $width <= [$box xMax] && $y >= [$box yMin] && $y + $height <= [$box yMax]} {
      continue
    }
    set new_x [expr {min(max($x, [$box xMin] + $margin), [$box xMax] - $width - $margin)}]
    set new_y [expr {min(max($y, [$box yMin] + $margin), [$box yMax] - $height - $margin)}]
    if {$new_x != $x || $new_y != $y} {
      $inst setLocation $new_x $new_y
      incr moved
    }
  }
  puts "fence: $moved switched-domain cells moved in"
}

# clock tree helpers, shared by the tree and global route stages
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc tree_buffer {inst} {
  regexp {(^|/)(clkbuf|delaybuf)_} [$inst getName]
}

proc delay_buffer {inst} {
  regexp {(^|/)delaybuf_} [$inst getName]
}

# tree buffers left without loads go, up to the first one that still drives something
proc drop_unloaded {net} {
  while {$net != "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [clock_driver $net]
    if {$loads > 0 || $driver == "" || ![tree_buffer $driver]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# SRAM clock taps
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

# Repair cells that legalisation would put into an L0 channel crowd its
# routing, so during legalisation the channels are hard blockages and the
# cells already in them are held in place.
proc place_outside_channels {} {
  set block [ord::get_db_block]
  move_off_macros
  set level0 {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$::env(L0_PREFIX)*" [$inst getName]]} {
      lappend level0 [list [[$inst getBBox] yMin] $inst]
    }
  }
  set level0 [lsort -integer -index 0 $level0]
  set channels {}
  for {set pair 0} {$pair < 4} {incr pair} {
    set lower [[lindex $level0 [expr {2 * $pair}] 1] getBBox]
    set upper [[lindex $level0 [expr {2 * $pair + 1}] 1] getBBox]
    lappend channels [list [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]]
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] != "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    foreach channel $channels {
      lassign $channel x_min y_min x_max y_max
      if {[$box xMax] > $x_min && [$box xMin] < $x_max && [$box yMax] > $y_min && [$box yMin] < $y_max} {
        lappend held $inst
        break
      }
    }
  }
  set new_cells [dict create]
  foreach name $::channel_new_cells {
    dict set new_cells $name 1
  }
  # A held cell that repair has sized up can overlap its neighbour, so such
  # pairs are left to the legaliser, which moves them out of the channel.
  set site [[lindex [$block getRows] 0] getSpacing]
  set by_row [dict create]
  foreach inst $held {
    dict lappend by_row [[$inst getBBox] yMin] [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] $inst]
  }
  set crowded [dict create]
  dict for {row cells} $by_row {
    set previous {}
    foreach cell [lsort -integer -index 0 $cells] {
      if {$previous != {} && [lindex $cell 0] < [lindex $previous 1] + 2 * $site} {
        dict set crowded [[lindex $cell 2] getName] 1
        dict set crowded [[lindex $previous 2] getName] 1
      }
      set previous $cell
    }
  }
  foreach name [dict keys $crowded] {
    dict set new_cells $name 1
  }
  # A new cell whose every neighbour lies in its own channel (a hold buffer
  # between a write register and its SRAM pin) stays in the channel: moved
  # out, its nets crossed the mouth twice. These are legalised first, with
  # every other cell locked.
  set local [channel_local_cells $channels $held $new_cells]
  if {[llength $local] > 0} {
    set movable [dict create]
    foreach inst $local {
      dict set movable [$inst getName] 1
    }
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] == "PLACED" && ![dict exists $movable [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    if {[info exists ::env(DPL_MAX_DISPLACEMENT)]} {
      set failed [catch {detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)} message]
    } else {
      set failed [catch {detailed_placement} message]
    }
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    if {$failed} {
      error "channels: cells local to a channel not legalised: $message"
    }
    foreach inst $local {
      dict unset new_cells [$inst getName]
    }
  }
  set blockages {}
  set kept {}
  foreach inst $held {
    if {[dict exists $new_cells [$inst getName]]} {
      # the channel opens only to the east, beyond the legaliser's reach from its middle
      lassign [$inst getLocation] x y
      $inst setLocation [expr {[lindex $channels 0 2] + 2 * [$block getDbUnitsPerMicron]}] $y
      continue
    }
    $inst setPlacementStatus FIRM
    lappend kept $inst
  }
  foreach channel $channels {
    lappend blockages [odb::dbBlockage_create $block {*}$channel]
  }
  puts "channels: [llength $kept] cells held, [llength $local] new cells local to their channel, [expr {[llength $held] - [llength $kept]}] new cells moved out"
  # the routed-design repair strings wire buffers along long routes, which may
  # need to travel further than the default
  set before_legal [dict create]
  foreach name $::channel_new_cells {
    set inst [$block findInst $name]
    if {$inst != "NULL"} {
      dict set before_legal $name [$inst getLocation]
    }
  }
  if {[info exists ::env(DPL_MAX_DISPLACEMENT)]} {
    detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
  } else {
    detailed_placement
  }
  set far 0
  set worst 0
  set worst_name ""
  dict for {name location} $before_legal {
    lassign $location x y
    lassign [[$block findInst $name] getLocation] new_x new_y
    set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / double([$block getDbUnitsPerMicron])}]
    if {$distance > 50} {
      incr far
    }
    if {$distance > $worst} {
      set worst $distance
      set worst_name "$name from ([expr {$x / double([$block getDbUnitsPerMicron])}], [expr {$y / double([$block getDbUnitsPerMicron])}])"
    }
  }
  puts [format "legalisation: %d new cells moved over 50 um, the furthest %.1f um (%s)" $far $worst $worst_name]
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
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

# Loads of a net in bands of rows, snaking, so that each run of eight lies
# together.
proc loads_in_order {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [pin_location $iterm] x y
    set band [expr {$y / (20 * $dbu)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $iterm]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set loads {}
  foreach entry $keyed {
    lappend loads [lindex $entry 2]
  }
  return $loads
}

# The kit's fanout limit of 8 holds on every net, and repair reaches neither
# constants nor the clock tree. A tie keeps its first eight loads (keep 8) and
# each further eight get a tie of their own. A clock net gets one more level
# (keep 0): each eight loads get a buffer driven from the net.
proc split_fanout {net master prefix keep} {
  set block [ord::get_db_block]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set loads [loads_in_order $net]
  set copies 0
  for {set first $keep} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set name "${prefix}_[incr ::fanout_copies]"
    set cell [odb::dbInst_create $block $master $name]
    $cell setLocation {*}[pin_location [lindex $group 0]]
    $cell setPlacementStatus PLACED
    set wire [odb::dbNet_create $block ${name}_wire]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $wire
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] != "SIGNAL"} {
        continue
      }
      if {[$mterm getIoType] == "OUTPUT"} {
        [$cell findITerm [$mterm getName]] connect $wire
      } else {
        [$cell findITerm [$mterm getName]] connect $net
      }
    }
    incr copies
  }
  return $copies
}
set ::fanout_copies 0

# A constant's loads in groups of at most eight that lie together: a group
# ends at eight loads, at a load more than REACH um (Manhattan) from its first
# load, and where the loads of one SRAM end. The first group stays on the tie
# itself, which is moved to it; each further group gets a tie of its own at its
# first load. Groups cut from the row order alone let one tie drive SRAM
# inputs across the die and break the slew limit.
proc constant_groups {net reach} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set limit [expr {$reach * $dbu}]
  set by_macro [dict create]
  set others {}
  foreach iterm [loads_in_order $net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      dict lappend by_macro [$inst getName] $iterm
    } else {
      lappend others $iterm
    }
  }
  set runs [dict values $by_macro]
  if {[llength $others] > 0} {
    lappend runs $others
  }
  set groups {}
  foreach run $runs {
    set group {}
    foreach iterm $run {
      lassign [pin_location $iterm] x y
      if {[llength $group] > 0} {
        if {[llength $group] == 8 || abs($x - $x0) + abs($y - $y0) > $limit} {
          lappend groups $group
          set group {}
        }
      }
      if {[llength $group] == 0} {
        set x0 $x
        set y0 $y
      }
      lappend group $iterm
    }
    if {[llength $group] > 0} {
      lappend groups $group
    }
  }
  return $groups
}

proc split_constant {net master prefix reach} {
  set block [ord::get_db_block]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set groups [constant_groups $net $reach]
  if {[llength $groups] == 0} {
    return 0
  }
  [$driver getInst] setLocation {*}[pin_location [lindex $groups 0 0]]
  set copies 0
  foreach group [lrange $groups 1 end] {
    set name "${prefix}_[incr ::fanout_copies]"
    set cell [odb::dbInst_create $block $master $name]
    $cell setLocation {*}[pin_location [lindex $group 0]]
    $cell setPlacementStatus PLACED
    set wire [odb::dbNet_create $block ${name}_wire]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $wire
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] != "SIGNAL"} {
        continue
      }
      if {[$mterm getIoType] == "OUTPUT"} {
        [$cell findITerm [$mterm getName]] connect $wire
      }
    }
    incr copies
  }
  return $copies
}

# Channels between facing SRAM pairs, as boxes in database units, with the
# SRAMs that face each
proc sram_channels {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set limit [expr {100 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set channels {}
  foreach lower $macros {
    foreach upper $macros {
      set low [$lower getBBox]
      set high [$upper getBBox]
      set gap [expr {[$high yMin] - [$low yMax]}]
      if {[$low xMin] == [$high xMin] && $gap > 0 && $gap < $limit} {
        lappend channels [list [list [$low xMin] [$low yMax] [$low xMax] [$high yMin]] [list $lower $upper]]
      }
    }
  }
  return $channels
}

# Repair places wire buffers along a straight line, which may cross an SRAM.
# Such a cell is put just beside the SRAM's nearest side within the core,
# since the legaliser looks for rows only nearby.
proc move_off_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set fence [fence_box]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set moved 0
  foreach name $::channel_new_cells {
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    for {set step 0} {$step < 4} {incr step} {
      lassign [$inst getLocation] x y
      set hit ""
      foreach box $macros {
        if {$x + $width > [$box xMin] && $x < [$box xMax] && $y + $height > [$box yMin] && $y < [$box yMax]} {
          set hit $box
          break
        }
      }
      if {$hit == ""} {
        break
      }
      set best {}
      foreach candidate [list \
          [list [expr {[$hit xMin] - $width - $margin}] $y] [list [expr {[$hit xMax] + $margin}] $y] \
          [list $x [expr {[$hit yMin] - $height - $margin}]] [list $x [expr {[$hit yMax] + $margin}]]] {
        lassign $candidate new_x new_y
        if {$new_x < [$core xMin] || $new_x + $width > [$core xMax] || $new_y < [$core yMin] || $new_y + $height > [$core yMax]} {
          continue
        }
        set in_fence [expr {$new_x >= [$fence xMin] && $new_x + $width <= [$fence xMax] && $new_y >= [$fence yMin] && $new_y + $height <= [$fence yMax]}]
        if {$in_fence != ([$inst getGroup] != "NULL")} {
          continue
        }
        set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
        if {$best == {} || $distance < [lindex $best 0]} {
          set best [list $distance $new_x $new_y]
        }
      }
      if {$best == {}} {
        break
      }
      $inst setLocation [lindex $best 1] [lindex $best 2]
      if {$step == 0} {
        incr moved
      }
    }
  }
  puts "macros: $moved new cells moved off the SRAMs"
}

# Antenna diodes. The tool's own diode repair legalises its diodes among all
# cells and stopped on diodes at SRAM pins (DPL-0036), so the pins that the
# antenna check reports are given a diode each here: at the pin, moved off
# an SRAM, in the fence when the pin's cell is, and legalised with every
# other cell locked.
#
# Pins of a check_antennas report: those marked VIOLATED, or with a margin
# in percent (the report then from check_antennas -verbose, which lists
# every net), each pin whose partial or cumulative area ratio exceeds its
# required ratio less the margin.
proc antenna_pins {report {margin 0}} {
  set handle [open $report]
  set pins [dict create]
  set net ""
  set pin ""
  set ratio 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      set net $name
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {$margin == 0} {
      if {[string match "*VIOLATED*" $line] && $net != "" && $pin != ""} {
        dict set pins "$net $pin" [list $net $pin]
      }
    } elseif {[regexp {^\s+(?:Partial|Cumulative) area ratio:\s+([0-9.]+)} $line -> value]} {
      set ratio $value
    } elseif {[regexp {^\s+Required ratio:\s+([0-9.]+) \((?:Gate area|Cumulative area)\)} $line -> required]} {
      if {$required > 0 && $ratio > $required * (1.0 - $margin / 100.0) && $net != "" && $pin != ""} {
        dict set pins "$net $pin" [list $net $pin]
      }
    }
  }
  close $handle
  return [dict values $pins]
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

# New cells in a channel whose nets reach only cells in the same channel and
# the pins of its two SRAMs
proc channel_local_cells {channels held new_cells} {
  set margin [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set local {}
  foreach inst $held {
    if {![dict exists $new_cells [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set home {}
    foreach channel $channels {
      lassign $channel x_min y_min x_max y_max
      if {$cx > $x_min && $cx < $x_max && $cy > $y_min && $cy < $y_max} {
        set home $channel
      }
    }
    if {$home == {}} {
      continue
    }
    lassign $home x_min y_min x_max y_max
    set inside 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net isSpecial]} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        set inside 0
      }
      foreach other [$net getITerms] {
        if {[$other getInst] == $inst} {
          continue
        }
        lassign [pin_location $other] x y
        if {$x < $x_min - $margin || $x > $x_max + $margin || $y < $y_min - $margin || $y > $y_max + $margin} {
          set inside 0
        }
      }
    }
    if {$inside} {
      lappend local $inst
    }
  }
  return $local
}
