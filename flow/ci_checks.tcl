source flow/common.tcl
load_design
read_constraints
set failures 0

# every endpoint constrained; check_setup returns 1 when it found nothing
with_output_to_variable setup_log {
  set ::setup_clean [check_setup -unconstrained_endpoints -verbose]
}
puts $setup_log
if {!$::setup_clean || [string trim $setup_log] != ""} {
  puts "FAIL unconstrained endpoints"
  incr failures
} else {
  puts "PASS every endpoint constrained"
}

# every supply pin on its domain's rail
set block [ord::get_db_block]
set fenced [fence_insts]
set wrong 0
foreach inst [$block getInsts] {
  set power [expr {[dict exists $fenced [$inst getName]] ? "VDD_PYR" : "VDD"}]
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type == "POWER" ? $power : "VSS"}]
    if {$net == "NULL" || [$net getName] != $wanted} {
      if {$wrong < 10} {
        puts "supply: [$inst getName]/[[$iterm getMTerm] getName] on [expr {$net == "NULL" ? "nothing" : [$net getName]}], $wanted wanted"
      }
      incr wrong
    }
  }
}
if {$wrong > 0} {
  puts "FAIL supply pins: $wrong off their domain's rail"
  incr failures
} else {
  puts "PASS supply pins on VDD, VDD_PYR and VSS by domain"
}

foreach net {VDD VDD_PYR VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL power grid $net: $message"
    incr failures
  } else {
    puts "PASS power grid $net"
  }
}

if {$failures > 0} {
  error "ci checks: $failures failed"
}
