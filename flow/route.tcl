source flow/common.tcl
source flow/antenna.tcl
source flow/decap.tcl
load_design_corners
set ::clock_tree_built 1
read_constraints
set_routing
set_dont_use $::env(DONT_USE_CELLS)

# Metal2 at SRAM pin edges
# Only the straight exits of the pins are left open. A pin that holds no
# Metal2 track is reached off the grid, and a Metal2 jog from there onto a
# neighbouring track leaves a corner-to-corner gap of 0.204 to 0.21 um, which
# the router accepts and the kit deck flags (M2.b).
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set metal2 [$tech findLayer Metal2]
set spacing [$metal2 getSpacing]

# an exit is as wide as a wire or the Metal2 landing of a Via2
set half_width [expr {[$metal2 getWidth] / 2}]
set via2 [$tech findLayer Via2]
foreach via [$tech getVias] {
  set layers {}
  foreach shape [$via getBoxes] {
    lappend layers [$shape getTechLayer]
  }
  if {[llength [lsearch -all $layers $via2]] != 1} {
    continue
  }
  foreach shape [$via getBoxes] {
    if {[$shape getTechLayer] == $metal2} {
      set half_width [expr {max($half_width, -[$shape xMin], [$shape xMax])}]
    }
  }
}

set tracks [[$block findTrackGrid $metal2] getGridX]
set origin [lindex $tracks 0]
set half [expr {([lindex $tracks 1] - $origin) / 2}]
set reach [expr {round($::env(SRAM_PIN_EXIT) * [$block getDbUnitsPerMicron])}]
set strips 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach edge {top bottom} {
    set columns {}
    set depth 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      if {($edge == "top" && [$pin yMax] != [$box yMax]) || ($edge == "bottom" && [$pin yMin] != [$box yMin])} {
        continue
      }
      set left [$pin xMin]
      set right [$pin xMax]
      set depth [expr {max($depth, [$pin dy])}]
      # access on a track, half a track off it or at the centre
      set lines [list [expr {($left + $right) / 2}]]
      set line [expr {$origin + ($left - $origin + $half - 1) / $half * $half}]
      for {} {$line <= $right} {incr line $half} {
        lappend lines $line
      }
      foreach line $lines {
        set left [expr {min($left, $line - $half_width)}]
        set right [expr {max($right, $line + $half_width)}]
      }
      lappend columns [list [expr {$left - $spacing}] [expr {$right + $spacing}]]
    }
    if {$columns == {}} {
      continue
    }
    if {$edge == "top"} {
      set low [expr {[$box yMax] - $depth}]
      set high [expr {[$box yMax] + $reach}]
    } else {
      set low [expr {[$box yMin] - $reach}]
      set high [expr {[$box yMin] + $depth}]
    }
    set start [$box xMin]
    foreach column [lsort -integer -index 0 $columns] {
      lassign $column left right
      if {$left > $start} {
        odb::dbObstruction_create $block $metal2 $start $low $left $high
        incr strips
      }
      set start [expr {max($start, $right)}]
    }
    if {$start < [$box xMax]} {
      odb::dbObstruction_create $block $metal2 $start $low [$box xMax] $high
      incr strips
    }
  }
}
puts "route: $strips Metal2 obstructions between SRAM pin exits"

# decap before detailed routing
puts "route: [place_decaps] decap cells in the fence"

# the guides are those of the global route stage, kept in the database
detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -output_maze $::env(STAGE_DIR)/maze.log \
  -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
write_db $::env(STAGE_DIR)/droute.odb

# Antennas are repaired on the global routes (global route stage); what the
# detailed routes still break is reported here, and repaired by the
# routed-design repair stage when that runs.
puts "route: [antenna_misses $::env(STAGE_DIR)/antenna.rpt] pins over the antenna ratio with each cell input's Metal1"

# fill after routing: the cells carry only the rails
filler_placement $::env(FILL_CELLS)
connect_supplies
puts "route: [name_fenced_physical] fill cells in the fence"
write_db $::env(OUTPUT)
