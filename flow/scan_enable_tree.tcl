set block [ord::get_db_block]
set port [$block findBTerm scan_en]
set port_net [$port getNet]

# loads behind the port
# every input pin behind the port's net, through any buffers already on it, is a load of the
# tree. Those buffers are removed along with their nets.
set loads {}
set old_buffers {}
set old_nets {}
set pending [list $port_net]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend old_buffers $inst
      set output [[output_iterm $inst] getNet]
      if {$output ne "NULL"} {
        lappend old_nets $output
        lappend pending $output
      }
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
}
foreach entry $loads {
  [lindex $entry 2] disconnect
}
foreach inst $old_buffers {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}
if {![llength $loads]} {
  utl::error FLW 940 "scan_en reaches no load"
}

# cells and group sizes
# the buffers' Liberty max_capacitance (184 fF for BUFx6f, 369 fF for BUFx12f, LVT) gives about
# 370 and 400 ps of slew at SS, beyond the 320 ps limit. Each net is held to a quarter of it
# instead, about 100 ps at SS, which leaves room for routing and the late kit's 12% more wire
# capacitance. At 1.05 fF per SE pin and about 0.4 fF of wire per load, 32 loads fill a leaf
# buffer's 46 fF. An upper buffer drives at most 12 buffers of 1.2 or 2.3 fF, each some 25 um
# away, within its 92 fF.
set leaf_cell [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set upper_cell [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set leaf_limit 32
set upper_limit 12

# bisection by location
# each cut goes across the longer side of the group's box and splits it in proportion to the
# number of groups each half needs, so that groups come out nearly full.
proc split_by_location {sinks limit} {
  set parts [expr {([llength $sinks] + $limit - 1) / $limit}]
  if {$parts <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set cut [expr {[llength $sinks] * ($parts / 2) / $parts}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
            [split_by_location [lrange $sorted $cut end] $limit]]
}

# levels from the leaves up
set sinks $loads
set level 1
set cell $leaf_cell
set limit $leaf_limit
set tree_nets [list $port_net]
set tree_insts {}
set levels {}
while 1 {
  set groups [split_by_location $sinks $limit]
  set next {}
  set index 0
  set widest 0
  foreach group $groups {
    set name "scan_en_tree_${level}_$index"
    set buffer [odb::dbInst_create $block $cell $name]
    set net [odb::dbNet_create $block $name]
    [output_iterm $buffer] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink x y iterm
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    place_on_row $buffer $x $y
    lappend next [list $x $y [input_iterm $buffer]]
    lappend tree_nets $net
    lappend tree_insts $buffer
    set widest [expr {max($widest, [llength $group])}]
    incr index
  }
  lappend levels [list $level [$cell getName] [llength $groups] $widest]
  if {[llength $groups] == 1} break
  set sinks $next
  set cell $upper_cell
  set limit $upper_limit
  incr level
}

# port buffer and trunk
# the root stands at the south pin. Repeaters at most 40 um apart carry the signal on to the top
# buffer, because a single wire of 75 um or more from the pin to the middle of the core already
# had 130 to 260 ps of slew at SS.
set dbu [$block getDbUnitsPerMicron]
set box [$port getBBox]
set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
lassign [lindex $next 0] top_x top_y top_input
set length [expr {abs($top_x - $port_x) + abs($top_y - $port_y)}]
set segments [expr {max(1, int(ceil(double($length) / (40 * $dbu))))}]

set root [odb::dbInst_create $block $upper_cell scan_en_tree_root]
[input_iterm $root] connect $port_net
place_on_row $root $port_x $port_y
set driver $root
set net_name scan_en_tree_root
for {set step 1} {$step <= $segments} {incr step} {
  set net [odb::dbNet_create $block $net_name]
  [output_iterm $driver] connect $net
  lappend tree_nets $net
  lappend tree_insts $driver
  if {$step == $segments} break
  set driver [odb::dbInst_create $block $upper_cell scan_en_tree_trunk_$step]
  [input_iterm $driver] connect $net
  place_on_row $driver [expr {$port_x + ($top_x - $port_x) * $step / $segments}] \
    [expr {$port_y + ($top_y - $port_y) * $step / $segments}]
  set net_name scan_en_tree_trunk_$step
}
$top_input connect $net
lappend levels [list trunk [$upper_cell getName] [expr {$segments - 1}] 1]
lappend levels [list root [$upper_cell getName] 1 1]

# the repair after the clock tree lifts the case on scan_en, and its repair_design would
# otherwise chain buffers onto these nets again.
foreach net $tree_nets {
  $net setDoNotTouch 1
}
foreach inst $tree_insts {
  $inst setDoNotTouch 1
}

# slew estimate at the slow corner
estimate_parasitics -placement
set worst_by_level {}
foreach net [lrange $tree_nets 1 end] {
  set level [lindex [split [$net getName] _] 3]
  dict lappend worst_by_level $level 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    dict lappend worst_by_level $level [get_property $pin slew_max]
  }
}

set report [open $::env(REPORTS_DIR)/3_3_scan_enable_tree.rpt w]
puts $report "scan_en tree: [llength $loads] loads, [llength $tree_insts] buffers, [llength $old_buffers] old buffers removed"
puts $report "levels count up from the leaves to the trunk repeaters and the port buffer"
puts $report [format "%-6s %-22s %8s %12s %16s" level cell buffers "worst fanout" "worst slew (ps)"]
set worst 0.0
foreach entry [lreverse $levels] {
  lassign $entry level cell_name count widest
  if {![dict exists $worst_by_level $level]} continue
  set slew [tcl::mathfunc::max {*}[dict get $worst_by_level $level]]
  set worst [expr {max($worst, $slew)}]
  puts $report [format "%-6s %-22s %8d %12d %16.1f" $level $cell_name $count $widest $slew]
}
close $report
if {$worst > 320} {
  utl::error FLW 942 [format "scan_en tree slew of %.1f ps is over the 320 ps limit" $worst]
}
utl::info FLW 941 [format "scan_en tree of %d levels, %d buffers over %d loads, worst estimated slew %.1f ps at SS" \
  [llength [dict keys $worst_by_level]] [llength $tree_insts] [llength $loads] $worst]
