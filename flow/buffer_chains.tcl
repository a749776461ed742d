# Chains of setup-repair buffers. repair_timing can string many rebuffer
# cells one behind the other on a side path, each driving only the next, and
# later fail on that path: in the clean run at a181c1e the clock tree
# stage's setup repair left 17 sg13g2_buf_2 in a row (1.8 ns) inside the
# level-1 correction kernel, and after global route that path was the worst
# (-0.204 ns). A run of MIN_LENGTH or more such buffers, each with a single
# load and its input driven by the previous one, is removed whole.
proc rebuffer_chains {min_length} {
  set block [ord::get_db_block]
  set next [dict create]
  set has_previous [dict create]
  foreach inst [$block getInsts] {
    if {![chain_buffer $inst]} {
      continue
    }
    set loads {}
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net == "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [chain_buffer [lindex $loads 0]]} {
      dict set next [$inst getName] [[lindex $loads 0] getName]
      dict set has_previous [[lindex $loads 0] getName] 1
    }
  }
  set chains {}
  dict for {name following} $next {
    if {[dict exists $has_previous $name]} {
      continue
    }
    set chain [list $name]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= $min_length} {
      lappend chains $chain
    }
  }
  return $chains
}

proc chain_buffer {inst} {
  expr {[string match "*rebuffer*" [$inst getName]] && [[$inst getMaster] isCore]
        && [string match "sg13g2_buf_*" [[$inst getMaster] getName]]}
}

proc remove_rebuffer_chains {min_length} {
  set names {}
  foreach chain [rebuffer_chains $min_length] {
    lappend names {*}$chain
  }
  # remove_buffers with no argument would take out every buffer
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  puts "buffer chains: [llength $names] rebuffer cells removed in chains of $min_length or more"
  return [llength $names]
}
