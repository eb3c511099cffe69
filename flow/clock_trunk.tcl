set block [ord::get_db_block]
set clock_net [$block findNet clk]
set dbu [$block getDbUnitsPerMicron]

# macro clock pins
# the tree builder would put the 21 macros on a tree of their own, clocked well before the flops.
# They are taken off the clock here and hung on the register tree once it is built.
set ::vcr_macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ::vcr_macro_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
}
foreach entry $::vcr_macro_clock_pins {
  lassign $entry inst_name pin_name
  [[$block findInst $inst_name] findITerm $pin_name] disconnect
}
puts "clock trunk: [llength $::vcr_macro_clock_pins] macro clock pins taken off the clock"

# trunk
# the clk pin sits at the middle of the south edge, in the pin channel between the two middle
# south banks. One LVT buffer beside the pin drives the trunk, a wire north up that channel to
# the tree builder's root buffer in the band. The divider and the test clock mux hang on the
# trunk there, near the root, so that the control clock starts early and its subtree lands with
# the core flops.
set pin_box [lindex [[lindex [$clock_net getBTerms] 0] getBPins] 0]
set pin_x [expr {([[$pin_box getBBox] xMin] + [[$pin_box getBBox] xMax]) / 2}]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set trunk_x [expr {$pin_x - ($pin_x - [$core xMin]) % $site_width}]
set root_y [expr {[$core yMin] + 2 * $row_height}]

set trunk_cell [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set divider [$block findInst {u_clkrst.divider_q$_DFF_P_}]
set clock_mux [$block findInst u_clkrst.u_clock_mux.u_mux]
if {$divider eq "NULL" || $clock_mux eq "NULL" || $trunk_cell eq "NULL"} {
  error "clock trunk: divider, clock mux or trunk cell not found"
}

proc row_orient {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {[lindex [$row getOrigin] 1] == $y} {
      return [$row getOrient]
    }
  }
  error "clock trunk: no row at $y"
}

set root [odb::dbInst_create $block $trunk_cell clk_trunk_root]
$root setOrient [row_orient $root_y]
$root setLocation $trunk_x $root_y
$root setPlacementStatus FIRM
set ::vcr_trunk_net [odb::dbNet_create $block clk_trunk]
$::vcr_trunk_net setSigType CLOCK

set sinks [$clock_net getITerms]
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $::vcr_trunk_net
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $::vcr_trunk_net
}

# divider path beside the root
# the divider, the inverter behind its QN and the clock mux stand beside the trunk root, in LVT
# and sized for their loads, so that the control clock starts early enough for its subtree to
# land with the core flops.
set divider_path [list $divider $clock_mux]
foreach iterm [[[$divider findITerm QN] getNet] getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $divider || [$iterm isOutputSignal]} continue
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {[$load getInst] eq $clock_mux} {
        lappend divider_path $inst
      }
    }
  }
}
if {[llength $divider_path] != 3} {
  error "clock trunk: expected one cell between the divider and the clock mux"
}
set inverter [lindex $divider_path 2]
$divider swapMaster [[ord::get_db] findMaster SDFHx4_ASAP7_75t_L]
$inverter swapMaster [[ord::get_db] findMaster INVx3_ASAP7_75t_L]
$clock_mux swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_L]
# divider state for the logic
# QN starts the control clock, so it drives only the clock inverter and one buffer beside it,
# which takes the next-state gate, the ctrl_phase logic and the scan input. The net is fixed,
# because repair on it would move the control clock after the tree is measured.
set divider_net [[$divider findITerm QN] getNet]
set state_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clk_divider_state_buf]
set state_net [odb::dbNet_create $block clk_divider_state]
foreach iterm [$divider_net getITerms] {
  if {[$iterm getInst] eq $divider || [$iterm getInst] eq $inverter} continue
  $iterm disconnect
  $iterm connect $state_net
}
[$state_buffer findITerm A] connect $divider_net
[$state_buffer findITerm Y] connect $state_net
$divider_net setDoNotTouch 1
lappend divider_path $state_buffer

set offset [expr {4 * [[$root getMaster] getWidth]}]
foreach inst $divider_path {
  $inst setLocation [expr {$trunk_x + $offset}] $root_y
  $inst setOrient [row_orient $root_y]
  $inst setPlacementStatus PLACED
  set offset [expr {$offset + [[$inst getMaster] getWidth] + $site_width}]
}

# gated branches
# every clock gate drives at most 16 flops within 30 um (width plus height of their box), cloned
# and split by location where it had more or wider, and is sized for its load. A group split by
# count alone spread over up to 133 um, where even the largest gate gave 83 ps of clock slew. The tree builder then builds only the trunk's and the control clock's
# trees, and each gate drives its flops without buffers of its own. That keeps gated and ungated
# flops one gate delay apart, which the post-tree script closes.
proc split_sinks {sinks limit span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] == 1 || ([llength $sinks] <= $limit && $width + $height <= $span)} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list $sink [lindex [$sink getAvgXY] $axis]]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set half [expr {([llength $keyed] + 1) / 2}]
  set lower [lmap entry [lrange $keyed 0 [expr {$half - 1}]] {lindex $entry 0}]
  set upper [lmap entry [lrange $keyed $half end] {lindex $entry 0}]
  return [concat [split_sinks $lower $limit $span] [split_sinks $upper $limit $span]]
}

set small_gate [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
set large_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set scan_leaves {}
foreach inst [$block getInsts] {
  if {[string match scan_en_tree_1_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend scan_leaves [list [[$inst findITerm Y] getNet] $x $y]
  }
}
set clones 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks [lsearch -all -inline -not -exact [$gated_net getITerms] [$gate findITerm GCLK]]
  set index 0
  foreach group [split_sinks $sinks 16 [expr {30 * $dbu}]] {
    if {$index == 0} {
      set clone $gate
    } else {
      set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
      # the scan_en tree is fixed against repair, so its net is opened for the clone's SE pin
      foreach pin {CLK ENA SE} {
        set net [[$gate findITerm $pin] getNet]
        set fixed [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$clone findITerm $pin] connect $net
        $net setDoNotTouch $fixed
      }
      set clone_net [odb::dbNet_create $block "[$gated_net getName]_$index"]
      $clone_net setSigType CLOCK
      [$clone findITerm GCLK] connect $clone_net
      foreach sink $group {
        $sink disconnect
        $sink connect $clone_net
      }
      incr clones
    }
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign [$sink getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $clone setPlacementStatus PLACED
    $clone swapMaster [expr {[llength $group] <= 6 ? $small_gate : $large_gate}]

    # every gate, moved to its group, takes its scan enable from the nearest leaf of the scan_en
    # tree, which was built for the gates where they stood
    if {[llength $scan_leaves]} {
      lassign [$clone getLocation] x y
      set nearest ""
      set best 1e12
      foreach leaf $scan_leaves {
        lassign $leaf leaf_net leaf_x leaf_y
        set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
        if {$distance < $best} {
          set nearest $leaf_net
          set best $distance
        }
      }
      set enable [$clone findITerm SE]
      set old_net [$enable getNet]
      if {$old_net eq $nearest} {
        incr index
        continue
      }
      foreach net [list $old_net $nearest] {
        $net setDoNotTouch 0
      }
      $enable disconnect
      $enable connect $nearest
      foreach net [list $old_net $nearest] {
        $net setDoNotTouch 1
      }
    }
    incr index
  }
}
puts "clock trunk: [llength $gates] clock gates, $clones clones"

# the tree builder would balance the divider with the flops, with a chain of delay buffers ahead
# of it. The divider and the mux are kept off the trunk while the tree is built (the control
# clock gets its own tree from the generated clock) and join it again afterwards.
set ::vcr_root_sinks [list [$divider findITerm CLK] [$clock_mux findITerm B1]]
foreach iterm $::vcr_root_sinks {
  $iterm disconnect
}

puts [format "clock trunk: root at (%.3f %.3f), %d sinks on the trunk" \
  [expr {double($trunk_x) / $dbu}] [expr {double($root_y) / $dbu}] [llength [$::vcr_trunk_net getITerms]]]
