source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] setup_guard.tcl]
source [file join [file dirname [info script]] hold_endpoints.tcl]
read_db $::env(ECO_DB)

# One mode and one corner a session, on the wires as extracted. The kit has one RC model, so a
# single extraction serves both corners. The wires are read before the constraints, which choose
# the port reference register from the clock arrivals, as in sign-off.
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

proc violations {kind {slack_max 0}} {
  llength [find_timing_paths -path_delay $kind -group_path_count 20000 -endpoint_path_count 1 -slack_max $slack_max]
}
proc summary {when} {
  format "%s %s %s: setup %.1f ps on %d endpoints, hold %.1f ps on %d endpoints" \
    $::env(ECO_STEP) $::env(CORNERS) $when [expr {[sta::worst_slack_cmd max] * 1e12}] [violations max] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [violations min]
}
set before [summary before]
puts $before
set setup_before [violations max]
set hold_before [violations min]
# these sessions read hold within 0.6 ps of sign-off on the 1.0 database, so an endpoint under
# 2 ps gets a delay buffer of its own, which leaves it near 10 ps at FF
set hold_guard 2
set wanted [expr {$::env(REPAIR) eq "setup" ? $setup_before : $::env(REPAIR) eq "hold" ? [violations min $hold_guard] : 0}]

set block [ord::get_db_block]
set changed 0
set added 0
if {$wanted} {
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental
  if {$::env(REPAIR) eq "setup"} {
    repair_design_helper
    repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
  } else {
    set report [open $::env(REPORTS_DIR)/$::env(ECO_STEP)_hold_endpoints.rpt w]
    set added [hold_endpoint_buffers $hold_guard $::env(HOLD_BUFFER_CELL) \
      [setup_guard_read $::env(SETUP_CRITICAL_PINS)] hold_$::env(ECO_STEP) $report]
    close $report
    puts "route_eco: $added hold buffers in front of single endpoints"
  }
}

# a hold session whose endpoints all stay as they were (ports and near-critical pins) leaves the
# database alone
if {$wanted && ($::env(REPAIR) eq "setup" || $added)} {
  # only new and resized cells move
  set unchanged {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # every net on a new, resized or moved cell is routed again
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  puts "route_eco: $changed cells added, resized or moved, [dict size $touched] nets routed again"

  set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_STEP)_drc.rpt -verbose 1]
  if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  # the router stops with DRT-1231 when it finds no access point on the pin of a net that was not
  # routed again, which a moved neighbour can cause. The error names the pin in the log only. Its
  # instance then has all its nets routed again, and a full reroute is the last resort.
  set attempts 0
  while {[catch {detailed_route {*}$route_args} message]} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    incr attempts
    set log [open [file join $::env(LOG_DIR) $::env(ECO_STEP).log]]
    set inst NULL
    foreach {-> pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]] {
      set inst_name [regsub {/[^/]+$} $pin_name ""]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $inst_name]]
      }
    }
    close $log
    if {$attempts > 5 || $inst eq "NULL"} {
      puts "route_eco: no access point after $attempts attempts, every signal net routed again"
      foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      detailed_route {*}$route_args
      break
    }
    puts "route_eco: no access point on $pin_name, the nets of [$inst getName] routed again"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_STEP)_antennas.log
  write_db $::env(ECO_DB)

  # the next session reads these wires
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
  read_spef $::env(ECO_SPEF)
}
set after [summary after]
puts $after

# the functional setup session tells the test modes' hold sessions which pins to keep clear
if {$::env(REPAIR) eq "setup" && [setup_guard_is_func]} {
  setup_guard_write $::env(SETUP_CRITICAL_PINS)
}

# the make loop reads the violations found before repair and whether the database changed
set report [open $::env(REPORTS_DIR)/$::env(ECO_STEP).summary w]
puts $report $before
puts $report $after
puts $report "violations setup $setup_before hold $hold_before changed [expr {$changed > 0}]"
close $report
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
