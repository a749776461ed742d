source flow/common.tcl
source flow/fence.tcl
load_design_corners
set ::clock_tree_built 1
read_constraints
set_routing
set_dont_use $::env(DONT_USE_CELLS)

# parasitics of the routed wires
proc extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(STAGE_DIR)/routed.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(STAGE_DIR)/routed.spef
  }
}
extract
slack_report $::env(STAGE_DIR)/routed.rpt
report_worst_slack -max
report_worst_slack -min

# Only a routed design that misses timing is changed. The repaired cells are
# legalised among the others, and only their nets are routed again.
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set shift_hold 0.0
set ::mode shift
with_output_to_variable shift_log {
  source $::env(SDC)
}
set shift_hold [sta::worst_slack -min]
unset_case_analysis [get_ports {rst_n ring_rst_n pwr_good}]
read_constraints
puts "eco: setup $setup ns, hold $hold ns, shift hold $shift_hold ns"

# slew and capacitance from the extracted wires
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts "eco: $slew_misses slew and $cap_misses capacitance misses"

if {$setup < 0 || $hold < 0 || $shift_hold < 0 || $slew_misses > 0 || $cap_misses > 0} {
  set before [instance_names]
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  remove_fillers
  global_route -start_incremental
  repair_design
  if {$setup < 0} {
    repair_timing -setup -setup_margin 0.02
  }
  if {$hold < 0} {
    repair_timing -hold -hold_margin 0.02
  }
  if {$shift_hold < 0} {
    set ::mode shift
    with_output_to_variable shift_log {
      source $::env(SDC)
    }
    repair_timing -hold -hold_margin 0.02
    unset_case_analysis [get_ports {rst_n ring_rst_n pwr_good}]
    read_constraints
  }
  join_fence $before
  enter_fence
  leave_fence
  connect_supplies
  # holding the channel cells fixed left overlaps with the repair buffers here
  set placed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  # Cells that the repair neither added, resized nor moved into the fence are
  # locked, so that only those move and few wires must be routed again.
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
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

  # The router keeps old wires on nets whose pins moved, so the wires of every
  # net on a new, moved or resized cell are taken off and routed again.
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $placed [$inst getName]] && [dict get $placed [$inst getName]] == $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  # Wires into SRAM pins and ports can hold off-grid diagonal steps that the
  # router cannot read back (DRT-1010), so those nets are routed again too.
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net != "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: wires of [dict size $touched] nets taken off"
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
  set handle [open $::env(STAGE_DIR)/route_drc.rpt]
  set markers [regexp -all {violation type} [read $handle]]
  close $handle
  if {$markers > 0} {
    error "eco: $markers router violations after the repair"
  }
  filler_placement $::env(FILL_CELLS)
  connect_supplies
  check_antennas
  extract
  slack_report $::env(STAGE_DIR)/eco.rpt
  report_worst_slack -max
  report_worst_slack -min
} else {
  file copy -force $::env(STAGE_DIR)/routed.rpt $::env(STAGE_DIR)/eco.rpt
}
# Antenna diodes are not placed here yet: the tool's own repair could not
# legalise them next to the fence, so the violations are only reported.
check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt
write_db $::env(OUTPUT)
