# Clock sink slew on the repaired, routed design.
# Sign-off judges the slew at every register clock pin at the typical corner
# on the nominal extraction (at most CLOCK_SINK_SLEW). The tree stage builds
# the tree on placement estimates, and the repair stage judges slew at the
# slow and fast corners and leaves clock nets to the tree. In record run V17
# one flip-flop of the level-1 register tree hung on a level-6 tree net whose
# other loads lay south of a level-1 SRAM; its route ran about 1.35 mm round
# the memory, and its clock pin read 168 ps at the typical corner.
# Each sink pin of a standard cell over CLOCK_SINK_SLEW less
# CLOCK_SINK_SLEW_MARGIN gets a buffer of CLOCK_SINK_BUFFER beside it, which
# takes the long wire at its input and drives the pin alone. Only the two
# nets that change lose their wires and are routed again; the repair rounds
# of flow/eco.tcl then judge timing, slew, antennas and opens on the result.
source flow/common.tcl
source flow/fence.tcl
source flow/decap.tcl
read_db $::env(INPUT)
foreach lib [concat $::env(LIB_TYP) $::env(MACRO_LIBS_TYP)] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_constraints
set_routing
set_dont_use $::env(DONT_USE_CELLS)
routing_adjustments

# extracted in a session of its own (flow/eco_extract.tcl), since the
# extraction changes the wires of the session's database (DRT-1010 on its
# patches in the detailed route after it)
exec [info nameofexecutable] -exit -no_init flow/eco_extract.tcl >@ stdout 2>@ stderr
read_spef $::env(STAGE_DIR)/input.spef

set limit [expr {$::env(CLOCK_SINK_SLEW) * (1.0 - $::env(CLOCK_SINK_SLEW_MARGIN) / 100.0)}]

# sink pins of standard cells over the limit, worst first, as {pin slew_ns}
proc slow_sinks {limit} {
  set over {}
  set worst 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    if {$vertex eq ""} {
      continue
    }
    set slew [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e9}]
    incr count
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} {
      lappend over [list $pin $slew]
    }
  }
  if {$count == 0} {
    error "clock sinks: no register clock pin found"
  }
  puts [format "clock sinks: %d register clock pins, worst %.1f ps, limit %.1f ps" $count [expr {$worst * 1000}] [expr {$limit * 1000}]]
  return [lsort -real -decreasing -index 1 $over]
}

set over [slow_sinks $limit]
set handle [open $::env(STAGE_DIR)/sinks.rpt w]
foreach item $over {
  puts $handle [format "%s %.1f ps" [get_full_name [lindex $item 0]] [expr {[lindex $item 1] * 1000}]]
}
close $handle

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
if {[llength $over] == 0} {
  puts "clock sinks: nothing over the limit"
  file copy -force $::env(INPUT) $::env(OUTPUT)
  set handle [open $::env(STAGE_DIR)/verdict w]
  puts $handle "nothing to repair"
  close $handle
  exit
}

set before [instance_names]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
set rerouted {}
set buffered 0
foreach item $over {
  lassign $item pin slew
  set pin_name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    puts [format "clock sinks: %s %.1f ps is an SRAM's clock pin, left to the tree" $pin_name [expr {$slew * 1000}]]
    continue
  }
  set net [$iterm getNet]
  set net_name [$net getName]
  set sig_type [$net getSigType]
  lassign [pin_location $iterm] x y
  set existing [instance_names]
  insert_buffer -buffer_cell $::env(CLOCK_SINK_BUFFER) -load_pins [list $pin] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clock_sink -net_name clock_sink_net
  foreach added [added_since $existing] {
    # named in the switched instance with its sink, so that the UPF's
    # element holds it
    if {[string match "$::env(SWITCHED_INSTANCE)/*" [$inst getName]] && ![string match "$::env(SWITCHED_INSTANCE)/*" [$added getName]]} {
      $added rename "$::env(SWITCHED_INSTANCE)/[$added getName]"
    }
    foreach other [$added getITerms] {
      if {[$other isOutputSignal]} {
        [$other getNet] setSigType $sig_type
        lappend rerouted [[$other getNet] getName]
      }
    }
    puts [format "clock sinks: %s (%s) drives %s, %.1f ps on net %s" [$added getName] $::env(CLOCK_SINK_BUFFER) $pin_name [expr {$slew * 1000}] $net_name]
  }
  lappend rerouted $net_name
  incr buffered
}
if {$buffered == 0} {
  error "clock sinks: [llength $over] pins over the limit, none of them buffered"
}

join_fence $before
enter_fence
leave_fence
connect_supplies
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] == "PLACED" && [dict exists $masters $name] && [dict get $masters $name] == [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "clock sinks: [place_decaps] decap cells in the fence"

# the changed nets, and any net of a cell that legalisation moved, lose
# their wires
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] != [list [$inst getLocation] [[$inst getMaster] getName]]} {
    foreach other [$inst getITerms] {
      set net [$other getNet]
      if {$net != "NULL" && ![$net isSpecial]} {
        lappend rerouted [$net getName]
      }
    }
  }
}
set rerouted [lsort -unique $rerouted]
foreach name $rerouted {
  set wire [[$block findNet $name] getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
check_placement -verbose
global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -allow_congestion
set overflow [overflow_markers $::env(STAGE_DIR)/congestion.rpt]
if {$overflow > 0} {
  error "clock sinks: $overflow global route overflow markers"
}
puts "clock sinks: [llength $rerouted] nets routed again: [join $rerouted]"
detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
set markers [overflow_markers $::env(STAGE_DIR)/route_drc.rpt]
if {$markers > 0} {
  error "clock sinks: $markers router violations"
}
filler_placement $::env(FILL_CELLS)
connect_supplies
name_fenced_physical
write_db $::env(OUTPUT)

# the new routes, judged as above; the database is written before the
# extraction, which drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_DIR)/routed.spef
read_spef $::env(STAGE_DIR)/routed.spef
set left [slow_sinks $limit]
puts "clock sinks: $buffered sinks buffered, [llength $left] over the limit after"
if {[llength $left] > 0} {
  error "clock sinks: [llength $left] sink pins still over the limit, worst [get_full_name [lindex $left 0 0]]"
}
set handle [open $::env(STAGE_DIR)/verdict w]
puts $handle "buffered $buffered"
close $handle
