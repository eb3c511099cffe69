source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMED_DB)

source $::env(LAYER_PARASITICS_FILE)
if {$::env(TIMED_PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} else {
  read_spef $::env(TIMED_PARASITICS)
}
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# hold slack of every endpoint within 50 ps, one "pin slack" line each, in ps
set out [open $::env(SLACK_TABLE).new w]
foreach path [find_timing_paths -path_delay min -group_path_count 200000 -endpoint_path_count 1 -slack_max 50] {
  puts $out [format "%s %.2f" [get_full_name [$path pin]] [expr {[$path slack] * 1e12}]]
}
close $out
file rename -force $::env(SLACK_TABLE).new $::env(SLACK_TABLE)
