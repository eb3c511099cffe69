# scan chains by clock leaf
# the chains were stitched at global placement, before the tree existed, so neighbours on a chain
# often hung on different leaves, and a QN to SI connection has almost no delay to cover their
# skew. Now that the leaves are known, the flops are stitched again leaf by leaf: the leaves run
# in the serpentine that the first stitch used, measured at their centres, and each leaf's flops
# follow one another by nearest neighbour. Chains keep their ports and lengths.
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

proc reorder_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc reorder_is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

# chain ends as the first stitch left them: the net into the first flop's SI, and the pin or port
# on the last flop's QN net that leads to scan_out
set heads {}
set tails {}
set old_lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set head ""
  while {$head eq ""} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set head $net
      } elseif {[reorder_is_buffer $inst]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$head eq "" && $next eq ""} {
      error "scan_reorder: scan_in\[$chain\] reaches no scan input"
    }
    if {$head eq ""} {
      set net $next
    }
  }
  lappend heads $head

  # the walk stops at a net with other loads: placement repair may have buffered the last flop's
  # output for its functional loads too, and that buffer must stay on the flop
  set sink [$block findBTerm "scan_out\[$chain\]"]
  set net [$sink getNet]
  while {1} {
    set driver [reorder_driver $net]
    if {$driver eq "NULL"} {
      error "scan_reorder: scan_out\[$chain\] has no driver"
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} break
    if {![reorder_is_buffer $inst]} {
      error "scan_reorder: scan_out\[$chain\] is driven by [$inst getName]"
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} break
    set sink [$inst findITerm A]
    set net [$sink getNet]
  }
  lappend tails $sink
}

# flops by leaf, core domain first, then the control domain behind the clock mux
proc reorder_control {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [reorder_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match *u_clock_mux.u_mux [$inst getName]]} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

set leaves {}
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set leaf [[$inst findITerm CLK] getNet]
  set domain [reorder_control $inst]
  dict lappend leaves [list $domain [$leaf getName]] $inst
  incr flop_count
}

# hooks are sourced inside a procedure, so the stripes are passed on
set core [$block getCoreArea]
set stripes [list 15 [$core yMin] [expr {([$core yMax] - [$core yMin]) / 15.0}]]
proc serpentine_key {stripes x y} {
  lassign $stripes count bottom height
  set stripe [expr {min($count - 1, max(0, int(($y - $bottom) / $height)))}]
  set from_top [expr {$count - 1 - $stripe}]
  return [list $from_top [expr {$stripe % 2 == 0 ? $x : -$x}]]
}

set groups {}
dict for {key flops} $leaves {
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    lassign [$flop getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $flops]
  lappend groups [list [lindex $key 0] {*}[serpentine_key $stripes [expr {$sum_x / $count}] [expr {$sum_y / $count}]] $flops]
}
set groups [lsort -integer -index 0 [lsort -integer -index 1 [lsort -real -index 2 $groups]]]

set ordered {}
set last_x [$core xMin]
set last_y [$core yMax]
foreach group $groups {
  set left [lindex $group 3]
  while {[llength $left]} {
    set best 0
    set best_distance ""
    set index 0
    foreach flop $left {
      lassign [$flop getLocation] x y
      set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend ordered $flop
    lassign [$flop getLocation] last_x last_y
  }
}

# the divider is clocked from the trunk near the root, ahead of every other flop, and only
# ctrl_phase, whose scan input the divider state line delays for hold, may follow it
set divider [$block findInst {u_clkrst.divider_q$_DFF_P_}]
set phase [$block findInst {u_clkrst.ctrl_phase$_DFF_P_}]
if {$divider eq "NULL" || $phase eq "NULL"} {
  error "scan_reorder: divider or ctrl_phase flop not found"
}
set ordered [lsearch -all -inline -not -exact $ordered $phase]
set ordered [linsert $ordered [expr {[lsearch -exact $ordered $divider] + 1}] $phase]

# stitching
# a few flop outputs are dont-touch nets (the synchronizers and the divider), opened for the change
proc reconnect {iterm net} {
  set nets [lsearch -all -inline -not [list [$iterm getNet] $net] NULL]
  set fixed [lmap item $nets {expr {[$item isDoNotTouch] ? $item : [continue]}}]
  foreach item $fixed {
    $item setDoNotTouch 0
  }
  $iterm disconnect
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  foreach item $fixed {
    $item setDoNotTouch 1
  }
}

proc qn_net {flop} {
  # the divider's output is a clock net, and its data loads hang on the state buffer's net
  if {[string match {u_clkrst.divider_q*} [$flop getName]]} {
    set net [[ord::get_db_block] findNet clk_divider_state]
    if {$net eq "NULL"} {
      error "scan_reorder: no clk_divider_state net behind the divider"
    }
    return $net
  }
  set output [$flop findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
  }
  return [$output getNet]
}

set old_inputs {}
foreach flop $ordered {
  set input [$flop findITerm SI]
  if {[$input getNet] ne "NULL"} {
    dict set old_inputs [[$input getNet] getName] 1
  }
  reconnect $input NULL
}

set short_length [expr {$flop_count / $chain_count}]
set long_chains [expr {$flop_count % $chain_count}]
set first 0
set report [open $::env(REPORTS_DIR)/4_1_scan_chains.rpt w]
set leaf_changes 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$short_length + ($chain < $long_chains ? 1 : 0)}]
  set members [lrange $ordered $first [expr {$first + $length - 1}]]
  incr first $length

  # a chain must not end on the first stage of a synchronizer
  set last [lindex $members end]
  if {[regexp {sync\.stage\\?\[0\\?\]} [$last getName]]} {
    set members [lreplace $members end-1 end $last [lindex $members end-1]]
  }

  set previous [lindex $heads $chain]
  set previous_leaf ""
  foreach flop $members {
    reconnect [$flop findITerm SI] $previous
    set previous [qn_net $flop]
    set leaf [[$flop findITerm CLK] getNet]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr leaf_changes
    }
    set previous_leaf $leaf
  }
  set sink [lindex $tails $chain]
  if {[$sink getNet] ne $previous} {
    reconnect $sink $previous
  }

  puts $report "chain $chain length $length"
  foreach flop $members {
    puts $report "  [$flop getName]"
  }
}
close $report

# scan nets and buffers left without loads
set removed 0
set again 1
while {$again} {
  set again 0
  foreach name [dict keys $old_inputs] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]]} continue
    set driver [reorder_driver $net]
    dict unset old_inputs $name
    if {$driver ne "NULL" && [reorder_is_buffer [$driver getInst]]} {
      set inst [$driver getInst]
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      if {$input ne "NULL"} {
        dict set old_inputs [$input getName] 1
      }
      incr removed
      set again 1
    } elseif {[string match *_scan $name]} {
      if {$driver ne "NULL"} {
        $driver disconnect
      }
      odb::dbNet_destroy $net
    }
  }
}
utl::info FLW 940 "$flop_count scan flops stitched again by clock leaf into $chain_count chains, [dict size $leaves] leaves, $leaf_changes leaf changes along the chains, $removed scan buffers removed"
