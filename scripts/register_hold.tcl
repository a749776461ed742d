# hold slack at the data input of each register that PATTERN matches, at
# the fast corner, on the netlist view with its fast SPEF
foreach lib [concat $::env(LIB_FAST) $::env(MACRO_LIBS_FAST)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)
read_sdc $::env(CONSTRAINTS)

set registers [get_cells -regexp $::env(PATTERN)]
if {[llength $registers] == 0} {
  error "register hold: no register matches $::env(PATTERN)"
}
foreach register $registers {
  foreach pin [get_pins -of_objects $register] {
    if {[get_property $pin lib_pin_name] != "D"} {
      continue
    }
    set path [find_timing_paths -to $pin -path_delay min]
    if {$path == ""} {
      error "register hold: no timed path to [get_full_name $pin]"
    }
    puts [format "%-50s %.3f" [get_full_name $register] [get_property $path slack]]
  }
}
