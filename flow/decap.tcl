# Decap and fill cells inside the fence are named under the switched
# instance and join the fence group, so that the UPF's PD_PYR element and
# its check cover them as they cover the domain's logic.
proc name_fenced_physical {} {
  set block [ord::get_db_block]
  set group [fence_group]
  set box [fence_box]
  set named 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getGroup] != "NULL" || [string match "$::env(SWITCHED_INSTANCE)/*" [$inst getName]]} {
      continue
    }
    set physical 1
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] == "SIGNAL"} {
        set physical 0
      }
    }
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    if {$physical && $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      $inst rename "$::env(SWITCHED_INSTANCE)/[$inst getName]"
      $group addInst $inst
      incr named
    }
  }
  return $named
}

# Decap cells go into the rows after the last legalisation and before
# detailed routing, so that the router sees their Metal1 bars beside the
# pins it reaches; plain fill only after routing.
# filler_placement must close every gap, so it is given the plain fill
# too, and that fill is taken out again to come back after routing.
proc place_decaps {} {
  filler_placement -prefix DECAP_ [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
      odb::dbInst_destroy $inst
    }
  }
  connect_supplies
  return [name_fenced_physical]
}
