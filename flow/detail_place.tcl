# setup repair on placement parasitics, then legal again
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
detailed_placement
check_placement
estimate_parasitics -placement

# supplies with every cell on its row
set report [open $::env(REPORTS_DIR)/3_5_supplies.rpt w]
foreach net_name {VDD VSS} {
  set error_file $::env(REPORTS_DIR)/3_5_${net_name}_grid.rpt
  if {[catch {check_power_grid -net $net_name -error_file $error_file} message]} {
    puts $report "unconnected supply: $net_name grid, $message (see $error_file)"
  } else {
    puts $report "$net_name grid connected"
  }
}
close $report

# timing at the slow corner
sta::redirect_file_begin $::env(REPORTS_DIR)/3_5_timing.rpt
report_tns -digits 1
report_wns -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -scenes slow \
  -fields {slew cap fanout} -format full_clock_expanded -digits 1
sta::redirect_file_end

# threshold voltage mix
set counts {}
set banned 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> threshold
  dict incr counts $threshold
  if {$threshold eq "SL" && [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]} {
    incr banned
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set report [open $::env(REPORTS_DIR)/3_5_threshold.rpt w]
dict for {threshold count} $counts {
  puts $report [format "%-2s %6d cells %5.1f%%" $threshold $count [expr {100.0 * $count / $total}]]
}
puts $report "$banned SLVT sequential cells"
close $report
