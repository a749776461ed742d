source flow/common.tcl
source flow/fence.tcl
source flow/clock_tree.tcl
source flow/sram_taps.tcl
source flow/legalise.tcl
source flow/fanout.tcl
source flow/antenna.tcl
source flow/buffer_chains.tcl
load_design
read_constraints
set_routing
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# L0 channels
set dbu [$block getDbUnitsPerMicron]
set level0 {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match "$::env(L0_PREFIX)*" [$inst getName]]} {
    lappend level0 [list [[$inst getBBox] yMin] $inst]
  }
}
set level0 [lsort -integer -index 0 $level0]
set channel_of [dict create]
set mouth_x 0
set mouth_y {}
for {set pair 0} {$pair < 4} {incr pair} {
  set lower [lindex $level0 [expr {2 * $pair}] 1]
  set upper [lindex $level0 [expr {2 * $pair + 1}] 1]
  dict set channel_of [string map {\\ {}} [$lower getName]] $pair
  dict set channel_of [string map {\\ {}} [$upper getName]] $pair
  lappend mouth_y [expr {([[$lower getBBox] yMax] + [[$upper getBBox] yMin]) / 2.0 / $dbu}]
  set mouth_x [expr {max($mouth_x, [[$lower getBBox] xMax])}]
}
set mouth_x [expr {$mouth_x / double($dbu) + 12.0}]

# A net into the L0 SRAMs can only reach a channel through its mouth at the
# column's east end. Left alone, the global router would rather overflow the
# SRAMs than detour, and repair buffers on a straight Steiner branch end up in
# the wrong channel. So each channel's SRAM input pins of a net get their own
# buffer at the mouth. Clock pins are left to the tree.
set split 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set by_channel [dict create]
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    set full [get_full_name $pin]
    set inst [file dirname $full]
    if {[dict exists $channel_of $inst] && [get_property $pin direction] == "input" && ![string match "*/A_CLK" $full]} {
      dict lappend by_channel [dict get $channel_of $inst] $pin
    }
  }
  if {[dict size $by_channel] < 1} {
    continue
  }
  set tie ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match "sg13g2_tie*" [[[$iterm getInst] getMaster] getName]]} {
      set tie [[$iterm getInst] getMaster]
    }
  }
  dict for {pair pins} $by_channel {
    set location [list $mouth_x [lindex $mouth_y $pair]]
    if {$tie == ""} {
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -load_pins $pins \
        -location $location -buffer_name channel${pair}_split -net_name channel${pair}_wire
    } else {
      # a constant gets its own tie cell among its pins, so that it takes no
      # track through the mouth
      set name "channel${pair}_[$tie getName]_$split"
      set cell [odb::dbInst_create $block $tie $name]
      $cell setPlacementStatus PLACED
      set constant [odb::dbNet_create $block ${name}_wire]
      foreach mterm [[$cell getMaster] getMTerms] {
        if {[$mterm getSigType] == "SIGNAL"} {
          [$cell findITerm [$mterm getName]] connect $constant
        }
      }
      foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        $iterm disconnect
        $iterm connect $constant
      }
      lassign [pin_location [lindex [loads_in_order $constant] 0]] x y
      $cell setLocation $x [expr {round([lindex $mouth_y $pair] * $dbu)}]
    }
    incr split
  }
}
puts "channels: $split nets split at the L0 channel mouths"

# constants
# A spare cluster's ties stay where the spare step put them, beside their
# loads, so that the cluster is not pulled apart.
set ties 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match "*spare_*" [[$iterm getInst] getName]]} {
      continue
    }
    if {[$iterm isOutputSignal] && [string match "sg13g2_tie*" [$master getName]]} {
      incr ties [split_constant $net $master tie $::env(TIE_REACH)]
    }
  }
}
puts "fanout: $ties ties added"
estimate_parasitics -placement

# input ports
# A port has no diffusion behind it, so a long wire from the pin to its first
# gate breaks the antenna ratio. Each data input gets a buffer at its pin.
buffer_ports -inputs -buffer_cell $::env(PORT_BUFFER)
# Each output gets a buffer at its pin too, so that no register or gate
# drives the chip's wire directly, which sign-off's port checks require.
buffer_ports -outputs -buffer_cell $::env(PORT_BUFFER)

# Case analysis makes the test controls constants, which repair_design leaves
# alone, so their buffer trees are built with it lifted.
unset_case_analysis [get_ports {scan_en test_mode}]

set_dont_use $::env(WEAK_BUFFERS)
repair_design
read_constraints

# the buffer trees that repair_design builds for the wide configuration and
# column-select nets are chains of small buffers, so sizing follows at once
repair_timing -setup -setup_margin 0.0
if {[remove_rebuffer_chains $::env(REBUFFER_CHAIN)] > 0} {
  repair_timing -setup -setup_margin 0.0
}
unset_dont_use $::env(WEAK_BUFFERS)
join_fence $before
# Wire buffers that repair strung across an SRAM, or across the fence edge,
# are put beside it first: the legaliser looks for rows only nearby
# (DPL-0036 on three wire buffers once the slow corner took its maximum RC).
set ::channel_new_cells {}
foreach inst [added_since $before] {
  lappend ::channel_new_cells [$inst getName]
}
move_off_macros
enter_fence
leave_fence
connect_supplies

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
optimize_mirroring

estimate_parasitics -placement
set report [open $::env(STAGE_DIR)/place.rpt w]
puts $report "wns_ns [sta::format_time [sta::worst_slack_cmd max] 3]"
puts $report "tns_ns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
close $report
report_worst_slack -max
report_tns
report_design_area
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
write_db $::env(OUTPUT)
