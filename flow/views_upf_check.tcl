read_db $::env(INPUT)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# OpenROAD's reader takes the domains and the first clamp strategy
# with_output_to_variable catches an error and returns it, so the body ends
# by setting a flag that only a clean read reaches
set ::upf_read 0
with_output_to_variable upf_log {
  read_upf -file $::env(UPF)
  set ::upf_read 1
}
puts $upf_log
if {!$::upf_read} {
  fail "read_upf stops with an error"
}
if {[regexp -line {^.*(ERROR|Error|not found).*$} $upf_log line]} {
  fail "read_upf: $line"
}

# Its reader has no supply commands and skips the section that needs them,
# so a second pass records every command of the file with its arguments.
set recorder [interp create -safe]
set ::commands {}
proc record {name args} {
  lappend ::commands [list $name {*}$args]
  return ""
}
foreach name {create_power_domain create_supply_port create_supply_net connect_supply_net set_domain_supply_net
  add_port_state create_pst add_pst_state set_isolation use_interface_cell} {
  interp alias $recorder $name {} record $name
}
set handle [open $::env(UPF)]
$recorder eval [read $handle]
close $handle
interp delete $recorder

proc option {command name} {
  set index [lsearch -exact $command $name]
  return [expr {$index < 0 ? "" : [lindex $command [expr {$index + 1}]]}]
}
proc commands_named {name} {
  return [lsearch -all -inline -index 0 $::commands $name]
}

# domains as read
set domains [dict create]
foreach domain [$block getPowerDomains] {
  dict set domains [$domain getName] [$domain getElements]
}
set expected [dict create PD_AON . $::env(FENCE_NAME) $::env(SWITCHED_INSTANCE)]
if {[lsort [dict keys $domains]] ne [lsort [dict keys $expected]]} {
  fail "domains [dict keys $domains], [dict keys $expected] expected"
}

# supplies of each domain against the database's supply ports
set supplies [dict create]
foreach command [commands_named set_domain_supply_net] {
  dict set supplies [lindex $command 1] [list [option $command -primary_power_net] [option $command -primary_ground_net]]
}
foreach port [lmap command [commands_named create_supply_port] {lindex $command 1}] {
  set bterm [$block findBTerm $port]
  if {$bterm == "NULL" || [$bterm getSigType] ni {POWER GROUND}} {
    fail "supply port $port is not a supply pin of the database"
  }
}
foreach {domain power} [list PD_AON VDD $::env(FENCE_NAME) VDD_PYR] {
  if {![dict exists $supplies $domain] || [dict get $supplies $domain] ne [list $power VSS]} {
    fail "domain $domain has supplies [expr {[dict exists $supplies $domain] ? [dict get $supplies $domain] : {none}}], $power and VSS expected"
  }
}

# Every cell takes its domain's supply and stands on the right side of the
# fence. Cells of the switched domain are found by the elements of its
# domain, and the buffers and ties that the flow added on its nets by the
# fence group alone.
set group [$block findGroup $::env(FENCE_NAME)]
if {$group == "NULL" || [$group getRegion] == "NULL"} {
  error "upf check: no fence $::env(FENCE_NAME) in $::env(INPUT)"
}
set elements [dict get $domains $::env(FENCE_NAME)]
set counts [dict create switched 0 added 0 always_on 0 physical 0]
set matched [dict create]
set wrong 0
foreach inst [$block getInsts] {
  set power ""
  set signal 0
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" && [$iterm getNet] != "NULL"} {
      set power [[$iterm getNet] getName]
    } elseif {$type eq "SIGNAL"} {
      set signal 1
    }
  }
  if {!$signal} {
    dict incr counts physical
  }
  set name [$inst getName]
  set member 0
  foreach element $elements {
    if {[string match "$element/*" $name] || [string match "$element.*" $name]} {
      set member 1
      dict incr matched $element
    }
  }
  set fenced [expr {[$inst getGroup] != "NULL" && [[$inst getGroup] getName] eq $::env(FENCE_NAME)}]
  set master [[$inst getMaster] getName]
  if {$member} {
    dict incr counts switched
    set ok [expr {$fenced && $power eq "VDD_PYR"}]
  } elseif {$fenced} {
    dict incr counts added
    set ok [expr {$power eq "VDD_PYR" && [regexp {^sg13g2_(buf|inv|tiehi|tielo|dlygate|antennanp)} $master]}]
  } else {
    dict incr counts always_on
    set ok [expr {$power eq "VDD"}]
  }
  if {!$ok} {
    if {$wrong < 10} {
      fail "$name ($master) on $power, [expr {$fenced ? {inside} : {outside}}] the fence, [expr {$member ? {in} : {not in}}] domain $::env(FENCE_NAME)"
    }
    incr wrong
  }
}
if {$wrong > 0} {
  fail "$wrong cells disagree with their domain"
}
foreach element $elements {
  if {![dict exists $matched $element]} {
    fail "element $element of $::env(FENCE_NAME) holds no cell"
  }
}
puts "upf check: [dict get $counts switched] cells of $::env(FENCE_NAME) ($elements), [dict get $counts added] flow buffers and ties in its fence, [dict get $counts always_on] cells of PD_AON, decap and fill among them [dict get $counts physical]"

# net that a pin sees through any buffers in front of it
proc source_net {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_buf} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# clamp strategies: OpenROAD's reading of the first against the file
set isolations [$block getIsolations]
if {[llength $isolations] != 1} {
  fail "read_upf gave [llength $isolations] clamp strategies, 1 expected"
} else {
  set isolation [lindex $isolations 0]
  set read [list [$isolation getName] [[$isolation getPowerDomain] getName] [$isolation getClampValue] \
    [$isolation getIsolationSignal] [$isolation getIsolationSense] [$isolation getAppliesTo]]
  set command [lindex [commands_named set_isolation] 0]
  set written [list [lindex $command 1] [option $command -domain] [option $command -clamp_value] \
    [option $command -isolation_signal] [option $command -isolation_sense] [option $command -applies_to]]
  if {$read ne $written} {
    fail "read_upf gave strategy $read, the file says $written"
  }
}

# every clamp named in the file, and every path out of the switched domain
set cells [dict create]
foreach command [commands_named use_interface_cell] {
  dict set cells [option $command -strategy] [option $command -lib_cells]
}
set clamps [dict create]
foreach command [commands_named set_isolation] {
  set strategy [lindex $command 1]
  set instances [option $command -instance]
  if {$instances eq ""} {
    continue
  }
  set signal [option $command -isolation_signal]
  if {$signal eq ""} {
    set signal [option [lindex [lsearch -all -inline -index 1 [commands_named set_isolation] $strategy] 0] -isolation_signal]
  }
  set signal_net [$block findNet [lindex [split $signal /] end]]
  if {$signal_net == "NULL"} {
    fail "isolation signal $signal of $strategy is no net of the database"
    continue
  }
  foreach entry $instances {
    lassign $entry path pin
    set name [string map {/ . [ \\[ ] \\]} $path]
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      fail "clamp $path of $strategy is not in the database"
      continue
    }
    dict set clamps $name 1
    set master [[$inst getMaster] getName]
    set data [[$inst findITerm A] getNet]
    set enable [[$inst findITerm B] getNet]
    set power [[$inst findITerm VDD] getNet]
    set driver ""
    foreach iterm [[source_net $data] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
    if {$master ni [dict get $cells $strategy]} {
      fail "clamp $path is $master, $strategy allows [dict get $cells $strategy]"
    } elseif {[[source_net $enable] getName] ne [$signal_net getName]} {
      fail "clamp $path enable on [$enable getName], [$signal_net getName] expected"
    } elseif {[$inst getGroup] != "NULL" || $power == "NULL" || [$power getName] ne "VDD"} {
      fail "clamp $path is not an always-on cell outside the fence"
    } elseif {![string match "$::env(SWITCHED_INSTANCE)/*" $driver]} {
      fail "clamp $path isolates [$data getName], driven by $driver outside $::env(SWITCHED_INSTANCE) (UPF pin $pin)"
    }
  }
}

# Every always-on load of a switched net must be one of those clamps. An
# antenna diode only ties the net to the substrate, so it may stand outside.
set crossings 0
set diodes 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [$driver getGroup] == "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[[$load getMaster] getType] eq "CORE_ANTENNACELL"} {
      incr diodes
    } elseif {[$iterm isInputSignal] && [$load getGroup] == "NULL"} {
      incr crossings
      if {![dict exists $clamps [$load getName]]} {
        fail "[$net getName] leaves the fence into [$load getName] without a clamp of the UPF"
      }
    }
  }
  foreach bterm [$net getBTerms] {
    fail "[$net getName] leaves the fence at port [$bterm getName] without a clamp"
  }
}
puts "upf check: [dict size $clamps] clamps in the file, $crossings nets out of the fence, each through one of them, $diodes antenna diodes on switched nets"

if {$failures > 0} {
  error "upf check: $failures failed in $::env(UPF)"
}
puts "PASS $::env(UPF)"
