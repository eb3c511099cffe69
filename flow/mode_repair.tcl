source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPAIR_DB_IN)

# one mode a session, since constraints cannot be unloaded
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# global route parasitics
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -congestion_iterations 30
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair
if {$::env(REPAIR) eq "hold"} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
} else {
  repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -verbose
}
detailed_placement
check_placement

# the guides follow the new cells
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_$::env(REPAIR_STEP).rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(REPAIR_DB_OUT)
