source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] setup_guard.tcl]
source [file join [file dirname [info script]] hold_endpoints.tcl]
read_db $::env(REPAIR_DB_IN)

# One mode and one corner a session, since constraints cannot be unloaded and a second corner
# mixes the control clock's source latency between the two. The constraints choose the port
# reference register from the clock arrivals when they are read, so the wires are estimated
# first. The global router needs the clocks, so its own estimate comes later.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

proc violations {kind {slack_max 0}} {
  set count 0
  foreach path [find_timing_paths -path_delay $kind -group_path_count 20000 -endpoint_path_count 1 -slack_max $slack_max] {
    incr count
  }
  return $count
}
proc summary {when} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set line [format "%s %s %s: setup %.1f ps on %d endpoints, hold %.1f ps on %d endpoints" \
    $::env(REPAIR_STEP) $::env(CORNERS) $when [expr {$setup * 1e12}] [violations max] [expr {$hold * 1e12}] [violations min]]
  puts $line
  return $line
}

# global route parasitics
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -congestion_iterations 30
estimate_parasitics -global_routing
set before [summary before]
set hold_before [violations min]
set setup_before [violations max]

# repair
global_route -start_incremental
set cells [llength [[ord::get_db_block] getInsts]]
set masters [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]
set existing [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set existing [$inst getName] 1
}
switch $::env(REPAIR) {
  setup {
    repair_design_helper
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
  }
  hold {
    # the bulk is repaired on placement estimates, since on the incremental global routes every
    # buffer reroutes its nets first (2.7 s a buffer, 2 h 14 min for the capture session). The
    # estimates read hold up to 11 ps better than the routes, so what is left below the margin
    # is repaired again on the routes, with its iterations capped at two for each such endpoint:
    # an endpoint whose slack on the routes disagrees with the repair's own estimate makes the
    # repair insert buffers with no gain. The routed ECO mends the rest on extracted wires.
    # an endpoint between zero and the margin is repaired too: func at FF read 4.7 ps with no
    # violation in the fourth run and went unrepaired
    if {[violations min $::env(HOLD_SLACK_MARGIN)]} {
      estimate_parasitics -placement
      repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
      detailed_placement
      global_route -end_incremental
      estimate_parasitics -global_routing
      set hold_left [violations min $::env(HOLD_SLACK_MARGIN)]
      puts "mode_repair: $hold_left endpoints below the hold margin on the routes after the first pass"
      global_route -start_incremental
      if {$hold_left} {
        repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations [expr {2 * $hold_left + 200}] -verbose
      }

      # the session's hold buffers come out of the functional mode's near-critical paths, in every
      # mode, since a session at FF cannot see what a buffer costs at SS (1.0 lost 41 ps on the
      # eg_ready input this way), and the endpoints that needed them get a buffer of their own
      set guard_report [open $::env(REPORTS_DIR)/$::env(REPAIR_STEP)_hold_endpoints.rpt w]
      if {[setup_guard_undo $::env(SETUP_CRITICAL_PINS) $existing]} {
        set added [hold_endpoint_buffers $::env(HOLD_SLACK_MARGIN) $::env(HOLD_BUFFER_CELL) \
          [setup_guard_read $::env(SETUP_CRITICAL_PINS)] hold_$::env(REPAIR_STEP)_endpoint $guard_report]
        puts "mode_repair: $added hold buffers in front of single endpoints"
      }
      close $guard_report

      # the session that put a hold buffer in is kept in its name
      set number 0
      foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $existing [$inst getName]] && [regexp {^hold\d+$} [$inst getName]]} {
          $inst rename hold_$::env(REPAIR_STEP)_[incr number]
        }
      }
    }
  }
  report {}
  default {
    error "mode_repair: unknown repair $::env(REPAIR)"
  }
}
set changed [expr {$cells != [llength [[ord::get_db_block] getInsts]] ||
                   $masters ne [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]}]

# the guides follow the new and moved cells
if {$changed} {
  detailed_placement
  check_placement
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$::env(REPAIR_STEP).rpt
estimate_parasitics -global_routing
set after [summary after]

# the functional setup session lists the near-critical pins that hold repair must keep clear of
if {$::env(REPAIR) eq "setup" && [setup_guard_is_func]} {
  setup_guard_write $::env(SETUP_CRITICAL_PINS)
}

# the make loop reads the violations found before repair, and whether the database changed
set report [open $::env(REPORTS_DIR)/$::env(REPAIR_STEP).summary w]
puts $report $before
puts $report $after
puts $report "violations setup $setup_before hold $hold_before changed $changed"
close $report
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
if {$changed} {
  write_db $::env(REPAIR_DB_OUT)
}
