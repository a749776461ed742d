# die size and port places, in um, from the pin order view
proc read_pin_order {path} {
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  set die {}
  set ports [dict create]
  foreach line $lines {
    if {[regexp {^die ([0-9.]+) ([0-9.]+) um$} $line match width height]} {
      set die [list $width $height]
    } elseif {[regexp {^  (\S+) +(\S+) +([0-9.]+) +([0-9.]+)$} $line match name layer x y]} {
      dict set ports $name [list $layer $x $y]
    } elseif {$line ne "" && ![regexp {^(north|east|south|west), .*, \d+ ports$} $line]} {
      error "pin order: unreadable line in $path: $line"
    }
  }
  if {$die == {} || [dict size $ports] == 0} {
    error "pin order: no die size or no ports in $path"
  }
  return [dict create die $die ports $ports]
}
