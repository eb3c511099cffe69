set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# the clock of a flop is traced back through its clock gate to the clock mux or the port.
proc in_control_domain {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match *u_clock_mux.u_mux [$inst getName]]} {
      return 1
    }
    if {![string match ICG* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm CLK] getNet]
  }
  return 0
}

# scan flops in shift order
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set core [$block getCoreArea]
set stripe_count 15
set stripe_height [expr {([$core yMax] - [$core yMin]) / double($stripe_count)}]
set core_order {}
set control_order {}
foreach flop $flops {
  lassign [$flop getLocation] x y
  if {[in_control_domain $flop]} {
    lappend control_order [list $x $y $flop]
    continue
  }
  set stripe [expr {min($stripe_count - 1, int(($y - [$core yMin]) / $stripe_height))}]
  set from_top [expr {$stripe_count - 1 - $stripe}]
  set along [expr {$stripe % 2 == 0 ? $x : -$x}]
  lappend core_order [list $from_top $along $flop]
}

# the core flops run in a serpentine from the north stripe down to the south one, which is
# walked west to east, so that the control flops in the south-east corner follow on directly.
set ordered [lmap item [lsort -integer -index 0 [lsort -real -index 1 $core_order]] {lindex $item 2}]
lappend ordered {*}[lmap item [lsort -real -index 0 $control_order] {lindex $item 2}]

# chains of equal length, within one flop
set total [llength $ordered]
set short_length [expr {$total / $chain_count}]
set long_chains [expr {$total % $chain_count}]
set first 0
set report [open $::env(REPORTS_DIR)/3_3_scan_chains.rpt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$short_length + ($chain < $long_chains ? 1 : 0)}]
  set members [lrange $ordered $first [expr {$first + $length - 1}]]
  incr first $length

  # a chain must not end on the first stage of a synchronizer, whose output would then reach
  # a scan port unsynchronized.
  set last [lindex $members end]
  if {[regexp {sync\.stage\\?\[0\\?\]} [$last getName]]} {
    set members [lreplace $members end-1 end $last [lindex $members end-1]]
  }

  # head: scan_in, or the port buffer behind it
  set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set loads [lmap iterm [$head getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    set buffer [[lindex $loads 0] getInst]
    set head [[output_iterm $buffer] getNet]
    if {$head eq "NULL"} {
      set head [odb::dbNet_create $block "[$buffer getName]_scan"]
      [output_iterm $buffer] connect $head
    }
  }

  set previous $head
  foreach flop $members {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
    }
    set previous [$output getNet]
  }

  # tail: scan_out was tied low, through port buffers, and now takes the last flop
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set sink $port
  while {[set driver [driver_of $net]] ne "NULL" && [is_buffer [$driver getInst]]} {
    set sink [input_iterm [$driver getInst]]
    set net [$sink getNet]
  }
  if {$driver ne "NULL"} {
    set tie [$driver getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      utl::error FLW 930 "scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
    }
  }
  $sink disconnect
  $sink connect $previous
  if {[llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0} {
    if {$driver ne "NULL"} {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }

  puts $report "chain $chain length $length"
  foreach flop $members {
    puts $report "  [$flop getName]"
  }
}
close $report
utl::info FLW 931 "$total scan flops stitched into $chain_count chains of $short_length or [expr {$short_length + 1}]"

# port buffers
# buffer_ports ran before the chains existed, so a scan port can now reach a flop or its fanout
# with no buffer between. Such a port gets the cell that the functional inputs were given.
proc place_on_row {inst x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set width [[$inst getMaster] getWidth]
  set x [expr {max([$core xMin], min([$core xMax] - $width, $x))}]
  set x [expr {$x - ($x - [$core xMin]) % [$site getWidth]}]
  set y [expr {max([$core yMin], min([$core yMax] - [$site getHeight], $y))}]
  set y [expr {$y - ($y - [$core yMin]) % [$site getHeight]}]
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $y} {
      $inst setOrient [$row getOrient]
      break
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set port_cells {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [string match scan* [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[is_buffer $inst]} {
    dict incr port_cells [[$inst getMaster] getName]
  }
}
if {![dict size $port_cells]} {
  utl::error FLW 932 "no buffered input port to take the port buffer cell from"
}
set port_cell [[ord::get_db] findMaster [lindex [lsort -stride 2 -index 1 -integer -decreasing $port_cells] 0]]

set buffered {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> direction index]} continue
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [is_buffer [[lindex $iterms 0] getInst]]} continue

  set buffer [odb::dbInst_create $block $port_cell "scan_${direction}_${index}_buffer"]
  set inner [odb::dbNet_create $block "scan_${direction}_${index}_buffered"]
  if {$direction eq "in"} {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    [input_iterm $buffer] connect $net
    [output_iterm $buffer] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [input_iterm $buffer] connect $net
    [output_iterm $buffer] connect $inner
  }
  set box [$bterm getBBox]
  place_on_row $buffer [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend buffered [$bterm getName]
}
utl::info FLW 933 "[llength $buffered] scan ports buffered with [$port_cell getName]: [join $buffered {, }]"
