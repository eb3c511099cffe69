set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / $dbu}]
set die_right [expr {[$die xMax] / $dbu}]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  }
  return $names
}

# places the pins in order at even steps from low to high along one die edge, on M4 across
# the vertical edges and on M5 across the south edge.
proc spread_pins {names edge low high} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set die_left [expr {[$die xMin] / $dbu}]
  set die_bottom [expr {[$die yMin] / $dbu}]
  set die_right [expr {[$die xMax] / $dbu}]
  set step [expr {($high - $low) / [llength $names]}]
  set position [expr {$low + $step / 2}]
  foreach name $names {
    switch $edge {
      west {
        place_pin -pin_name $name -layer M4 -location [list $die_left $position] \
          -pin_size {0.2 0.024} -force_to_die_boundary
      }
      east {
        place_pin -pin_name $name -layer M4 -location [list $die_right $position] \
          -pin_size {0.2 0.024} -force_to_die_boundary
      }
      south {
        place_pin -pin_name $name -layer M5 -location [list $position $die_bottom] \
          -pin_size {0.024 0.2} -force_to_die_boundary
      }
    }
    set position [expr {$position + $step}]
  }
}

# free spans between the macro rows
set west_low $core_bottom
set west_high $core_top
set east_high $core_top
set south_low $die_left
set west_edge $die_right
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set west_edge [expr {min($west_edge, [$box xMin] / $dbu)}]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set left [expr {[$box xMin] / $dbu}]
  set right [expr {[$box xMax] / $dbu}]
  set bottom [expr {[$box yMin] / $dbu}]
  set top [expr {[$box yMax] / $dbu}]
  set on_south [expr {abs($bottom - $core_bottom) < 0.5}]
  set on_north [expr {abs($top - $core_top) < 0.5}]
  if {$left == $west_edge && $on_south} {
    set west_low $top
  }
  if {$left == $west_edge && $on_north} {
    set west_high $bottom
  }
  if {$on_north} {
    set east_high [expr {min($east_high, $bottom)}]
  }
  if {$on_south} {
    set south_low [expr {max($south_low, $right)}]
  }
}

# ingress and egress span the band between the bank rows, on the west and east edges, in the
# same bit order so that headers run straight through. The south-east corner stays with the
# control pins.
set east_margin [expr {$core_top - $east_high}]
spread_pins [port_names {ig_ready ig_stop* ig_valid ig_sb* ig_hdr*}] west \
  [expr {$west_low + 1}] [expr {$west_high - 1}]
spread_pins [port_names {eg_ready eg_credit* eg_valid eg_vc* eg_sb* eg_hdr*}] east \
  [expr {$core_bottom + $east_margin + 1}] [expr {$east_high - 1}]

# the clock enters at the middle of the south edge, and the control pins in the free south-east
# corner, beside the control logic.
spread_pins clk south [expr {($die_left + $die_right) / 2 - 0.5}] [expr {($die_left + $die_right) / 2 + 0.5}]
spread_pins [port_names {rst_n ctrl_rst_n test_mode scan_en scan_in* scan_out* ctrl_phase s_axi_* irq}] \
  south [expr {$south_low + 2}] [expr {$core_right - 1}]
