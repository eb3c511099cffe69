source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)

# cells changed by the ECO
set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $::env(ECO_FROZEN_DB)
set frozen_block [[$frozen_db getChip] getBlock]
set changed {}
foreach inst [$block getInsts] {
  set frozen_inst [$frozen_block findInst [$inst getName]]
  if {$frozen_inst eq "NULL" || [[$frozen_inst getMaster] getName] ne [[$inst getMaster] getName]} {
    dict set changed [$inst getName] 1
  }
}

# legal placement, in which only new and changed cells move
remove_fillers
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_route.rpt

# nets touched by the ECO
# a net is routed again when it is new, when its pins differ from the frozen database, or when
# one of its cells is new, of another master, or moved. The incremental global route has taken
# out the wires of the nets that legalization moved.
proc net_terms {net} {
  set terms [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
  lappend terms {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $terms]
}
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set frozen_net [$frozen_block findNet [$net getName]]
  if {$frozen_net eq "NULL" || [net_terms $frozen_net] ne [net_terms $net]} {
    dict set touched [$net getName] $net
  }
}
foreach inst [$block getInsts] {
  set frozen_inst [$frozen_block findInst [$inst getName]]
  if {![dict exists $changed [$inst getName]] && [$frozen_inst getLocation] eq [$inst getLocation]
      && [$frozen_inst getOrient] eq [$inst getOrient]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
odb::dbDatabase_destroy $frozen_db
set cut 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cut
  }
}
puts "eco: [dict size $changed] cells changed, [dict size $touched] nets touched, $cut more wires taken out"

# guides for the nets that the ECO touched. The global router leaves routed nets as they are.
global_route -congestion_iterations 30

# only nets without wires are routed, the others are kept
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_DB_OUT)

# timing on the routed wires under the late rules, after the database is written, since
# extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/eco_route.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
file delete $spef
set report [open $::env(REPORTS_DIR)/eco_route.rpt w]
foreach corner {slow fast} {
  puts $report [format "routed   %-4s setup %7.1f ps  tns %8.1f ps  hold %6.1f ps  tns %7.1f ps" \
    $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $corner max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene $corner max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $corner min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene $corner min]]]
}
puts $report [format "routed   slew %d  capacitance %d violations" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
close $report
