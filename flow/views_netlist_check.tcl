source flow/views_pin_order.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib [concat $::env(LIB_SLOW) $::env(MACRO_LIBS_SLOW)] {
  read_liberty $lib
}

# the netlist links against the kit with every port of the pin order
set expected [lsort [dict keys [dict get [read_pin_order $::env(PINS)] ports]]]
set failures 0
# with_output_to_variable catches an error and returns it, so the body ends
# by setting a flag that only a clean link reaches
set ::linked 0
with_output_to_variable link_log {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
  set ::linked 1
}
puts $link_log
if {!$::linked} {
  puts "FAIL $::env(NETLIST) does not read or link"
  error "netlist: $::env(NETLIST) does not read or link"
}
if {[regexp -line {^.*(WARNING|ERROR|not found|unknown|cannot find|not defined).*$} $link_log line]} {
  puts "FAIL $line"
  incr failures
}
set block [ord::get_db_block]
set ports {}
set supplies {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies [$bterm getName]
  } else {
    lappend ports [$bterm getName]
  }
}
if {[lsort $ports] ne $expected} {
  puts "FAIL [llength $ports] ports, [llength $expected] in the pin order"
  incr failures
}
puts "netlist check: [llength [$block getInsts]] instances, [llength $ports] ports, supplies {[lsort $supplies]}"
if {$failures > 0} {
  error "netlist check: $failures failed in $::env(NETLIST)"
}
puts "PASS $::env(NETLIST)"
