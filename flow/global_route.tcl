source flow/common.tcl
load_design
set_routing

# Metal2 and Metal3 carry most pin access, so they keep more slack
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

set congestion $::env(STAGE_DIR)/groute_congestion.rpt
global_route -congestion_report_file $congestion -allow_congestion -verbose

# overflow markers in each L0 channel
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level0 {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match "$::env(L0_PREFIX)*" [$inst getName]]} {
    lappend level0 [list [[$inst getBBox] yMin] [[$inst getBBox] yMax] [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set level0 [lsort -integer -index 0 $level0]
set markers {}
if {[file exists $congestion]} {
  set handle [open $congestion]
  foreach {all x1 y1 x2 y2 layer} [regexp -all -inline {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)} [read $handle]] {
    lappend markers [list $x1 $y1 $x2 $y2 $layer]
  }
  close $handle
}
set report [open $::env(STAGE_DIR)/congestion.rpt w]
puts $report "overflow markers in the design: [llength $markers]"
for {set pair 0} {$pair < 4} {incr pair} {
  lassign [lindex $level0 [expr {2 * $pair}]] lower_bottom lower_top x_min x_max
  lassign [lindex $level0 [expr {2 * $pair + 1}]] upper_bottom
  set count 0
  foreach marker $markers {
    lassign $marker x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2.0 * $dbu}]
    set y [expr {($y1 + $y2) / 2.0 * $dbu}]
    if {$x >= $x_min && $x <= $x_max && $y >= $lower_top && $y <= $upper_bottom} {
      incr count
    }
  }
  puts $report [format "channel %d (y %.2f to %.2f um): %d overflow markers" $pair \
    [expr {$lower_top / double($dbu)}] [expr {$upper_bottom / double($dbu)}] $count]
}
close $report
