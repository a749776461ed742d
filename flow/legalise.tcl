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
