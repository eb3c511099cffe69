proc load {path} {
  if {![file readable $path]} {
    puts "FAIL input: $path is missing"
    puts "OUTLINE FAIL"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc area_of {block master} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  return [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}

set synthesized [load $::env(SYNTH_DB)]
set block [load $::env(CHECKED_DB)]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set failures 0
proc result {rule passed detail} {
  global failures
  puts "[expr {$passed ? {PASS} : {FAIL}}] $rule: $detail"
  if {!$passed} {
    incr failures
  }
}

# utilization is measured on the netlist as it enters placement, scan flops included, plus the
# macros, over the core. Well taps, end caps, the clock tree, repair buffers and fill are left out,
# and the synthesized netlist is reported beside it.
set synthesized_area 0.0
foreach inst [$synthesized getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set synthesized_area [expr {$synthesized_area + [area_of $synthesized [$inst getMaster]]}]
  }
}
set cell_area 0.0
set physical_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [area_of $block $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match CORE_WELLTAP [$master getType]] || [string match CORE_SPACER [$master getType]]
            || [string match ENDCAP* [$master getType]] || [string match PHY_EDGE_* [$inst getName]]} {
    set physical_area [expr {$physical_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set core_area [expr {$core_width * $core_height}]
set target_utilization 53.0
set utilization_tolerance 1.0
set utilization [expr {$core_area > 0 ? 100.0 * ($cell_area + $macro_area) / $core_area : 0.0}]
result utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "%.1f%% entering placement (%.0f um2 cells, %.0f um2 macros, %.0f um2 core), limit %.0f%% within %.0f point" \
    $utilization $cell_area $macro_area $core_area $target_utilization $utilization_tolerance]
if {$core_area > 0} {
  puts [format "note: %.1f%% at synthesis (%.0f um2 cells), %.1f%% with the well taps and end caps (%.0f um2)" \
    [expr {100.0 * ($synthesized_area + $macro_area) / $core_area}] $synthesized_area \
    [expr {100.0 * ($cell_area + $macro_area + $physical_area) / $core_area}] $physical_area]
}

# aspect ratios. The core height comes in whole rows of 0.27 um, each worth 0.003 in the ratio
# at this size, so 0.01 covers the grid. The die adds the same 2.16 um margin on every side,
# which alone takes a 1.6:1 core to 1.583:1, so the die is held to 0.03.
set target_aspect 1.6
set core_tolerance 0.01
set die_tolerance 0.03
set core_aspect [expr {$core_height > 0 ? $core_width / $core_height : 0.0}]
result core_aspect [expr {abs($core_aspect - $target_aspect) <= $core_tolerance}] \
  [format "%.3f (%.2f x %.2f um), limit %.1f within %.2f" $core_aspect $core_width $core_height \
    $target_aspect $core_tolerance]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set die_aspect [expr {$die_height > 0 ? $die_width / $die_height : 0.0}]
result die_aspect [expr {abs($die_aspect - $target_aspect) <= $die_tolerance}] \
  [format "%.3f (%.2f x %.2f um), limit %.1f within %.2f" $die_aspect $die_width $die_height \
    $target_aspect $die_tolerance]

if {$failures} {
  puts "OUTLINE FAIL"
  exit 1
}
puts "OUTLINE PASS"
