source flow/common.tcl

proc load_corner {corner} {
  if {$corner ni {slow fast}} {
    error "views: unknown corner '$corner', expected slow or fast"
  }
  read_db $::env(INPUT)
  set ::rc_corner $corner
  set key [string toupper $corner]
  foreach lib [concat $::env(LIB_$key) $::env(MACRO_LIBS_$key)] {
    read_liberty $lib
  }
}

# Parasitics are extracted from a routed database, or estimated from the
# placement of a database with or without its clock tree (clock_tree,
# placement). Clocks are propagated wherever the tree exists.
proc routed {} {
  switch -- $::env(PARASITICS) {
    extracted { return 1 }
    clock_tree - placement { return 0 }
    default { error "views: PARASITICS is '$::env(PARASITICS)', expected extracted, clock_tree or placement" }
  }
}

proc clock_tree_built {} {
  return [expr {[routed] || $::env(PARASITICS) eq "clock_tree"}]
}

proc read_mode_constraints {mode} {
  set ::mode $mode
  set ::clock_tree_built [clock_tree_built]
  # with_output_to_variable catches an error and returns it, so the body
  # ends by setting a flag that only a clean read reaches
  set ::sdc_sourced 0
  with_output_to_variable sdc_log {
    source $::env(SDC)
    set ::sdc_sourced 1
  }
  puts $sdc_log
  if {!$::sdc_sourced} {
    error "constraints: $::env(SDC) stops with an error (mode $mode)"
  }
  set missing [regexp -all -line -inline {^.*(not found|matches no|no match).*$} $sdc_log]
  if {[llength $missing] > 0} {
    error "constraints: [llength $missing] names match nothing in $::env(SDC) (mode $mode)"
  }
}

# The port budgets in the SDC are taken from the mean clock arrival, so the
# parasitics are loaded before the constraints are read. Every session reads
# the corner's own file, extracted or estimated.
proc load_parasitics {} {
  read_spef $::env(SPEF_[string toupper $::rc_corner])
  report_parasitic_annotation -report_unannotated
}

# write_timing_model lists the supplies as signal inputs, which clashes with
# their POWER and GROUND use in the LEF, so they are rewritten as pg_pins at
# the corner's voltage.
proc supplies_as_pg_pins {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text all voltage]} {
    error "liberty: no nom_voltage in $path"
  }
  set supplies {VDD primary_power VDD_PYR primary_power VSS primary_ground}
  set voltage_map ""
  dict for {supply type} $supplies {
    set level [expr {$type eq "primary_ground" ? 0.0 : $voltage}]
    append voltage_map "  voltage_map ($supply, $level);\n"
    set pattern [format {pin\("%s"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}} $supply]
    set replacement "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }"
    if {[regsub $pattern $text $replacement text] != 1} {
      error "liberty: supply pin $supply not found as written by write_timing_model"
    }
  }
  if {[regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1$voltage_map" text] != 1} {
    error "liberty: no place for the voltage map in $path"
  }
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# cells on VDD_PYR, the supply that pyroff removes
proc switched_cells {} {
  set cells {}
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set signal 0
    set switched 0
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type eq "POWER" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq "VDD_PYR"} {
        set switched 1
      } elseif {$type eq "SIGNAL"} {
        set signal 1
      }
    }
    if {$switched && $signal} {
      lappend cells $cell
    }
  }
  if {[llength $cells] == 0} {
    error "views: no cell on VDD_PYR"
  }
  return $cells
}

# With VDD_PYR removed no path may start, end or pass in the switched
# domain. The clock network is kept, because the port budgets count from
# the clock arrival at a register that may stand inside it.
proc leave_out_switched_domain {} {
  set cells [switched_cells]
  set_false_path -from $cells
  set_false_path -to $cells
  set_false_path -through [get_pins -of_objects $cells -filter "direction == output"]
  puts "views: paths through [llength $cells] cells on VDD_PYR left out"
}
