set block [ord::get_db_block]
set report_name $::env(REPORTS_DIR)/2_4_supplies.rpt
set report [open $report_name w]

# standard cells are not on their rows yet, and the tie cells sit at the macro pins, so the grid
# is checked without them here and in full after detailed placement.
foreach net_name {VDD VSS} {
  set error_file $::env(REPORTS_DIR)/2_4_${net_name}_grid.rpt
  if {[catch {check_power_grid -net $net_name -floorplanning -error_file $error_file} message]} {
    puts $report "unconnected supply: $net_name grid, $message (see $error_file)"
  } else {
    puts $report "$net_name grid connected"
  }
}

# macro supply pins
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set cuts 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} continue
        if {[$wire xMin] < [$box xMin] || [$wire xMax] > [$box xMax]} continue
        if {[$wire yMin] < [$box yMin] || [$wire yMax] > [$box yMax]} continue
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
          set via [$wire getTechVia]
        }
        if {[[$via getBottomLayer] getName] ne "M4"} continue
        incr cuts
      }
    }
    if {$cuts == 0} {
      puts $report "unconnected supply: [$inst getName]/$net_name has no via to M5"
    } else {
      puts $report "[$inst getName]/$net_name joined to M5 by $cuts vias"
    }
  }
}

# supply pins of every instance
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      puts $report "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      incr floating
    }
  }
}
puts $report "$floating supply pins without a net"
close $report
utl::info FLW 920 "supply report in $report_name"
