source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] .. flow setup_guard.tcl]
source [file join [file dirname [info script]] access_point.tcl]
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set step $::env(ECO_STEP)
set task $::env(ECO_TASK)
if {$task ni {repair hold report}} {
  error "eco: ECO_TASK is '$task', not repair, hold or report"
}

source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# estimate first and read the extracted wires over it. Without the estimate, nets that the
# session changes are timed on wire load models (EST-0027).
estimate_parasitics -placement
read_spef $::env(ECO_SPEF)

# One mode and one corner a session: with two corners loaded, the control clock's source latency
# is mixed between them. The constraints come after the wires, since they choose the port
# reference register from the clock arrivals, as in sign-off.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# the database holds guides, so the global router's callbacks act on every change. They crash
# on the first one unless the router is set up in the session.
if {$task ne "report"} {
  remove_fillers
  global_route -start_incremental
}

proc unrouted_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[$net getITermCount] + [$net getBTermCount] > 1} {
      lappend nets $net
    }
  }
  return $nets
}

proc estimate {nets} {
  set missing 0
  foreach net $nets {
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL"} {
      incr missing
      continue
    }
    est::estimate_parasitic_net $sta_net
  }
  if {$missing} {
    puts "eco: $missing nets not found in the timing graph, not estimated"
  }
}

# after replace_cell the resizer stops with EST-0104 (inconsistent parasitics state) until every
# net is estimated again, so the extracted wires are read again too.
proc reestimate {placed} {
  estimate_parasitics -placement
  read_spef $::env(ECO_SPEF)
  estimate [concat [changed_nets $placed] [unrouted_nets]]
}

proc endpoints {kind slack_max} {
  find_timing_paths -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_max
}

proc summary {when} {
  format "%s %s %s: setup %.1f ps tns %.1f ps on %d endpoints, hold %.1f ps on %d endpoints, slew %d, capacitance %d, unrouted %d" \
    $::env(ECO_STEP) $::env(CORNERS) $when [expr {[sta::worst_slack_cmd max] * 1e12}] \
    [expr {[sta::total_negative_slack_cmd max] * 1e12}] [llength [endpoints max 0]] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [llength [endpoints min 0]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [llength [unrouted_nets]]
}

# cell, place and nets of each instance
proc snapshot {} {
  set placed [dict create]
  foreach inst [$::block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  return $placed
}

# only new and resized cells move
proc legalize {placed} {
  set unchanged {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lrange [dict get $placed $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# nets of new, resized, moved and removed instances, and of pins connected anew. A flop that
# gets a hold buffer keeps its clock wires.
proc changed_nets {placed} {
  set names [dict create]
  set now [snapshot]
  dict for {name entry} $now {
    if {[dict exists $placed $name] && [dict get $placed $name] eq $entry} continue
    if {[dict exists $placed $name] && [lrange [dict get $placed $name] 0 1] eq [lrange $entry 0 1]} {
      foreach old [lindex [dict get $placed $name] 2] new [lindex $entry 2] {
        if {$old ne $new} {
          dict set names $old 1
          dict set names $new 1
        }
      }
      continue
    }
    foreach net_name [lindex $entry 2] {
      dict set names $net_name 1
    }
    if {[dict exists $placed $name]} {
      foreach net_name [lindex [dict get $placed $name] 2] {
        dict set names $net_name 1
      }
    }
  }
  dict for {name entry} $placed {
    if {[dict exists $now $name]} continue
    foreach net_name [lindex $entry 2] {
      dict set names $net_name 1
    }
  }
  set nets {}
  foreach name [dict keys $names] {
    set net [$::block findNet $name]
    if {$name ne "" && $net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

set report [open $::env(REPORTS_DIR)/$step.rpt w]
set before [summary before]
puts $before
puts $report $before
set placed [snapshot]
set hold_margin $::env(HOLD_SLACK_MARGIN)
# sign-off read a scan input path 2 ps worse in hold than these sessions did
set hold_guard 5

if {$task eq "repair"} {
  # banned cells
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
  # in a round without swaps repair_design stopped with EST-0104 (inconsistent parasitics state)
  # on the parasitics read at the start of the session, so they are estimated and read again
  if {[dict size $swaps]} {
    legalize $placed
    reestimate $placed
    puts $report [summary swapped]
  } else {
    reestimate $placed
  }

  # slew and capacitance
  # repair_design leaves some drivers that fail on their extracted wires, so those are sized up
  # a drive step a round, to a limit 10% under the kit's, since their new routes are not known
  # yet. scan_en is held constant in every mode, so its tree is repaired with the port free.
  proc failing_drivers {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -format end
    set text [sta::redirect_string_end]
    set drivers {}
    foreach line [split $text \n] {
      if {![regexp {^(\S+)/(\S+) .*\(VIOLATED\)} $line -> inst_name pin_name]} continue
      set inst [$::block findInst $inst_name]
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

  # setup
  reestimate $placed
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
  legalize $placed
}

if {$task eq "hold" && [sta::worst_slack_cmd min] * 1e12 < $hold_guard} {
  # each endpoint under the margin gets a delay buffer in front of its own pin, and another in
  # front of that while it is still under. A buffer on the driver's net would slow its other
  # loads too. Pins near-critical in functional setup at SS get none.
  set critical [setup_guard_read $::env(SETUP_CRITICAL_PINS)]
  set master [[ord::get_db] findMaster $::env(ECO_HOLD_BUFFER)]
  if {$master eq "NULL"} {
    error "eco: no master $::env(ECO_HOLD_BUFFER)"
  }
  set added 0
  set left [dict create]
  foreach pass {1 2 3 4} {
    set pass_added 0
    foreach path [endpoints min $hold_margin] {
      set slack [expr {[$path slack] * 1e12}]
      set iterm [sta::sta_to_db_pin [$path pin]]
      if {$iterm eq "NULL"} {
        dict set left [get_full_name [$path pin]] [format "%.1f ps, a port" $slack]
        continue
      }
      set inst [$iterm getInst]
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $critical $pin_name]} {
        dict set left $pin_name [format "%.1f ps, near-critical in setup" $slack]
        continue
      }
      set old [$iterm getNet]
      incr added
      incr pass_added
      set name eco_hold_${step}_$added
      set buffer [odb::dbInst_create $block $master $name]
      set new [odb::dbNet_create $block ${name}_net]
      set pin_box [$iterm getBBox]
      $buffer setLocation [$pin_box xCenter] [$pin_box yCenter]
      $buffer setPlacementStatus PLACED
      $iterm disconnect
      $iterm connect $new
      [$buffer findITerm A] connect $old
      [$buffer findITerm Y] connect $new
      puts $report [format "hold pass %d: %s (%.1f ps) gets %s" $pass $pin_name $slack $name]
    }
    if {!$pass_added} break
    legalize $placed
    estimate [changed_nets $placed]
  }
  dict for {pin_name why} $left {
    puts $report "hold endpoint $pin_name left as it was ($why)"
  }
  puts $report "$added hold buffers added in front of their endpoints, [dict size $left] endpoints left as they were"
}

# route what changed
set routed 0
if {$task ne "report"} {
  set changed [changed_nets $placed]
  if {[llength $changed]} {
    estimate $changed
    puts $report [summary estimated]
  }
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set unrouted [llength [unrouted_nets]]
  puts $report "[llength $changed] nets changed, $unrouted nets without wires"

  # After the swaps every signal net is routed again on its guides (ECO_ROUTE all), since
  # incremental calls on thousands of changed nets stopped on DRT-1231 at pins that they were not
  # asked to route, and one that went on ended with violations. Later, smaller changes are routed
  # incrementally (ECO_ROUTE 1). On DRT-1231 (a pin without access point on a net that was not to
  # be routed) only the wires of the instances that the stop names are taken out before the next
  # try, at most three times.
  set route_all [env_var_equals ECO_ROUTE all]
  if {$route_all} {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set unrouted [llength [unrouted_nets]]
    puts $report "every signal net routed again: $unrouted nets without wires"
  }
  if {$unrouted && ($route_all || [env_var_equals ECO_ROUTE 1])} {
    set route_args [list -output_drc $::env(REPORTS_DIR)/${step}_drc.rpt -verbose 1]
    set attempts 0
    set handled [dict create]
    while 1 {
      set start [clock seconds]
      set failed [catch {detailed_route {*}$route_args} message]
      puts $report "detailed route [expr {$attempts + 1}]: $unrouted nets, [expr {[clock seconds] - $start}] s"
      flush $report
      if {!$failed} break
      if {![string match *DRT-1231* $message]} {
        error $message
      }
      # the log comes through tee and can lag the router's stop by some seconds
      incr attempts
      flush stdout
      set stopping {}
      foreach wait {0 5 10 20 30} {
        after [expr {$wait * 1000}]
        foreach inst [access_point_failures $block [file join $::env(LOG_DIR) $step.log]] {
          if {![dict exists $handled [$inst getName]]} {
            lappend stopping $inst
          }
        }
        if {[llength $stopping]} break
      }
      if {![llength $stopping] || $attempts > 3} {
        error "eco: no access point after $attempts attempts"
      }
      foreach inst $stopping {
        puts $report "no access point on a pin of [$inst getName]: its nets routed again"
        remove_instance_wires $inst
        dict set handled [$inst getName] 1
      }
      flush $report
      set unrouted [llength [unrouted_nets]]
    }
    if {[llength [unrouted_nets]]} {
      error "eco: [llength [unrouted_nets]] nets left without wires after detailed routing"
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_antennas -report_file $::env(REPORTS_DIR)/${step}_antennas.log
    set routed 1
  }
  if {$routed || [llength $changed]} {
    write_db $::env(ECO_DB)
  }

  # the next session reads these wires
  if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(ECO_SPEF)
    read_spef $::env(ECO_SPEF)
  }
}
set after [summary after]
puts $after
puts $report $after

# near-critical pins for the hold sessions
if {$task eq "repair" && [setup_guard_is_func]} {
  setup_guard_write $::env(SETUP_CRITICAL_PINS)
}

# verdict for a further round
if {$task eq "report"} {
  set miss [expr {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] * 1e12 < $hold_guard
                  || [sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]
                  || [llength [unrouted_nets]]}]
  puts $report "miss $miss"
}
close $report
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_check_types -max_slew -max_capacitance -violators
