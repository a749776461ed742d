source flow/common.tcl
source flow/fence.tcl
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
lead_sram_clocks
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# functional repair: setup at the slow corner, hold at both
set before [instance_names]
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
set ::mode shift
with_output_to_variable shift_log {
  source $::env(SDC)
}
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
