# egress ready distribution
# eg_ready selects and enables the output buffer's 490 registers within 470 ps of the port, and
# placement repair leaves its selects on single buffers of up to 104 loads spread over the egress
# band, whose wires and slew change with every reroute. Each net within four cells of the port
# with more than 24 loads is split by location into groups of at most 16, each driven by its own
# buffer at the group's centre.
set block [ord::get_db_block]
set group_limit 16
set wide_limit 24
set group_cell [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]

set seen [dict create]
set wide {}
set queue [list [list [[$block findBTerm eg_ready] getNet] 0]]
while {[llength $queue]} {
  lassign [lindex $queue 0] net depth
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend loads $iterm
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]] || $depth >= 4} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  if {[llength $loads] > $wide_limit && [$net getSigType] eq "SIGNAL"} {
    lappend wide [list $net $loads]
  }
}
if {![llength $wide]} {
  error "egress_ready_tree: no net in the fanout of eg_ready has more than $wide_limit loads"
}

# groups by k-means on the load locations, seeded along x
proc load_groups {loads count} {
  set points {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y $iterm]
  }
  set points [lsort -integer -index 0 $points]
  set centres {}
  for {set group 0} {$group < $count} {incr group} {
    set point [lindex $points [expr {($group * [llength $points] + [llength $points] / 2) / $count}]]
    lappend centres [lrange $point 0 1]
  }
  for {set round 0} {$round < 12} {incr round} {
    set members [lrepeat $count {}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance ""
      set index 0
      foreach centre $centres {
        lassign $centre centre_x centre_y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lset members $best [concat [lindex $members $best] [list $point]]
    }
    set centres {}
    foreach group $members {
      if {![llength $group]} {
        lappend centres {0 0}
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach point $group {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
      }
      lappend centres [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
  }
  set groups {}
  foreach group $members centre $centres {
    if {[llength $group]} {
      lappend groups [list $centre [lmap point $group {lindex $point 2}]]
    }
  }
  return $groups
}

set added 0
foreach entry $wide {
  lassign $entry net loads
  set count [expr {([llength $loads] + $group_limit - 1) / $group_limit}]
  while {1} {
    set groups [load_groups $loads $count]
    if {[tcl::mathfunc::max {*}[lmap group $groups {llength [lindex $group 1]}]] <= $group_limit + 4} break
    incr count
  }
  set sizes {}
  foreach group $groups {
    lassign $group centre members
    set buffer [odb::dbInst_create $block $group_cell "egress_ready_buf_$added"]
    set group_net [odb::dbNet_create $block "egress_ready_net_$added"]
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $group_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $group_net
    $buffer setLocation {*}$centre
    $buffer setPlacementStatus PLACED
    lappend sizes [llength $members]
    incr added
  }
  utl::info FLW 950 "egress ready net [$net getName]: [llength $loads] loads split into groups of [join $sizes {, }]"
}
utl::info FLW 951 "$added egress ready buffers on [llength $wide] nets"
