# mode selection
if {![info exists mode]} {
  if {[info exists ::mode]} {
    set mode $::mode
  } elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
  } else {
    set mode func
  }
}
if {$mode ni {func pyroff shift}} {
  error "demosaic.sdc: unknown mode '$mode', expected func, pyroff or shift"
}

# clocks
set pclk_period 7.299
set ring_period 50.0
if {$mode eq "shift"} {
  set pclk_period 50.0
}

create_clock -name pclk -period $pclk_period [get_ports pclk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# the domain clock gate and the inner gates pass pclk unchanged, so their outputs need no generated clock

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
if {$mode eq "shift"} {
  # shift holds the scan multiplexers on the chains and test_mode overrides the sequencer, the domain clock gate and the reset synchronizers
  set_case_analysis 1 [get_ports {scan_en test_mode}]
  # test_mode routes the reset pins straight to the registers, so the tester keeps every reset and pwr_good released while the chains shift
  set_case_analysis 1 [get_ports {rst_n ring_rst_n pwr_good}]
} else {
  # functional modes run with the scan multiplexers on their functional inputs and no test override
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# switched domain off
if {$mode eq "pyroff"} {
  # VDD_PYR is removed and the sequencer keeps every clamp closed, so only the clamp cells' enable pins are held. The output select register is left free so that its switch to the fallback stays timed at the pixel rate.
  set_case_analysis 0 [get_pins -hierarchical {*clamp_rgb*/B *clamp_scan*/B}]
  # the idle clamp is an OR gate and closes with its enable high
  set_case_analysis 1 [get_pins -hierarchical *clamp_idle/B]
}

# port electrical
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]
# 1 ns keeps data edges well inside the cells' 2.5 ns tables at the slow corner, and the SRAM pins hold their own 0.6 ns limit
set_max_transition 1.0 [current_design]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set pixel_side [at_mean_arrival pclk]
set ring_side [at_mean_arrival ring_clk]

# raw input, west
set_input_delay {*}$pixel_side -max 3.3 [get_ports raw_*]
set_input_delay {*}$pixel_side -min 0.0 [get_ports raw_*]

# rgb output, east
set_output_delay {*}$pixel_side -max 2.9 [get_ports rgb_*]
set_output_delay {*}$pixel_side -min 0.0 [get_ports rgb_*]

# register ring, south
set_input_delay {*}$ring_side -max 20.0 [get_ports {ring_in ring_shift ring_update}]
set_input_delay {*}$ring_side -min 0.0 [get_ports {ring_in ring_shift ring_update}]
set_output_delay {*}$ring_side -max 20.0 [get_ports ring_out]
set_output_delay {*}$ring_side -min 0.0 [get_ports ring_out]

# asynchronous ports
set async_bound 7.299
if {$mode ne "shift"} {
  # rst_n, ring_rst_n and pwr_good are asynchronous and reach only the first stages of their reset synchronizers, so they are bounded to one pixel period instead of timed
  set_max_delay -ignore_clock_latency $async_bound -from [get_ports {rst_n ring_rst_n pwr_good}]
  # their release is resynchronized, so removal is not checked at the pins
  set_false_path -hold -from [get_ports {rst_n ring_rst_n pwr_good}]
}
# the regulator samples pwr_req asynchronously, so the path from its register is bounded instead of given an output delay
set_max_delay -ignore_clock_latency $async_bound -to [get_ports pwr_req]
# no hold relation exists at an asynchronous output
set_false_path -hold -to [get_ports pwr_req]

# scan, north
# chains 0 to 6 shift on pclk and chain 7 on ring_clk. Like the ring ports, each scan port gives 40% of its clock's period to the outside in every mode.
set pixel_scan_share [expr {0.4 * $pclk_period}]
set ring_scan_share [expr {0.4 * $ring_period}]
set pixel_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set pixel_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$pixel_side -max $pixel_scan_share $pixel_scan_in
set_input_delay {*}$pixel_side -min 0.0 $pixel_scan_in
set_output_delay {*}$pixel_side -max $pixel_scan_share $pixel_scan_out
set_output_delay {*}$pixel_side -min 0.0 $pixel_scan_out
set_input_delay {*}$ring_side -max $ring_scan_share [get_ports {scan_in[7]}]
set_input_delay {*}$ring_side -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_side -max $ring_scan_share [get_ports {scan_out[7]}]
set_output_delay {*}$ring_side -min 0.0 [get_ports {scan_out[7]}]

# crossings between pclk and ring_clk
# the clocks are asynchronous and every path between them ends in a synchronizer's first stage or in a register loaded under a synchronized request, so it is bounded to one pixel period
set_max_delay -ignore_clock_latency $async_bound -from [get_clocks ring_clk] -to [get_clocks pclk]
# the acknowledge, the reload request and the status bits cross towards the ring the same way
set_max_delay -ignore_clock_latency $async_bound -from [get_clocks pclk] -to [get_clocks ring_clk]
# the two clocks have no phase relation, so no hold check between them means anything
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks pclk]
# hold between the clocks is cut towards the ring too
set_false_path -hold -from [get_clocks pclk] -to [get_clocks ring_clk]
