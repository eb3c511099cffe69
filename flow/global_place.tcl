source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] scan_enable_tree.tcl]
estimate_parasitics -placement

# constraint coverage after stitching
sta::redirect_file_begin $::env(REPORTS_DIR)/3_3_check_setup.rpt
check_setup -verbose
sta::redirect_file_end

# macro legality
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
set report [open $::env(REPORTS_DIR)/3_3_macros.rpt w]
foreach inst $macros {
  set box [$inst getBBox]
  set faults {}
  if {![$inst isFixed]} {
    lappend faults "not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend faults "off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "overlaps [$other getName]"
    }
  }
  if {[llength $faults]} {
    puts $report "illegal macro [$inst getName]: [join $faults {, }]"
  } else {
    puts $report "legal macro [$inst getName] [$inst getOrient]"
  }
}
close $report
