read_db $::env(INPUT)
check_antennas -verbose -report_file $::env(OUTPUT)/antenna_openroad.rpt

set handle [open $::env(OUTPUT)/macros.txt w]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $handle [list [$inst getName] [[$inst getMaster] getName] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
close $handle
