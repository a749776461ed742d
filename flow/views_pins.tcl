read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# sort key along each side
set sides {north {x "west to east"} east {y "south to north"} south {x "west to east"} west {y "south to north"}}
set rows [dict create north {} east {} south {} west {}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    error "pins: $name has [llength $boxes] shapes, one expected"
  }
  set box [lindex $boxes 0]
  set touched {}
  if {[$box yMax] == [$die yMax]} { lappend touched north }
  if {[$box xMax] == [$die xMax]} { lappend touched east }
  if {[$box yMin] == [$die yMin]} { lappend touched south }
  if {[$box xMin] == [$die xMin]} { lappend touched west }
  if {[llength $touched] != 1} {
    error "pins: $name touches [expr {[llength $touched] ? [join $touched {, }] : {no edge}}], one edge expected"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict lappend rows [lindex $touched 0] [list $name [[$box getTechLayer] getName] $x $y]
}

set handle [open $::env(OUTPUT) w]
puts $handle [format "die %.3f %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
set total 0
dict for {side order} $sides {
  lassign $order axis direction
  set index [expr {$axis eq "x" ? 2 : 3}]
  set ports [lsort -real -index $index [dict get $rows $side]]
  puts $handle ""
  puts $handle "$side, $direction, [llength $ports] ports"
  foreach port $ports {
    lassign $port name layer x y
    puts $handle [format "  %-14s %-7s %9.3f %9.3f" $name $layer $x $y]
  }
  incr total [llength $ports]
}
close $handle
puts "pins: $total signal ports written to $::env(OUTPUT)"
