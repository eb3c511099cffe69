source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TIMED_DB)

# once the tree is built, port delays count from the mean flop arrival and clocks are propagated
set built [expr {[llength [get_cells -quiet clk_trunk_root]] > 0}]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
if {$built} {
  set ::clock_tree_built 1
}
read_sdc $::env(MODE_SDC)
if {$built} {
  set_propagated_clock [all_clocks]
}

set mode [file rootname [file tail $::env(MODE_SDC)]]
sta::redirect_file_begin $::env(REPORTS_DIR)/[file rootname $::env(TIMED_DB)]_$mode.rpt
puts "$mode mode, $::env(TIMED_DB), placement parasitics, [expr {$built ? {propagated} : {ideal}}] clocks"
check_setup
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 1
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} \
  -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 1
sta::redirect_file_end
