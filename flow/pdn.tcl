source flow/common.tcl
load_design
connect_supplies

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_lx [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set fence_lx [expr {[[lindex [[[fence_group] getRegion] getBoundaries] 0] xMin] / double($dbu)}]

# domains
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_PYR
set_voltage_domain -name PYR -region $::env(FENCE_NAME) -power VDD_PYR -ground VSS

# TopMetal1 straps repeat VDD, VDD_PYR, VSS across the die. The fence grid
# draws its own VDD_PYR and VSS straps on the same tracks, so its offset is
# taken from the core's.
set strap_width $::env(PDN_STRAP_WIDTH)
set strap_pitch $::env(PDN_STRAP_PITCH)
set strap_step [expr {$strap_pitch / 3.0}]
set strap_spacing [expr {$strap_step - $strap_width}]
set strap_offset $::env(PDN_STRAP_OFFSET)
set fence_offset [expr {fmod($core_lx + $strap_offset + $strap_step - $fence_lx + 10 * $strap_pitch, $strap_pitch)}]

# Metal1 rails run parallel to Metal5, so every row is fed from TopMetal1
# through a via stack at each strap of its net.
define_pdn_grid -name aon -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid aon -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid aon -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -nets {VDD VDD_PYR VSS} -extend_to_boundary
add_pdn_connect -grid aon -layers {Metal1 TopMetal1}

define_pdn_grid -name pyr -voltage_domains PYR -pins TopMetal1
add_pdn_stripe -grid pyr -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid pyr -layer TopMetal1 -width $strap_width -spacing [expr {$strap_step - $strap_width}] \
  -pitch $strap_pitch -offset $fence_offset -nets {VDD_PYR VSS} -extend_to_boundary
add_pdn_connect -grid pyr -layers {Metal1 TopMetal1}

# SRAMs: Metal5 straps across their Metal4 supply pins. pdngen builds no
# macro grid inside a region domain, so the fence's SRAMs get theirs in a
# second pass on the finished grid, as secondary nets of the core domain.
set aon_srams {}
set pyr_srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  regsub -all {[][\\.*+?(){}^$|]} [$inst getName] {\\&} pattern
  if {[string match "$::env(SWITCHED_INSTANCE)/*" [$inst getName]]} {
    lappend pyr_srams "^$pattern\$"
  } else {
    lappend aon_srams "^$pattern\$"
  }
}

proc sram_grid {name srams nets} {
  define_pdn_grid -macro -name $name -instances $srams -voltage_domains CORE -grid_over_boundary
  add_pdn_stripe -grid $name -layer Metal5 -width $::env(PDN_METAL5_WIDTH) \
    -pitch $::env(PDN_METAL5_PITCH) -offset 4 -nets $nets
  add_pdn_connect -grid $name -layers {Metal4 Metal5}
  add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
}

sram_grid sram_aon $aon_srams {VDD VSS}
pdngen

pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_PYR
define_pdn_grid -name existing -existing
sram_grid sram_pyr $pyr_srams {VDD_PYR VSS}
pdngen

# pdngen stops the core's straps short of the fence and starts the fence's
# own on the same tracks, so the two pieces of each strap are joined here.
set die_top [[$block getDieArea] yMax]
set top_layer [[$block getTech] findLayer TopMetal1]
foreach name {VDD VDD_PYR VSS} {
  set net [$block findNet $name]
  set pieces [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] != $top_layer} {
        continue
      }
      dict lappend pieces "[$box xMin] [$box xMax]" [list [$box yMin] [$box yMax]]
    }
  }
  set bridge {}
  dict for {span ranges} $pieces {
    lassign $span x_min x_max
    set ranges [lsort -integer -index 0 $ranges]
    set last_top [lindex $ranges 0 1]
    foreach range [lrange $ranges 1 end] {
      lassign $range bottom top
      if {$bottom > $last_top && $bottom - $last_top < 10 * $dbu} {
        if {$bridge == {}} {
          set bridge [odb::dbSWire_create $net ROUTED]
        }
        odb::dbSBox_create $bridge $top_layer $x_min $last_top $x_max $bottom STRIPE
      }
      set last_top [expr {max($last_top, $top)}]
    }
    if {$last_top < $die_top && $die_top - $last_top < 15 * $dbu} {
      if {$bridge == {}} {
        set bridge [odb::dbSWire_create $net ROUTED]
      }
      odb::dbSBox_create $bridge $top_layer $x_min $last_top $x_max $die_top STRIPE
    }
  }
}

# The switched straps continue through the south corridor to the die edge,
# where the chip's south VDD_PYR taps land. They drop no vias there.
set vdd_pyr [$block findNet VDD_PYR]
set lowest [dict create]
foreach swire [$vdd_pyr getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] != $top_layer} {
      continue
    }
    set span "[$box xMin] [$box xMax]"
    if {![dict exists $lowest $span] || [$box yMin] < [dict get $lowest $span]} {
      dict set lowest $span [$box yMin]
    }
  }
}
set others {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] == $top_layer} {
        lappend others [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set corridor [odb::dbSWire_create $vdd_pyr ROUTED]
dict for {span bottom} $lowest {
  lassign $span x_min x_max
  set spacing [expr {2 * $dbu}]
  set clear 1
  foreach other $others {
    lassign $other o_xmin o_ymin o_xmax o_ymax
    if {$o_xmin < $x_max + $spacing && $o_xmax > $x_min - $spacing && $o_ymin < $bottom} {
      set clear 0
    }
  }
  if {$clear && $bottom > 0} {
    odb::dbSBox_create $corridor $top_layer $x_min 0 $x_max $bottom STRIPE
  }
}

foreach net {VDD VDD_PYR VSS} {
  check_power_grid -net $net
}
write_db $::env(OUTPUT)
