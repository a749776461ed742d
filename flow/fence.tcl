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
