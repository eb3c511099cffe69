source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]
set step $::env(ECO_STEP)
set repair $::env(ECO_REPAIR)

# one mode a session, since constraints cannot be unloaded
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)

# late kit cells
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
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [get_lib_cells -quiet [lmap cell [dict keys $banned] {string cat */ $cell}]]

# parasitics of the frozen wires under the late rules
# a net that a repair makes has no wire until the ECO is routed, and the repairs leave EST-0027
# in the log: estimates from placement or global routes stop them with EST-0104 on a routed
# database. A cell that was swapped or resized keeps its old wires until then.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# the database holds guides, so the global router's callbacks act on every change, and they
# crash on the first one unless the router is set up in the session. The ECO's nets are routed
# in a session of their own.
global_route -start_incremental

set report [open $::env(REPORTS_DIR)/eco_$step.rpt w]
proc record {label} {
  global report
  foreach corner {slow fast} {
    puts $report [format "%-8s %-4s setup %7.1f ps  tns %8.1f ps  hold %6.1f ps  tns %7.1f ps" \
      $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $corner max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene $corner max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $corner min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene $corner min]]]
  }
  puts $report [format "%-8s slew %d  capacitance %d violations" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  flush $report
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
    set driver [[[$inst findITerm $pin_name] getNet] getFirstOutput]
    if {$driver ne "NULL"} {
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

record start

# swaps of banned cells
if {$::env(ECO_SWAP)} {
  set swaps {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $banned $master]} continue
    set replacement [dict get $banned $master]
    set replacement_master [[ord::get_db] findMaster $replacement]
    if {$replacement_master eq "NULL"} {
      error "eco: [$inst getName] is a $master, which has no allowed replacement"
    }
    $inst swapMaster $replacement_master
    dict incr swaps "$master $replacement"
  }
  dict for {pair count} $swaps {
    puts $report [format "swap %-28s to %-28s %6d" {*}$pair $count]
  }
  record swapped
}
if {$repair eq "none"} {
  close $report
  exit
}

# slew and capacitance
# scan_en is a constant in every mode, so its buffer tree is repaired with the port free, as the
# flow built it. repair_design sees the other nets through wire load models only and misses their
# wires, so the drivers of the nets that fail on the extracted wires are sized up, a drive step a
# round. Both work to limits 15% below the kit's (320 ps of slew), since the routes of the nets
# that the ECO changes are not known yet.
if {$repair ne "hold"} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 15 -cap_margin 15 -verbose
  set_case_analysis 0 [get_ports scan_en]
  record design

  set_max_transition [expr {0.85 * 320}] [current_design]
  foreach round {1 2 3} {
    set sized 0
    foreach name [failing_drivers] {
      incr sized [size_up $name]
    }
    puts $report "slew round $round: $sized drivers sized up"
    if {!$sized} break
  }
  set_max_transition 320 [current_design]
  record sized
}

# timing
set setup_margin 5
if {$repair eq "hold"} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
} else {
  repair_timing -setup_margin $setup_margin -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -verbose
}
record repaired
close $report

write_db $::env(ECO_DB_OUT)
