# The late-kit ECO's closing sessions, on the database that the repair sessions (eco/repair.tcl)
# leave. One mode and one corner a session, as there.
#
# Why: the repair sessions' functional hold repair at FF put a hold buffer on the eg_ready input
# trunk (hold14311 in the ECO of the third run's database), in front of all seven loads of the
# input buffer, although only the two short paths to u_egress.buffer_valid[1:0] needed the delay.
# At SS that buffer added 45 ps to the eg_ready paths through the 104-load write-enable net, and
# setup failed there by 18 ps. The second setup session did not see it: its changed nets had no
# wire estimate (EST-0027, wire load models), so it estimated +3.1 ps and read -18.0 ps once routed.
#
# ECO_CLOSE=setup: hold buffers on the paths that miss setup by the margin are taken out, the worst
# first, until none is left on them or setup is met; repair_timing then runs, without buffer
# removal, if setup is still missed. The changed nets get placement estimates (the extracted
# wires stand for every other net). The session lists the functional mode's near-critical pins
# for the hold sessions (flow/setup_guard.tcl).
# ECO_CLOSE=hold: when hold misses the guard, every endpoint under the hold margin gets one delay
# buffer in front of its own pin, so that no other path is slowed, unless the pin is on the
# near-critical list; the hold repair of the repair sessions buffers the driver's net instead.
# ECO_CLOSE=report: reads only.
#
# A session that changes the design places its new cells, routes the changed nets incrementally,
# puts the fill back, writes the database and extracts it for the next session.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] .. flow setup_guard.tcl]
source [file join [file dirname [info script]] access_point.tcl]
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set step $::env(ECO_STEP)
set close $::env(ECO_CLOSE)
if {$close ni {setup hold report}} {
  error "eco close: ECO_CLOSE is '$close', not setup, hold or report"
}

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# the global router's callbacks act on every change and crash unless it is set up first
if {$close ne "report"} {
  remove_fillers
  global_route -start_incremental
}
# placement estimates first, for the nets that a change makes, then the extracted wires for all
estimate_parasitics -placement
read_spef $::env(ECO_SPEF)

proc endpoints {kind slack_max} {
  find_timing_paths -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_max
}
proc summary {when} {
  format "%s %s %s: setup %.1f ps tns %.1f ps on %d endpoints, hold %.1f ps on %d endpoints, slew %d, capacitance %d" \
    $::env(ECO_STEP) $::env(CORNERS) $when [expr {[sta::worst_slack_cmd max] * 1e12}] \
    [expr {[sta::total_negative_slack_cmd max] * 1e12}] [llength [endpoints max 0]] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [llength [endpoints min 0]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
}

set report [open $::env(REPORTS_DIR)/$step.rpt w]
set before [summary before]
puts $before
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# nets whose wires no longer match their pins
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] 1
  }
}

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(HOLD_SLACK_MARGIN)
# as in the repair sessions: sign-off read a scan input path 2 ps worse in hold than these sessions
set hold_guard 5

if {$close eq "setup"} {
  set removed 0
  while {[sta::worst_slack_cmd max] * 1e12 < $setup_margin} {
    # the hold buffers on the failing paths, by the number of those paths
    set weight [dict create]
    foreach path [endpoints max $setup_margin] {
      set previous ""
      foreach pin [[$path path] pins] {
        set name [get_full_name $pin]
        if {[regexp {^(hold\d+)/Y$} $name -> inst] && [regexp {^hold\d+/A$} $previous]} {
          dict incr weight $inst 1
        }
        set previous $name
      }
    }
    if {![dict size $weight]} break
    set worst [lindex [lsort -stride 2 -index 1 -integer -decreasing $weight] 0]
    set inst [$block findInst $worst]
    touch [[$inst findITerm A] getNet]
    touch [[$inst findITerm Y] getNet]
    puts $report "hold buffer $worst ([[$inst getMaster] getName]) on [dict get $weight $worst] failing paths taken out"
    remove_buffers [get_cells $worst]
    incr removed
  }
  if {[sta::worst_slack_cmd max] * 1e12 < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -repair_tns 100 -verbose
  }
  puts $report "$removed hold buffers taken out of failing setup paths"
} elseif {$close eq "hold" && [sta::worst_slack_cmd min] * 1e12 < $hold_guard} {
  set critical [setup_guard_read $::env(SETUP_CRITICAL_PINS)]
  set master [[ord::get_db] findMaster $::env(ECO_HOLD_BUFFER)]
  if {$master eq "NULL"} {
    error "eco close: no master $::env(ECO_HOLD_BUFFER)"
  }
  set added 0
  set skipped 0
  foreach path [endpoints min $hold_margin] {
    set iterm [sta::sta_to_db_pin [$path pin]]
    if {$iterm eq "NULL"} {
      puts $report "hold endpoint [get_full_name [$path pin]] is a port: not buffered"
      incr skipped
      continue
    }
    set inst [$iterm getInst]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $critical $pin_name]} {
      puts $report [format "hold endpoint %s (%.1f ps) is near-critical in setup: not buffered" $pin_name [expr {[$path slack] * 1e12}]]
      incr skipped
      continue
    }
    set old [$iterm getNet]
    incr added
    set name close_hold_${step}_$added
    set buffer [odb::dbInst_create $block $master $name]
    set new [odb::dbNet_create $block ${name}_net]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $new
    [$buffer findITerm A] connect $old
    [$buffer findITerm Y] connect $new
    touch $old
    puts $report [format "hold endpoint %s (%.1f ps): %s added in front of it" $pin_name [expr {[$path slack] * 1e12}] $name]
  }
  puts $report "$added hold buffers added in front of their endpoints, $skipped endpoints left as they were"
}

set changed 0
if {$close ne "report"} {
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

  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    incr changed
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
  set routed 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    # a net that a removed buffer merged away
    if {$net eq "NULL"} continue
    incr routed
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts $report "$changed cells added, resized or moved, $routed nets routed again"
}

if {$changed || [dict size $touched]} {
  # a DRT-1231 stop routes the stopping pin's instance again, up to five times
  set route_args [list -output_drc $::env(REPORTS_DIR)/${step}_drc.rpt -verbose 1]
  set attempts 0
  while {[catch {detailed_route {*}$route_args} message]} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    incr attempts
    set inst [access_point_failure $block [file join $::env(LOG_DIR) $step.log]]
    if {$attempts > 5 || $inst eq "NULL"} {
      error "eco close: no access point after $attempts attempts"
    }
    puts $report "no access point on a pin of [$inst getName]: its nets routed again"
    remove_instance_wires $inst
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_antennas -report_file $::env(REPORTS_DIR)/${step}_antennas.log
  write_db $::env(ECO_DB)

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
  read_spef $::env(ECO_SPEF)
}
set after [summary after]
puts $after

if {$close eq "setup" && [setup_guard_is_func]} {
  setup_guard_write $::env(SETUP_CRITICAL_PINS)
}

puts $report $before
puts $report $after
puts $report "changed [expr {$changed > 0 || [dict size $touched] > 0}]"
close $report
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_check_types -max_slew -max_capacitance -violators
