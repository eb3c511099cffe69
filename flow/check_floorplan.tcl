set failures 0

proc result {rule passed detail} {
  global failures
  if {$passed} {
    puts "PASS $rule: $detail"
  } else {
    puts "FAIL $rule: $detail"
    incr failures
  }
}

proc load {path} {
  if {![file readable $path]} {
    puts "FAIL input: $path is missing"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc microns {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * double([$master getHeight])}]
}

proc overlap {a_left a_bottom a_right a_top b_left b_bottom b_right b_top} {
  set width [expr {min($a_right, $b_right) - max($a_left, $b_left)}]
  set height [expr {min($a_top, $b_top) - max($a_bottom, $b_bottom)}]
  return [expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}]
}

set entering [load $::env(FLOW_RESULTS)/2_floorplan.odb]
set block [load $::env(CHECKED_DB)]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]

# figures the floorplan was designed to: the starting utilization and its tolerance, the local
# density bound over 20 um bins, the row halo, the pin channel and the chain count.
set target_utilization 53.0
set utilization_tolerance 1.0
set density_bound 0.70
set bin_size [expr {20 * $dbu}]
set halo [expr {1.0 * $dbu}]
set pin_channel [expr {14.0 * $dbu}]
set chain_count 16

# utilization of the netlist entering placement, scan flops included, well taps and end caps left
# out
set cell_area 0.0
foreach inst [$entering getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} ||
      [string match ENDCAP* [$master getType]] || [string match PHY_EDGE_* [$inst getName]]} continue
  set cell_area [expr {$cell_area + [area_of $inst]}]
}
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + [area_of $inst]}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "%.1f%% of the core entering placement (%.0f um2 cells, %.0f um2 macros), target %.0f%%" \
    $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] \
    $target_utilization]
set placed_area 0.0
foreach inst [$block getInsts] {
  set placed_area [expr {$placed_area + [area_of $inst]}]
}
puts [format "note: placed utilization %.1f%%" [expr {100.0 * $placed_area / $core_area}]]

# local density of the standard cells over the free part of each bin
set columns [expr {int(ceil([$core dx] / double($bin_size)))}]
set rows [expr {int(ceil([$core dy] / double($bin_size)))}]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set used($column,$row) 0.0
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set box [$inst getBBox]
  set column [expr {min($columns - 1, ([$box xMin] - [$core xMin]) / $bin_size)}]
  set row [expr {min($rows - 1, ([$box yMin] - [$core yMin]) / $bin_size)}]
  set used($column,$row) [expr {$used($column,$row) + [area_of $inst]}]
}
set worst 0.0
set worst_bin ""
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set left [expr {[$core xMin] + $column * $bin_size}]
    set bottom [expr {[$core yMin] + $row * $bin_size}]
    set right [expr {min([$core xMax], $left + $bin_size)}]
    set top [expr {min([$core yMax], $bottom + $bin_size)}]
    set free [expr {double($right - $left) * ($top - $bottom)}]
    foreach inst $macros {
      set box [$inst getBBox]
      set free [expr {$free - [overlap $left $bottom $right $top \
        [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]}]
    }
    if {$free < 0.25 * $bin_size * $bin_size} continue
    set density [expr {$used($column,$row) / $free}]
    if {$density > $worst} {
      set worst $density
      set worst_bin [format "(%.0f, %.0f) um" [microns $block $left] [microns $block $bottom]]
    }
  }
}
result local_density [expr {$worst <= $density_bound}] \
  [format "worst 20 um bin %.0f%% at %s, bound %.0f%%" [expr {100 * $worst}] $worst_bin \
    [expr {100 * $density_bound}]]

# no standard cell in a macro or its halo
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[overlap [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
         [expr {[$macro_box xMin] - $halo}] [expr {[$macro_box yMin] - $halo}] \
         [expr {[$macro_box xMax] + $halo}] [expr {[$macro_box yMax] + $halo}]] > 0} {
      lappend intruders "[$inst getName] in the halo of [$macro getName]"
    }
  }
}
result keep_out [expr {[llength $intruders] == 0}] \
  [expr {[llength $intruders] ? [lindex $intruders 0] : "no cell within 1 um of a macro"}]

# pin sides by group
set die [$block getDieArea]
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set placed 0
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set placed 1
      if {[$box xMin] <= [$die xMin]} {
        set side west
      } elseif {[$box xMax] >= [$die xMax]} {
        set side east
      } elseif {[$box yMin] <= [$die yMin]} {
        set side south
      } else {
        set side north
      }
    }
  }
  if {[string match ig_* $name]} {
    set expected west
  } elseif {[string match eg_* $name]} {
    set expected east
  } else {
    set expected south
  }
  if {!$placed || $side ne $expected} {
    lappend misplaced "$name on the [expr {$placed ? $side : {unplaced}}] edge, expected $expected"
  }
}
result pin_sides [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] pins, first [lindex $misplaced 0]" : "ingress west, egress east, the rest south"}]
set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set clock_offset [microns $block [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]]
result clock_pin [expr {$clock_offset <= 5.0}] [format "clk %.1f um from the middle of the south edge" $clock_offset]

# macro rows and orientation
set faults {}
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  set on_north [expr {abs([$box yMax] - [$core yMax]) <= $dbu / 2}]
  set on_south [expr {abs([$box yMin] - [$core yMin]) <= $dbu / 2}]
  if {[regexp {u_ftable\.bank_gen\[(\d+)\]} $name -> bank]} {
    set north_expected [expr {$bank < 6}]
  } elseif {[regexp {u_queue\.bank_gen\[(\d+)\]} $name -> type]} {
    set north_expected [expr {$type < 2}]
  } else {
    lappend faults "$name is not a known macro"
    continue
  }
  if {$north_expected ? !$on_north : !$on_south} {
    lappend faults "$name is not flush with the [expr {$north_expected ? {north} : {south}}] core edge"
  }
  if {$orientation ni {R0 MY}} {
    lappend faults "$name is $orientation, not R0 or MY"
    continue
  }

  # the pin edge, west for R0 and east for MY, must face a channel of the full width.
  set nearest ""
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    if {$orientation eq "R0" && [$other_box xMax] <= [$box xMin]} {
      set gap [expr {[$box xMin] - [$other_box xMax]}]
    } elseif {$orientation eq "MY" && [$other_box xMin] >= [$box xMax]} {
      set gap [expr {[$other_box xMin] - [$box xMax]}]
    } else {
      continue
    }
    if {$nearest eq "" || $gap < $nearest} {
      set nearest $gap
    }
  }
  if {$nearest ne "" && $nearest < $pin_channel - 1} {
    lappend faults [format "%s faces a %.2f um channel on its pin edge" $name [microns $block $nearest]]
  }
}
result macro_orientation [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [lindex $faults 0] : "[llength $macros] macros in their rows, pin edges facing channels"}]

# scan chains, traced from scan_in to scan_out through buffers and inverters
proc chain_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set stitched {}
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  while 1 {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_faults "chain $chain breaks after $length flops ([llength $loads] scan loads)"
      break
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      if {[$load getName] ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends on [$load getName]"
      }
      break
    }
    set flop [$load getInst]
    if {[dict exists $stitched $flop]} {
      lappend chain_faults "chain $chain loops at [$flop getName]"
      break
    }
    dict set stitched $flop $chain
    incr length
    set last $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend chain_faults "chain $chain stops at [$flop getName] with an open QN"
      break
    }
  }
  lappend lengths $length
  if {$last ne "" && [regexp {sync\.stage\\?\[0\\?\]} [$last getName]]} {
    lappend chain_faults "chain $chain ends on the synchronizer stage [$last getName]"
  }
}
set flops 0
set outside {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|DHL|DLL)} $master_name]} {
    incr flops
    if {![dict exists $stitched $inst]} {
      lappend outside [$inst getName]
    }
  }
}
if {[llength $outside]} {
  lappend chain_faults "[llength $outside] flops outside every chain, first [lindex $outside 0]"
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
result scan_chains [expr {[llength $chain_faults] == 0 && [llength $lengths] == $chain_count && $spread <= 1 && $spread >= 0}] \
  [expr {[llength $chain_faults] ? [lindex $chain_faults 0] : "$chain_count chains hold all $flops flops, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"}]

# routing and supply layers
set layer_faults {}
if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
  lappend layer_faults "signals are routed up to $::env(MAX_ROUTING_LAYER), not M7"
}
if {$::env(MIN_ROUTING_LAYER) ni {M1 M2}} {
  lappend layer_faults "signals start at $::env(MIN_ROUTING_LAYER)"
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {max([$wire getDX], [$wire getDY]) > 5 * $dbu} {
        dict incr straps $layer
      }
    }
  }
  foreach layer {M5 M6 M7 M8 M9} {
    if {![dict exists $straps $layer]} {
      lappend layer_faults "$net_name has no straps on $layer"
    }
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict set pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  if {[lsort [dict keys $pin_layers]] ne {M8 M9}} {
    lappend layer_faults "$net_name pins on [lsort [dict keys $pin_layers]], not M8 and M9"
  }
}
result layers [expr {[llength $layer_faults] == 0}] \
  [expr {[llength $layer_faults] ? [lindex $layer_faults 0] : "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), supply straps on M5 to M9, pins on M8 and M9"}]

if {$failures} {
  puts "floorplan check: $failures rules failed"
  exit 1
}
puts "floorplan check: all rules pass"
