source flow/common.tcl
source flow/fence.tcl
source flow/clock_tree.tcl
source flow/sram_taps.tcl
source flow/legalise.tcl
source flow/fanout.tcl
source flow/antenna.tcl
source flow/decap.tcl
source flow/buffer_chains.tcl
load_design_corners
set ::clock_tree_built 1
read_constraints
set_routing
set_dont_use $::env(DONT_USE_CELLS)
routing_adjustments

# Antennas of a detailed-routed design: each net with a pin over the ratio
# (an SRAM input with its internal ratio) gets a diode at every cell input,
# only those nets lose their wires, and they are routed again, globally and
# in detail, while every other wire stays. Up to PASSES passes; returns the
# pins still over the ratio. The router's markers stop the flow.
proc repair_routed_antennas {stage_dir passes} {
  set block [ord::get_db_block]
  check_antennas -verbose -report_file $stage_dir/antenna_pass_all.rpt
  set pins [llength [antenna_pins $stage_dir/antenna_pass_all.rpt]]
  for {set pass 1} {$pass <= $passes && $pins > 0} {incr pass} {
    # The diodes go into the gaps that the decap cells left, since the
    # router stops on a cell removed after its first pass (DRT-0297).
    set before [instance_names]
    set diodes [insert_antenna_diodes $stage_dir/antenna_pass_all.rpt antenna_routed 0 1]
    set rerouted {}
    foreach inst [added_since $before] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || [$net isSpecial]} {
          continue
        }
        set wire [$net getWire]
        if {$wire != "NULL"} {
          odb::dbWire_destroy $wire
        }
        dict set rerouted [$net getName] 1
      }
    }
    guide_routes $stage_dir
    detailed_route -output_drc $stage_dir/antenna_pass_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
    set markers [overflow_markers $stage_dir/antenna_pass_drc.rpt]
    if {$markers > 0} {
      error "antenna pass $pass: $markers router violations"
    }
    check_antennas -verbose -report_file $stage_dir/antenna_pass_all.rpt
    set pins [llength [antenna_pins $stage_dir/antenna_pass_all.rpt]]
    puts "antenna pass $pass: $diodes diodes on [dict size $rerouted] nets routed again, $pins pins over the ratio"
  }
  file delete -force $stage_dir/antenna_pass_all.rpt
  return $pins
}

# Buffers whose net misses the slew limit on the extracted wires are sized
# up. repair_design judges a routed net on its own wire estimate, and in run
# V11 it left a buf_2 of the scan enable tree driving 1,400 um of wire to
# the spare flip-flops at 1.24 ns against 1.0 ns.
# A driver that cannot be sized up (a flip-flop, a gate, or a buffer already
# of the largest size) gets a buffer of split_buffer at its output pin, which
# then drives the whole net: trial T3's second round left a scan flip-flop's
# Q driving about 300 fF of wire to a repair buffer at 1.04 ns.
proc upsize_slew_drivers {stage_dir sizes split_buffer} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set upsized 0
  set split [dict create]
  for {set pass 0} {$pass < [llength $sizes]} {incr pass} {
    set report $stage_dir/slew_violators.rpt
    report_check_types -max_slew -violators > $report
    set handle [open $report]
    set drivers [dict create]
    while {[gets $handle line] >= 0} {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
        continue
      }
      set slash [string last / $pin_name]
      if {$slash < 0} {
        continue
      }
      # the report prints bus brackets without the database's escapes
      set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst == "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
      }
      if {$inst == "NULL"} {
        puts "eco: pin $pin_name of the slew report not found, left to repair_design"
        continue
      }
      set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set drivers [[$iterm getInst] getName] $iterm
        }
      }
    }
    close $handle
    file delete $report
    set changed 0
    foreach name [dict keys $drivers] {
      # OpenSTA keeps a split driver's old wires on its pin until the next
      # extraction, so a split driver and its new buffer are not judged
      # again in this call (record run V13 split one driver four times)
      if {[dict exists $split $name]} {
        continue
      }
      set inst [$block findInst $name]
      if {[$inst isDoNotTouch]} {
        puts "eco: driver $name of a slew miss is dont_touch, left as it is"
        continue
      }
      set index [lsearch $sizes [[$inst getMaster] getName]]
      if {$index >= 0 && $index < [llength $sizes] - 1} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
        incr changed
        continue
      }
      set driver [dict get $drivers $name]
      set net [$driver getNet]
      if {[$net getSigType] != "SIGNAL"} {
        continue
      }
      set clock_load 0
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] == "CLOCK" || [[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]} {
          set clock_load 1
        }
      }
      if {$clock_load || [llength [get_nets -quiet [$net getName]]] != 1} {
        puts "eco: net [$net getName] of a slew miss drives a clock pin or a macro, or is not found, left to repair_design"
        continue
      }
      dict set split $name 1
      lassign [pin_location $driver] x y
      set existing [instance_names]
      insert_buffer -buffer_cell $split_buffer -net [get_nets [$net getName]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name slew_split -net_name slew_split_wire
      # a buffer behind a switched driver is named in the switched instance,
      # as the repair commands name theirs, so that the UPF element holds it;
      # insert_buffer gives some of them that prefix itself
      foreach added [added_since $existing] {
        if {[string match "$::env(SWITCHED_INSTANCE)/*" $name] && ![string match "$::env(SWITCHED_INSTANCE)/*" [$added getName]]} {
          $added rename "$::env(SWITCHED_INSTANCE)/[$added getName]"
        }
        dict set split [$added getName] 1
        puts "eco: [$added getName] ($split_buffer) splits net [$net getName] at driver $name"
      }
      incr changed
    }
    if {$changed == 0} {
      break
    }
    incr upsized $changed
  }
  return $upsized
}

# Guides for the nets that lost their wires come from a whole global route,
# which the detailed router follows only for those nets. The incremental
# global route accepted overflow instead of a detour and guided a hold
# buffer's net across a level-1 SRAM, where the detailed router could only
# short it to the Metal5 straps.
proc guide_routes {stage_dir} {
  global_route -congestion_report_file $stage_dir/congestion.rpt -allow_congestion
  set overflow [overflow_markers $stage_dir/congestion.rpt]
  if {$overflow > 0} {
    error "eco: $overflow global route overflow markers"
  }
}

# Each net's pins, by which a round finds the nets that the repair changed
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# nets whose pins changed, and the nets of cells that were added, resized
# or moved since MASTERS was taken
proc changed_nets {signatures masters} {
  set changed [dict create]
  dict for {name pins} [net_signatures] {
    if {![dict exists $signatures $name] || [dict get $signatures $name] != $pins} {
      dict set changed $name 1
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] == [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] 1
      }
    }
  }
  return [dict keys $changed]
}

# SRAM outputs near their capacitance limit. repair_design leaves a net that
# an SRAM drives as it is, and the L0 SRAMs' outputs run inside their
# channel to its mouth, up to 84 fF against the 64 fF limit. Each SRAM
# output whose net carries more than FRACTION of the smallest output limit
# of the SRAMs' slow Liberty gets a buffer at its pin, legalised beside it
# with every other cell locked, as the diodes are.
proc macro_output_limit {} {
  set limit ""
  foreach lib $::env(MACRO_LIBS_SLOW) {
    set handle [open $lib]
    foreach value [regexp -all -inline {max_capacitance\s*:\s*([0-9.eE+-]+)} [read $handle]] {
      if {[string is double -strict $value] && ($limit == "" || $value < $limit)} {
        set limit $value
      }
    }
    close $handle
  }
  if {$limit == ""} {
    error "eco: no max_capacitance in the SRAMs' slow Liberty"
  }
  return $limit
}

proc buffer_macro_outputs {fraction master_name prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set threshold [expr {$fraction * [macro_output_limit]}]
  set buffers {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net == "NULL" || [$net isSpecial]} {
        continue
      }
      # the timing network names the net without the database's escapes
      set pattern [regsub -all {[][\\.*+?(){}|^$]} [string map {\\ {}} [$net getName]] {\\&}]
      set sta_net [get_nets -regexp $pattern]
      if {[llength $sta_net] != 1} {
        error "eco: net [$net getName] not found in the timing network"
      }
      # farads at the slow corner, in the Liberty's picofarads
      set load [expr {[$sta_net capacitance [sta::find_scene slow] max] * 1e12}]
      if {$load <= $threshold} {
        continue
      }
      set name "${prefix}_[incr ::macro_output_buffers]"
      while {[$block findInst $name] != "NULL"} {
        set name "${prefix}_[incr ::macro_output_buffers]"
      }
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation {*}[pin_location $iterm]
      $buffer setPlacementStatus PLACED
      set wire [odb::dbNet_create $block ${name}_in]
      $iterm disconnect
      $iterm connect $wire
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] != "SIGNAL"} {
          continue
        }
        if {[$mterm getIoType] == "OUTPUT"} {
          [$buffer findITerm [$mterm getName]] connect $net
        } else {
          [$buffer findITerm [$mterm getName]] connect $wire
        }
      }
      if {[$inst getGroup] != "NULL" || [string match "$::env(SWITCHED_INSTANCE)/*" [$inst getName]]} {
        [fence_group] addInst $buffer
      }
      puts [format "eco: %s at %s/%s (%.1f fF)" $name [$inst getName] [[$iterm getMTerm] getName] [expr {$load * 1000}]]
      lappend buffers $buffer
    }
  }
  if {[llength $buffers] == 0} {
    return 0
  }
  set ::channel_new_cells {}
  foreach buffer $buffers {
    lappend ::channel_new_cells [$buffer getName]
  }
  move_off_macros
  set locked {}
  foreach other [$block getInsts] {
    if {[$other getPlacementStatus] == "PLACED" && [lsearch -exact $::channel_new_cells [$other getName]] < 0} {
      $other setPlacementStatus LOCKED
      lappend locked $other
    }
  }
  set failed [catch {detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)} message]
  foreach other $locked {
    $other setPlacementStatus PLACED
  }
  if {$failed} {
    error "eco: SRAM output buffers not legalised: $message"
  }
  connect_supplies
  return [llength $buffers]
}
set ::macro_output_buffers 0

# parasitics of the routed wires
proc extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(STAGE_DIR)/routed.spef
  read_extraction $::env(STAGE_DIR)/routed.spef
}

proc read_extraction {spef} {
  foreach corner {slow fast} factor [list $::env(RC_SLOW_FACTOR) $::env(RC_FAST_FACTOR)] {
    scaled_spef $spef $::env(STAGE_DIR)/routed_$corner.spef $factor
    read_spef -corner $corner $::env(STAGE_DIR)/routed_$corner.spef
  }
}
# The input's wires are extracted in a session of their own, because the
# extraction rewrites the session's wires and the detailed route then
# stops on non-orthogonal segments at SRAM edges and ports (DRT-1010).
exec [info nameofexecutable] -exit -no_init flow/eco_extract.tcl >@ stdout 2>@ stderr
read_extraction $::env(STAGE_DIR)/input.spef
slack_report $::env(STAGE_DIR)/routed.rpt

# Nets whose extracted resistor network leaves a pin unjoined, which
# sign-off's parasitics check fails, lose their wires and are routed again
# (record run V13: one spare tie net from the route stage).
proc open_nets {spef} {
  set names [exec python3 flow/spef_opens.py $spef]
  return [lsearch -all -inline -not -exact [split $names "\n"] {}]
}
set opens [open_nets $::env(STAGE_DIR)/input.spef]
report_worst_slack -max
report_worst_slack -min

proc shift_hold {} {
  source_constraints shift
  set slack [sta::worst_slack -min]
  unset_case_analysis [get_ports {rst_n ring_rst_n pwr_good}]
  read_constraints
  return $slack
}

# figures by which the Makefile judges whether a round gained
proc write_figures {file antenna_nets open_count} {
  set handle [open $file w]
  puts $handle "setup [sta::worst_slack -max]"
  puts $handle "hold [sta::worst_slack -min]"
  puts $handle "shift_hold [shift_hold]"
  puts $handle "slew [sta::max_slew_violation_count]"
  puts $handle "capacitance [sta::max_capacitance_violation_count]"
  puts $handle "antenna $antenna_nets"
  puts $handle "open $open_count"
  close $handle
}

# Only a routed design that misses timing or the antenna ratio is changed.
# The repaired cells are legalised among the others, which stay locked, and
# only the nets that they touch are routed again.
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set shift_hold [shift_hold]
puts "eco: setup $setup ns, hold $hold ns, shift hold $shift_hold ns"

# slew and capacitance from the extracted wires
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts "eco: $slew_misses slew and $cap_misses capacitance misses"

# antennas that the detailed routes break
set antenna_nets [antenna_misses $::env(STAGE_DIR)/antenna_routed.rpt]
puts "eco: $antenna_nets pins over the antenna ratio"
puts "eco: [llength $opens] nets with open parasitics[expr {[llength $opens] > 0 ? ": [join $opens]" : ""}]"
write_figures $::env(STAGE_DIR)/input_figures $antenna_nets [llength $opens]

if {$setup < 0 || $hold < 0 || $shift_hold < 0 || $slew_misses > 0 || $cap_misses > 0 || $antenna_nets > 0 || [llength $opens] > 0} {
  set before [instance_names]
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  remove_fillers
  set signatures [net_signatures]
  # The repair commands see no parasitics on the nets that they create
  # (EST-0027) and take weak buffers for long routed nets, so slew,
  # capacitance and setup are repaired without ECO_WEAK_BUFFERS. Hold
  # buffers may use them.
  puts "eco: [buffer_macro_outputs $::env(ECO_MACRO_OUTPUT_FRACTION) $::env(ECO_MACRO_OUTPUT_BUFFER) macro_output] SRAM output buffers"
  set_dont_use $::env(ECO_WEAK_BUFFERS)
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  puts "eco: [upsize_slew_drivers $::env(STAGE_DIR) $::env(ECO_BUFFER_SIZES) $::env(ECO_SLEW_SPLIT_BUFFER)] drivers sized up or split for the slew on the extracted wires"
  # Timing is repaired in every round, since the buffers of repair_design
  # change it.
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  if {[remove_rebuffer_chains $::env(REBUFFER_CHAIN)] > 0} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  }
  unset_dont_use $::env(ECO_WEAK_BUFFERS)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  source_constraints shift
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  unset_case_analysis [get_ports {rst_n ring_rst_n pwr_good}]
  read_constraints
  join_fence $before
  enter_fence
  leave_fence
  connect_supplies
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
  # A diode at each pin that the detailed routes put over the ratio, or
  # within ECO_ANTENNA_MARGIN percent of it, since its nets are routed again
  # below and may come out longer. Every cell input of such a net gets one,
  # because the new route may give the long wire to another gate of the net.
  check_antennas -verbose -report_file $::env(STAGE_DIR)/antenna_routed_all.rpt
  puts "eco: [insert_antenna_diodes $::env(STAGE_DIR)/antenna_routed_all.rpt antenna_eco_routed $::env(ECO_ANTENNA_MARGIN) 1] diodes for the routed antenna ratio"
  file delete $::env(STAGE_DIR)/antenna_routed_all.rpt
  puts "eco: [place_decaps] decap cells in the fence"

  # Only the nets that the repair changed lose their wires and are routed
  # again; every other wire stays, so that the repair's timing holds.
  set rerouted [changed_nets $signatures $masters]
  foreach name $opens {
    if {[[ord::get_db_block] findNet $name] != "NULL" && [lsearch -exact $rerouted $name] < 0} {
      lappend rerouted $name
    }
  }
  foreach name $rerouted {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  check_placement -verbose
  guide_routes $::env(STAGE_DIR)
  puts "eco: [llength $rerouted] nets routed again"
  detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
  set markers [overflow_markers $::env(STAGE_DIR)/route_drc.rpt]
  if {$markers > 0} {
    error "eco: $markers router violations after the repair"
  }
  # nets that the new routes put over the antenna ratio get diodes and new
  # routes
  puts "eco: [repair_routed_antennas $::env(STAGE_DIR) $::env(ECO_ANTENNA_PASSES)] pins over the antenna ratio after the routed antenna passes"
  filler_placement $::env(FILL_CELLS)
  connect_supplies
  name_fenced_physical
  # extract_parasitics drops the router's patches (min-area markers at
  # sign-off), so the database is written before the extraction
  write_db $::env(OUTPUT)
  set antenna_nets [antenna_misses $::env(STAGE_DIR)/antenna.rpt]
  extract
  slack_report $::env(STAGE_DIR)/eco.rpt
  report_worst_slack -max
  report_worst_slack -min
  puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses after the repair"
  set opens [open_nets $::env(STAGE_DIR)/routed.spef]
  puts "eco: [llength $opens] nets with open parasitics after the repair[expr {[llength $opens] > 0 ? ": [join $opens]" : ""}]"
  write_figures $::env(STAGE_DIR)/figures $antenna_nets [llength $opens]
  set verdict repaired
} else {
  # the routed database as it was read, since the extraction above dropped
  # the router's patches in this session
  file copy -force $::env(STAGE_DIR)/routed.rpt $::env(STAGE_DIR)/eco.rpt
  file copy -force $::env(STAGE_DIR)/antenna_routed.rpt $::env(STAGE_DIR)/antenna.rpt
  file copy -force $::env(STAGE_DIR)/input_figures $::env(STAGE_DIR)/figures
  file copy -force $::env(INPUT) $::env(OUTPUT)
  set verdict "nothing to repair"
}
set handle [open $::env(STAGE_DIR)/verdict w]
puts $handle $verdict
close $handle
