source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] .. flow setup_guard.tcl]
source [file join [file dirname [info script]] access_point.tcl]
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set step $::env(ECO_STEP)
set repair $::env(ECO_REPAIR)

# one mode and one corner a session, on the routed wires extracted under the late rules. The
# control clock's latency is mixed between corners that are loaded together.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
read_spef $::env(ECO_SPEF)

# late kit cells and their replacements
set banned {}
set banned_file [open $::env(BANNED_CELLS)]
foreach line [split [string trim [read $banned_file]] \n] {
  lassign $line cell rule family replacement
  dict set banned $cell $replacement
}
close $banned_file
if {![dict size $banned]} {
  error "eco: no banned cell in $::env(BANNED_CELLS)"
}
set_dont_use [get_lib_cells -quiet [lmap cell [dict keys $banned] {string cat */ $cell}]]

proc violations {kind {slack_max 0}} {
  llength [find_timing_paths -path_delay $kind -group_path_count 20000 -endpoint_path_count 1 -slack_max $slack_max]
}
proc summary {when} {
  format "%s %s %s: setup %.1f ps tns %.1f ps on %d endpoints, hold %.1f ps on %d endpoints, slew %d, capacitance %d" \
    $::env(ECO_STEP) $::env(CORNERS) $when [expr {[sta::worst_slack_cmd max] * 1e12}] \
    [expr {[sta::total_negative_slack_cmd max] * 1e12}] [violations max] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [violations min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
}

# drivers of the nets over their slew or capacitance limit on the extracted wires
proc failing_drivers {} {
  global block
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -format end
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)/(\S+) .*\(VIOLATED\)} $line -> inst_name pin_name]} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} continue
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} {
      dict set drivers [[$driver getInst] getName] 1
    }
  }
  return [dict keys $drivers]
}

# the next larger cell of the same function and threshold voltage that may be used
proc size_up {name} {
  set inst [sta::find_instance $name]
  set cell [$inst liberty_cell]
  if {![regexp {^([A-Z0-9]+?)x[0-9p]+[a-zA-Z]*_ASAP7_75t_(\w+)$} [get_name $cell] -> stem threshold]} {
    return 0
  }
  set larger ""
  foreach candidate [get_lib_cells -quiet */${stem}x*_ASAP7_75t_$threshold] {
    if {[get_property $candidate dont_use] || ![sta::equiv_cells $cell $candidate]} continue
    set area [get_property $candidate area]
    if {$area > [get_property $cell area] && ($larger eq "" || $area < [get_property $larger area])} {
      set larger $candidate
    }
  }
  if {$larger eq ""} {
    return 0
  }
  return [replace_cell $inst [get_name $larger]]
}

proc remove_signal_wires {} {
  global block
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

set before [summary before]
puts $before
set setup_before [violations max]
set hold_before [violations min]
set electrical_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set swap [expr {$repair eq "swap" || [env_var_equals ECO_SWAP 1]}]
# sign-off read a scan input path 2 ps worse in hold than these sessions, so hold is repaired
# from 5 ps of slack down
set hold_guard 5
set wanted [switch $repair {
  swap {expr 1}
  design {expr {$electrical_before}}
  setup {expr {$setup_before + $electrical_before}}
  hold {violations min $hold_guard}
  default {expr 0}
}]
set wanted [expr {$wanted || $swap}]

set changed 0
set report [open $::env(REPORTS_DIR)/$step.rpt w]
if {$wanted} {
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # the database holds guides, so the global router's callbacks act on every change, and they
  # crash on the first one unless the router is set up in the session
  remove_fillers
  global_route -start_incremental

  # banned cells
  if {$swap} {
    set swaps {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![dict exists $banned $master]} continue
      set replacement [dict get $banned $master]
      if {![replace_cell [sta::find_instance [$inst getName]] $replacement]} {
        error "eco: [$inst getName] is a $master, which has no allowed replacement"
      }
      dict incr swaps "$master $replacement"
    }
    dict for {pair count} $swaps {
      puts $report [format "swap %-28s to %-28s %6d" {*}$pair $count]
    }
  }

  # slew and capacitance
  # repair_design sees the nets that it does not change through wire load models only and misses
  # their wires, so the drivers of the nets that fail on the extracted wires are sized up as well,
  # a drive step a round, to a limit 10% below the kit's, since the new routes are not known yet.
  # scan_en is a constant in every mode, so its tree is repaired with the port free.
  if {$repair in {design setup}} {
    unset_case_analysis [get_ports scan_en]
    repair_design_helper
    set_max_transition [expr {0.9 * 320}] [current_design]
    foreach round {1 2 3} {
      set sized 0
      foreach name [failing_drivers] {
        incr sized [size_up $name]
      }
      puts $report "slew and capacitance round $round: $sized drivers sized up"
      if {!$sized} break
    }
    set_max_transition 320 [current_design]
    set_case_analysis 0 [get_ports scan_en]
  }

  # timing
  if {$repair eq "setup"} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
  } elseif {$repair eq "hold"} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations 1000 -verbose
    # a test mode's hold buffers come out again in front of the functional mode's near-critical pins
    if {![setup_guard_is_func]} {
      setup_guard_undo $::env(SETUP_CRITICAL_PINS) $placed
    }
  }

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
  puts $report "$changed cells added, resized or moved, [dict size $touched] nets routed again"

  # the swaps move thousands of cells, and the router then stops with DRT-1231 on pins that it was
  # not asked to route, so every signal wire is taken out and the design is routed anew on its
  # guides. After a smaller change a DRT-1231 stop routes the stopping pin's instance again, and
  # the design is routed anew only if that fails five times.
  set route_args [list -output_drc $::env(REPORTS_DIR)/${step}_drc.rpt -verbose 1]
  if {[dict size $touched] > $::env(ECO_FULL_ROUTE_NETS)} {
    puts $report "more than $::env(ECO_FULL_ROUTE_NETS) nets touched: every signal net routed again"
    remove_signal_wires
    detailed_route {*}$route_args
  } else {
    set attempts 0
    while {[catch {detailed_route {*}$route_args} message]} {
      if {![string match *DRT-1231* $message]} {
        error $message
      }
      incr attempts
      set inst [access_point_failure $block [file join $::env(LOG_DIR) $step.log]]
      if {$attempts > 5 || $inst eq "NULL"} {
        puts $report "no access point after $attempts attempts: every signal net routed again"
        remove_signal_wires
        detailed_route {*}$route_args
        break
      }
      puts $report "no access point on a pin of [$inst getName]: its nets routed again"
      remove_instance_wires $inst
    }
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_antennas -report_file $::env(REPORTS_DIR)/${step}_antennas.log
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
if {$repair eq "setup" && [setup_guard_is_func]} {
  setup_guard_write $::env(SETUP_CRITICAL_PINS)
}

# the make loop reads the violations found before repair and whether the database changed
puts $report $before
puts $report $after
puts $report "violations setup $setup_before hold $hold_before electrical $electrical_before changed [expr {$changed > 0}]"
close $report
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_check_types -max_slew -max_capacitance -violators
