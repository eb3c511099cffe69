source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan enable of the cloned clock gates
# the scan_en tree is built at placement, and the clock tree stage later clones clock gates by
# location, each clone on its original's SE net. That net then spans the die, far beyond its leaf
# buffer. Every clock gate more than 20 um from its SE driver is moved to the nearest leaf.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match scan_en_tree_1_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  lappend leaves [list [[$inst findITerm Y] getNet] $x $y]
}
if {![llength $leaves]} {
  error "route_scan_enable: no scan_en leaf buffer found"
}

global_route -start_incremental
set touched {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match scan_en_tree_* [[$driver getInst] getName]]} continue
  lassign [$inst getLocation] x y
  lassign [[$driver getInst] getLocation] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) <= 20 * $dbu} continue
  set nearest ""
  set best 1e12
  foreach leaf $leaves {
    lassign $leaf leaf_net leaf_x leaf_y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$distance < $best} {
      set nearest $leaf_net
      set best $distance
    }
  }
  if {$nearest eq $net} continue

  # the tree's nets are fixed against repair, so they are opened for the move
  foreach fixed [list $net $nearest] {
    $fixed setDoNotTouch 0
  }
  $enable disconnect
  $enable connect $nearest
  foreach fixed [list $net $nearest] {
    $fixed setDoNotTouch 1
    dict set touched [$fixed getName] $fixed
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
utl::info FLW 960 "[dict size $touched] scan_en nets routed again after moving clock gate enables"

if {[dict size $touched]} {
  set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_STEP)_drc.rpt -verbose 1]
  detailed_route {*}$route_args
  check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_STEP)_antennas.log
  write_db $::env(ECO_DB)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
}
