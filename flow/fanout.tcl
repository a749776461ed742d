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
