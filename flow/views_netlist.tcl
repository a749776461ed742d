read_db $::env(INPUT)

# fill, decap and antenna cells carry no function and are left out of the
# logic netlist; the netlist with supplies keeps every instance of the layout
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP CORE_FEEDTHROUGH ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
puts "netlist: leaving out [join $physical {, }]"
write_verilog -remove_cells $physical $::env(STAGE_DIR)/$::env(DESIGN).v
write_verilog -include_pwr_gnd $::env(STAGE_DIR)/$::env(DESIGN)_pg.v
