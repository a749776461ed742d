read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)

# The whole-layer obstructions also cover the block's own pins, which a chip
# router then cannot reach. Each pin is cut out of its layer's obstruction
# with one track pitch around it.
proc cover_rects {width height cutouts} {
  set edges [list 0 $height]
  foreach cut $cutouts {
    lappend edges [lindex $cut 1] [lindex $cut 3]
  }
  set edges [lsort -integer -unique $edges]
  set rects [dict create]
  foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
    set spans {}
    foreach cut $cutouts {
      lassign $cut x_min y_min x_max y_max
      if {$y_min <= $bottom && $y_max >= $top} {
        lappend spans [list $x_min $x_max]
      }
    }
    set gaps {}
    set x 0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x_min x_max
      if {$x_min > $x} {
        lappend gaps [list $x $x_min]
      }
      set x [expr {max($x, $x_max)}]
    }
    if {$x < $width} {
      lappend gaps [list $x $width]
    }

    # a gap continuing the one in the slab below extends that rectangle
    foreach gap $gaps {
      if {[dict exists $rects $gap] && [lindex [dict get $rects $gap] end 1] == $bottom} {
        set last [dict get $rects $gap]
        dict set rects $gap [lreplace $last end end [list [lindex $last end 0] $top]]
      } else {
        dict lappend rects $gap [list $bottom $top]
      }
    }
  }
  set result {}
  dict for {gap ranges} $rects {
    foreach range $ranges {
      lappend result [list [lindex $gap 0] [lindex $range 0] [lindex $gap 1] [lindex $range 1]]
    }
  }
  return $result
}

set cutouts [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set pitch [$layer getPitch]
      dict lappend cutouts [$layer getName] [list \
        [expr {max([$box xMin] - $pitch, 0)}] [expr {max([$box yMin] - $pitch, 0)}] \
        [expr {min([$box xMax] + $pitch, [$die xMax])}] [expr {min([$box yMax] + $pitch, [$die yMax])}]]
    }
  }
}

set handle [open $::env(OUTPUT)]
set text [read $handle]
close $handle
if {![regexp {\n  OBS\n(.*?)\n  END\n} $text section body]} {
  error "lef: no obstruction section in $::env(OUTPUT)"
}
set layers [regexp -all -inline {LAYER (\S+) ;} $body]
set obstruction ""
foreach {match name} $layers {
  set cuts [expr {[dict exists $cutouts $name] ? [dict get $cutouts $name] : {}}]
  append obstruction "    LAYER $name ;\n"
  foreach rect [cover_rects [$die xMax] [$die yMax] $cuts] {
    lassign $rect x_min y_min x_max y_max
    append obstruction [format "      RECT %.3f %.3f %.3f %.3f ;\n" \
      [expr {$x_min / double($dbu)}] [expr {$y_min / double($dbu)}] \
      [expr {$x_max / double($dbu)}] [expr {$y_max / double($dbu)}]]
  }
  puts "lef: $name obstructed, [llength $cuts] pin cutouts"
}
set text [string map [list $section "\n  OBS\n$obstruction  END\n"] $text]
set handle [open $::env(OUTPUT) w]
puts -nonewline $handle $text
close $handle
