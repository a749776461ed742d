source flow/common.tcl
source flow/fence.tcl
source flow/clock_tree.tcl
source flow/sram_taps.tcl
source flow/legalise.tcl
source flow/fanout.tcl
source flow/antenna.tcl
source flow/buffer_chains.tcl
load_design_corners
read_constraints
set_routing
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

set before [instance_names]

# clock tree
# The kit's fanout limit of 8 holds on clock nets too, so leaves take at most
# eight sinks and the root is buffered every CTS_BUF_DISTANCE.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -balance_levels -repair_clock_nets \
  -obstruction_aware -dont_use_dummy_load

# clock nets over the fanout limit
set block [ord::get_db_block]
set levels 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$loads <= 8 || $driver == "" || ![regexp {^(clkbuf|delaybuf)_} [$driver getName]]} {
    continue
  }
  incr levels [split_fanout $net [$driver getMaster] clkbuf_split 0]
}
puts "clock tree: $levels buffers added for the fanout limit"

# The builder clusters SRAM clock pins by distance, and two SRAMs that stand
# back to back face different channels, so one leaf wire ran out of one
# channel and into the next (1 ns of wire delay at the fast corner). Each
# channel's clock pins get their own buffer at the mouth nearer their driver,
# and a buffer that then drives only mouth buffers stands among them.
set dbu [$block getDbUnitsPerMicron]
set mouth_buffers {}
foreach channel [sram_channels] {
  lassign $channel box pair
  lassign $box x_min y_min x_max y_max
  set by_net [dict create]
  foreach inst $pair {
    set iterm [$inst findITerm A_CLK]
    dict lappend by_net [[$iterm getNet] getName] [get_pins [$inst getName]/A_CLK]
  }
  dict for {net_name pins} $by_net {
    set driver [list $x_max $y_min]
    foreach iterm [[$block findNet $net_name] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getLocation]
      }
    }
    # a channel at the core's edge opens on one side only
    set west [expr {$x_min - 12 * $dbu}]
    set east [expr {$x_max + 12 * $dbu}]
    set core [$block getCoreArea]
    if {$west < [$core xMin]} {
      set x $east
    } elseif {$east > [$core xMax]} {
      set x $west
    } else {
      set x [expr {abs([lindex $driver 0] - $x_min) < abs([lindex $driver 0] - $x_max) ? $west : $east}]
    }
    set y [expr {($y_min + $y_max) / 2}]
    set existing [instance_names]
    insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net [get_nets $net_name] -load_pins $pins \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name clkbuf_channel -net_name clknet_channel
    lappend mouth_buffers {*}[added_since $existing]
  }
}
set mouth_names [dict create]
foreach inst $mouth_buffers {
  dict set mouth_names [$inst getName] 1
}
set moved 0
foreach inst $mouth_buffers {
  set driver ""
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver == "" || ![string match "clkbuf_*" [$driver getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set loads 0
  set only_mouths 1
  foreach iterm [[[$driver findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![dict exists $mouth_names [[$iterm getInst] getName]]} {
      set only_mouths 0
    }
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr sum_x $load_x
    incr sum_y $load_y
    incr loads
  }
  if {$only_mouths} {
    $driver setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
    incr moved
  }
}
puts "clock tree: [llength $mouth_buffers] channel clock buffers, $moved drivers moved to them"
join_fence $before

# gates on the trunk
# The builder puts every clock gate on the tree of the SRAMs, which leaves
# the port apart from the registers' tree, and pads each branch with its own
# chain of delay buffers to the deepest one: the level-1 registers, behind
# two gates and two trees, at 3.7 ns at the slow corner. The domain gate is
# therefore driven from the port, a gate inside the domain that the builder
# did not pad is driven from the domain gate, and an always-on gate is driven
# from the end of the ungated registers' padding, so that it shares that
# padding with them. A gate whose own tree is shorter than theirs by more
# than one delay buffer keeps its chain, because sharing would leave its
# registers early and hold the shared chain at their length.

# the gate above a gate, and whether delay buffers lie between
proc clock_source_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  set delayed 0
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [clock_driver $net]
    if {$driver == ""} {
      return [list "" $delayed]
    }
    if {[[$driver getMaster] getName] == $::env(CLOCK_GATE_CELL)} {
      return [list $driver $delayed]
    }
    if {[delay_buffer $driver]} {
      set delayed 1
    }
    # a spare gate's clock input is tied, so no tree lies above it
    if {[$driver findITerm A] == "NULL"} {
      return [list "" 0]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list "" $delayed]
}

# net after the last delay buffer on the way from the port to an ungated register
proc register_trunk_end {port_net} {
  foreach inst [[ord::get_db_block] getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock == "NULL" || [$clock getNet] == "NULL" || [[$inst getMaster] getName] == $::env(CLOCK_GATE_CELL)} {
      continue
    }
    set net [$clock getNet]
    set end ""
    for {set depth 0} {$depth < 100} {incr depth} {
      if {$net == $port_net} {
        return $end
      }
      set driver [clock_driver $net]
      if {$driver == "" || ![tree_buffer $driver]} {
        break
      }
      if {$end == "" && [delay_buffer $driver]} {
        set end $net
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  return ""
}

# registers below a clock net, through tree buffers
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[tree_buffer $inst]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[[$iterm getMTerm] getName] == "CLK" && [[$inst getMaster] getName] != $::env(CLOCK_GATE_CELL)} {
        lappend sinks "[$inst getName]/CLK"
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc redrive_gate {gate net args} {
  set clock [$gate findITerm CLK]
  set old [$clock getNet]
  $clock disconnect
  $clock connect $net
  if {[llength $args] == 2} {
    $gate setLocation {*}$args
  }
  drop_unloaded $old
}

set fenced [fence_insts]
set box [fence_box]
set core [$block getCoreArea]
set port_net [[$block findBTerm pclk] getNet]
set port_box [[$block findBTerm pclk] getBBox]
set trunk_end [register_trunk_end $port_net]
set domain_gates [dict create]
set always_on_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != $::env(CLOCK_GATE_CELL)} {
    continue
  }
  lassign [clock_source_gate $inst] source delayed
  if {[dict exists $fenced [$inst getName]]} {
    if {$source != "" && !$delayed && ![dict exists $fenced [$source getName]]} {
      dict lappend domain_gates [$source getName] $inst
    }
  } elseif {$source == "" && $delayed} {
    lappend always_on_gates $inst
  }
}

# An inner gate keeps its place among its sinks and takes the long wire on
# its input from a strong buffer at the fence's edge. Moved to the edge, it
# left that wire in front of its SRAMs alone, and the SRAMs, whose lead is
# set at the slow corner, arrived 0.16 ns after their registers at the fast
# corner after global route.
dict for {name inner} $domain_gates {
  set gate [$block findInst $name]
  set x [$port_box xMin]
  redrive_gate $gate $port_net $x [expr {[$core yMin] + 10 * $dbu}]
  set output [[$gate findITerm GCLK] getNet]
  foreach inst $inner {
    redrive_gate $inst $output
    set existing [instance_names]
    # A second buffer halfway to the gate keeps the slew at its clock pin
    # near that of the registers: one buffer at the edge drove the whole
    # wire, 0.33 ns at the typical corner.
    lassign [$inst getLocation] gate_x gate_y
    set edge_x [expr {$x / double($dbu)}]
    set edge_y [expr {[$box yMin] / double($dbu) + 5}]
    set middle [list [expr {($edge_x + $gate_x / double($dbu)) / 2}] [expr {($edge_y + $gate_y / double($dbu)) / 2}]]
    insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net [get_nets [$output getName]] -load_pins [get_pins [$inst getName]/CLK] \
      -location $middle -buffer_name clkbuf_trunk -net_name clknet_trunk
    set repeater [lindex [added_since $existing] 0]
    insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net [get_nets [$output getName]] -load_pins [get_pins [$repeater getName]/A] \
      -location [list $edge_x $edge_y] -buffer_name clkbuf_trunk -net_name clknet_trunk
    foreach buffer [added_since $existing] {
      [fence_group] addInst $buffer
    }
  }
  puts "clock tree: $name driven from the port, [llength $inner] gates inside the domain driven from it through a buffer at the fence's edge"
}

# always-on gates onto the registers' padding
if {$trunk_end != "" && [llength $always_on_gates] > 0} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set trunk_buffer [clock_driver $trunk_end]
  set trunk_output [get_pins [$trunk_buffer getName]/X]
  set step [expr {[get_property $trunk_output arrival_max_rise] - [get_property [get_pins [$trunk_buffer getName]/A] arrival_max_rise]}]
  set trunk_delay [expr {[mean_arrival [clock_sinks $trunk_end]] - [get_property $trunk_output arrival_max_rise]}]
  foreach inst $always_on_gates {
    set gate_delay [expr {[mean_arrival [clock_sinks [[$inst findITerm GCLK] getNet]]] - [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
    if {$gate_delay >= $trunk_delay - $step} {
      redrive_gate $inst $trunk_end
      set where "driven from [$trunk_end getName]"
    } else {
      set where "kept on its own chain"
    }
    puts [format "clock tree: %s %.3f ns to its registers, ungated registers %.3f ns from the end of their padding, %s" \
      [$inst getName] $gate_delay $trunk_delay $where]
  }
}

# Each tree's first buffer stands at the centre of its sinks, so the port or
# a clock gate, which has only a weak size, would drive the long wire to it.
# These buffers are moved next to their driver, inside the fence if they
# belong to it, and the long wire is then driven by a strong buffer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set box [fence_box]
set fenced [fence_insts]
set margin [expr {5 * $dbu}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match "clkbuf_*" [$inst getName]] && ![string match "delaybuf_*" [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  set driver_xy {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] == $::env(CLOCK_GATE_CELL)} {
      set driver_xy [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set pin [$bterm getBBox]
    set driver_xy [list [$pin xMin] [$pin yMin]]
  }
  if {$driver_xy == {}} {
    continue
  }
  lassign $driver_xy x y
  if {[dict exists $fenced [$inst getName]]} {
    set x [expr {min(max($x, [$box xMin] + $margin), [$box xMax] - $margin)}]
    set y [expr {min(max($y, [$box yMin] + $margin), [$box yMax] - $margin)}]
  }
  $inst setLocation $x $y
  incr moved
}
puts "clock tree: $moved first buffers moved next to their port or gate"

# Tree buffers of the switched domain that the tree builder put outside the
# fence are moved inside it: the legaliser searches a group's cells only
# inside its region, and one sg13g2_buf_16 left 3.4 um west of the fence
# stopped it (DPL-0017, clean run at 72f7876).
enter_fence
leave_fence
connect_supplies
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
write_db $::env(STAGE_DIR)/tree.odb

# port budgets now count from the built tree's mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# delay buffers
# With the gates on the trunk the builder's chains are too long, so each
# branch's delay buffers are taken out until its registers arrive with the
# branch that has none left, and its SRAMs SRAM_CLOCK_LEAD before that. A
# buffer that several branches share goes only when every one of them is late.
proc trim_delay_chains {} {
  set sinks {}
  foreach pin [all_registers -clock [get_clocks pclk] -clock_pins] {
    set name [get_full_name $pin]
    if {[string match "*/A_CLK" $name]} {
      lappend sinks [list $pin "sram $name"]
    } else {
      lappend sinks [list $pin "registers"]
    }
  }
  set arrivals [dict create]
  set removable [dict create]
  set beneath [dict create]
  set delays [dict create]
  foreach entry $sinks {
    lassign $entry pin kind
    set net [get_nets -of_objects $pin]
    set chain {}
    set gate ""
    for {set depth 0} {$depth < 200} {incr depth} {
      set driver [get_pins -of_objects $net -filter "direction == output"]
      if {$driver == ""} {
        break
      }
      set inst [get_cells -of_objects $driver]
      if {[get_property $inst ref_name] == $::env(CLOCK_GATE_CELL)} {
        if {$gate == ""} {
          set gate [get_full_name $inst]
        }
        set input [get_pins [get_full_name $inst]/CLK]
      } else {
        set input [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
      }
      if {[delay_buffer [sta::sta_to_db_inst $inst]]} {
        set delay [expr {[get_property $driver arrival_max_rise] - [get_property $input arrival_max_rise]}]
        dict set delays [get_full_name $inst] $delay
        lappend chain [get_full_name $inst]
      }
      set net [get_nets -of_objects $input]
    }
    set group [expr {$kind == "registers" ? "registers $gate" : $kind}]
    set total 0.0
    foreach name $chain {
      set total [expr {$total + [dict get $delays $name]}]
      dict set beneath $name $group 1
    }
    dict lappend arrivals $group [get_property $pin arrival_max_rise]
    if {![dict exists $removable $group] || [dict get $removable $group] > $total} {
      dict set removable $group $total
    }
  }
  set means [dict create]
  set target -1e9
  dict for {group values} $arrivals {
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    dict set means $group [expr {$sum / [llength $values]}]
    if {[string match "registers*" $group]} {
      set target [expr {max($target, [dict get $means $group] - [dict get $removable $group])}]
    }
  }
  set late [dict create]
  dict for {group mean} $means {
    set goal [expr {[string match "registers*" $group] ? $target : $target - $::env(SRAM_CLOCK_LEAD)}]
    dict set late $group [expr {max(0.0, $mean - $goal)}]
  }

  # nearest the sinks first
  set order {}
  dict for {name delay} $delays {
    lappend order [list $name [get_property [get_pins $name/X] arrival_max_rise]]
  }
  set removed {}
  foreach entry [lsort -real -decreasing -index 1 $order] {
    set name [lindex $entry 0]
    set delay [dict get $delays $name]
    set fits 1
    foreach group [dict keys [dict get $beneath $name]] {
      if {[dict get $late $group] < $delay} {
        set fits 0
      }
    }
    if {!$fits} {
      continue
    }
    foreach group [dict keys [dict get $beneath $name]] {
      dict set late $group [expr {[dict get $late $group] - $delay}]
    }
    lappend removed $name
  }
  set block [ord::get_db_block]
  foreach name $removed {
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] != $inst} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  puts [format "clock tree: %d of %d delay buffers taken out, registers balanced to %.3f ns" \
    [llength $removed] [dict size $delays] $target]
  dict for {group mean} $means {
    puts [format "clock tree: %-60s %5d sinks, mean %.3f ns, %.3f ns of delay buffers" \
      $group [llength [dict get $arrivals $group]] $mean [dict get $removable $group]]
  }
  return [llength $removed]
}

# Each buffer taken out leaves a longer wire to the one before it, so the
# branches are measured again after every pass.
for {set pass 0} {$pass < 3} {incr pass} {
  if {[trim_delay_chains] == 0} {
    break
  }
  estimate_parasitics -placement
}
# the SRAM taps are legalised with the repair's cells
set before [instance_names]
tap_sram_clocks
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# functional repair: setup at the slow corner, hold at both
set_dont_use $::env(WEAK_BUFFERS)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
if {[remove_rebuffer_chains $::env(REBUFFER_CHAIN)] > 0} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
}
unset_dont_use $::env(WEAK_BUFFERS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Shift mode times the chains, which the functional modes hold off by case
# analysis on scan_en, so their hold is repaired in shift mode. Its reset
# case analysis is taken off again before the functional check.
source_constraints shift
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
unset_case_analysis [get_ports {rst_n ring_rst_n pwr_good}]
read_constraints
join_fence $before
enter_fence
leave_fence
connect_supplies
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    puts "clock tree: [$inst getName] was [$inst getPlacementStatus], fixed again"
    $inst setPlacementStatus FIRM
  }
}
set ::channel_new_cells {}
foreach inst [added_since $before] {
  lappend ::channel_new_cells [$inst getName]
}
place_outside_channels
check_placement -verbose
optimize_mirroring

estimate_parasitics -placement
slack_report $::env(STAGE_DIR)/cts.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
write_db $::env(OUTPUT)
