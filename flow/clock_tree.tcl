proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc tree_buffer {inst} {
  regexp {(^|/)(clkbuf|delaybuf)_} [$inst getName]
}

proc delay_buffer {inst} {
  regexp {(^|/)delaybuf_} [$inst getName]
}

# tree buffers left without loads go, up to the first one that still drives something
proc drop_unloaded {net} {
  while {$net != "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [clock_driver $net]
    if {$loads > 0 || $driver == "" || ![tree_buffer $driver]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}
