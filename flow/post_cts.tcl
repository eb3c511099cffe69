# divider and test clock mux back on the trunk
foreach iterm $::vcr_root_sinks {
  $iterm connect $::vcr_trunk_net
}

# port delays count from the mean clock arrival at the registers, which exists only once the
# tree is built, so the constraints are read again before timing repair. The tree's wires are
# estimated first, since the reference register is chosen when the constraints are read.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(VCR_FUNC_SDC)

# scan_en stays at 0 as in the functional constraints. The scan paths are repaired for hold at
# global route in the test modes' own sessions.
source [file join [file dirname [info script]] egress_ready_tree.tcl]

set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design_helper
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1

# clock pin slew
# a clock gate or tree buffer whose slowest clock pin sees more than 65 ps at SS on the placement
# estimate is made one size larger, which keeps the pins within 60 ps at TT once the wires are
# extracted. Gate groups are bounded by count, not by spread, so a few come out long.
set block [ord::get_db_block]
set clock_drive_sizes {
  ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC
  BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f BUFx24
}
proc worst_sink_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew ne "INF" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}
foreach round {1 2 3} {
  estimate_parasitics -placement
  set resized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "" || $driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![regexp {^(\w+)_ASAP7_75t_L$} [[$inst getMaster] getName] -> size]} continue
    set index [lsearch -exact $clock_drive_sizes $size]
    if {$index < 0 || $index == 5 || $index == 11} continue
    if {[worst_sink_slew $net] > 65.0} {
      $inst swapMaster [[ord::get_db] findMaster "[lindex $clock_drive_sizes [expr {$index + 1}]]_ASAP7_75t_L"]
      incr resized
    }
  }
  puts "post_cts: clock slew round $round, $resized clock drivers made one size larger"
  if {!$resized} break
}
detailed_placement

# ungated branches
# flops behind a clock gate arrive one gate delay after the ungated flops. The builder's subtrees
# on the trunk that reach no clock gate are delayed by LVT buffers ahead of their roots, one
# stage at a time, until the two groups' mean arrivals are within half a stage.
set block [ord::get_db_block]
proc clock_loads {net} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend loads {*}[clock_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}
proc mean_arrival {iterms} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set arrival [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

set ungated_roots {}
set ungated_flops {}
set gated_flops {}
foreach iterm [$::vcr_trunk_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
  set loads [clock_loads [[$inst findITerm Y] getNet]]
  set gates [lsearch -all -inline -glob [lmap load $loads {[[$load getInst] getMaster] getName}] ICG*]
  if {[llength $gates]} {
    foreach load $loads {
      if {[string match ICG* [[[$load getInst] getMaster] getName]]} {
        lappend gated_flops {*}[clock_loads [[[$load getInst] findITerm GCLK] getNet]]
      }
    }
  } else {
    lappend ungated_roots $inst
    lappend ungated_flops {*}$loads
  }
}
if {![llength $ungated_roots] || ![llength $gated_flops]} {
  error "post_cts: no ungated subtree or no gated flop on the trunk"
}

set delay_cell [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set stages 0
while {1} {
  estimate_parasitics -placement
  set gated_mean [mean_arrival $gated_flops]
  set ungated_mean [mean_arrival $ungated_flops]
  puts [format "post_cts: gated flops at %.1f ps, ungated at %.1f ps, %d stages" $gated_mean $ungated_mean $stages]
  if {$gated_mean - $ungated_mean < 14.0 || $stages == 4} break
  foreach root $ungated_roots {
    set stage [odb::dbInst_create $block $delay_cell "clk_ungated_delay_${stages}_[$root getName]"]
    lassign [$root getLocation] x y
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    set stage_net [odb::dbNet_create $block "[$stage getName]_out"]
    $stage_net setSigType CLOCK
    set input [$root findITerm A]
    [$stage findITerm A] connect [$input getNet]
    $input disconnect
    $input connect $stage_net
    [$stage findITerm Y] connect $stage_net
  }
  incr stages
  detailed_placement
}

# ungated leaves
# flops that share a tree net with clock gates, or sit on a subtree that was not delayed, still
# land early. Each such group on a tree net gets a buffer of its own ahead of its clock pins, sized
# for the group, while its mean arrival is more than 14 ps (half a stage) ahead of the gated flops.
proc flop_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(BUF|ICG|INV|AO22)} [$master getName]]} continue
    lappend pins $iterm
  }
  return $pins
}
set leaf_stages 0
foreach round {1 2 3} {
  estimate_parasitics -placement
  set gated_mean [mean_arrival $gated_flops]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch] || [string match clk_macro_* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "" || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue

    # the divider stands on the trunk ahead of every other flop, by design
    if {$net eq $::vcr_trunk_net} continue
    set flops [flop_clock_pins $net]
    if {![llength $flops] || $gated_mean - [mean_arrival $flops] < 14.0} continue
    set count [llength $flops]
    set cell [expr {$count <= 6 ? "BUFx4" : $count <= 12 ? "BUFx6f" : $count <= 24 ? "BUFx12f" : "BUFx16f"}]
    set stage [odb::dbInst_create $block [[ord::get_db] findMaster ${cell}_ASAP7_75t_L] "clk_leaf_delay_$leaf_stages"]
    set stage_net [odb::dbNet_create $block "clk_leaf_delay_${leaf_stages}_out"]
    $stage_net setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach iterm $flops {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $stage_net
    }
    $stage setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $stage setPlacementStatus PLACED
    [$stage findITerm A] connect $net
    [$stage findITerm Y] connect $stage_net
    incr leaf_stages
    incr added
  }
  detailed_placement
  puts [format "post_cts: leaf round %d, gated flops at %.1f ps, %d leaf stages added" $round $gated_mean $added]
  if {!$added} break
}

source [file join [file dirname [info script]] scan_reorder.tcl]
detailed_placement

# flop arrival at the slow corner
set divider_clock [get_pins {u_clkrst.divider_q$_DFF_P_/CLK}]
set flop_arrivals {}
foreach pin [all_registers -clock_pins] {
  if {$pin eq $divider_clock} continue
  set arrival ""
  catch {set arrival [get_property $pin arrival_max_rise]}
  if {$arrival ne "" && $arrival ne "INF"} {
    lappend flop_arrivals $arrival
  }
}
if {![llength $flop_arrivals]} {
  error "post_cts: no flop clock arrival found"
}
set flop_mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
puts [format "post_cts: %d flop clock pins, mean arrival %.1f ps" [llength $flop_arrivals] $flop_mean]

# macro clock pins on the register tree
# each macro gets a clock buffer beside its clock pins. The buffer hangs on the ungated clock net
# whose driver switches early enough for the pins to land 20 ps ahead of the mean flop arrival,
# which buys hold at the macro inputs and setup on the read paths within the 30 ps that the skew
# budget gives the advance. The choice is measured and made again three times.
set macro_target [expr {$flop_mean - 20.0}]
set ps_per_dbu [expr {0.5 / [$block getDbUnitsPerMicron]}]
proc ungated {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "" || $driver eq "NULL"} {
      return 1
    }
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc clock_candidates {block} {
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [string match clk_macro_* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "" || $driver eq "NULL"} continue
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    if {![ungated $net]} continue
    set arrival [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    lassign [$driver getAvgXY] found x y
    lappend candidates [list $net $arrival $x $y]
  }
  return $candidates
}
set candidates [clock_candidates $block]
puts "post_cts: [llength $candidates] ungated clock nets to hang macros on"

proc closest_net {candidates wanted x y ps_per_dbu} {
  set best ""
  set best_error 1e9
  foreach candidate $candidates {
    lassign $candidate net arrival net_x net_y
    set error [expr {abs($wanted - $arrival) + $ps_per_dbu * (abs($net_x - $x) + abs($net_y - $y))}]
    if {$error < $best_error} {
      set best $candidate
      set best_error $error
    }
  }
  return $best
}

set macro_buffer_cell [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set macro_pins_by_inst {}
foreach entry $::vcr_macro_clock_pins {
  dict lappend macro_pins_by_inst {*}$entry
}
set macro_buffers {}
dict for {inst_name pin_names} $macro_pins_by_inst {
  set macro [$block findInst $inst_name]
  set clock_net [odb::dbNet_create $block "clk_macro_[llength $macro_buffers]"]
  $clock_net setSigType CLOCK
  set sum_x 0
  set sum_y 0
  foreach pin_name $pin_names {
    set iterm [$macro findITerm $pin_name]
    $iterm connect $clock_net
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }

  # the clock pins are on the macro's west edge, so the buffer stands just west of them
  set x [expr {$sum_x / [llength $pin_names] - 2 * [$block getDbUnitsPerMicron]}]
  set y [expr {$sum_y / [llength $pin_names]}]
  set buffer [odb::dbInst_create $block $macro_buffer_cell "clk_macro_buf_[llength $macro_buffers]"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $clock_net
  set candidate [closest_net $candidates [expr {$macro_target - 40.0}] $x $y $ps_per_dbu]
  [$buffer findITerm A] connect [lindex $candidate 0]
  lappend macro_buffers [list $buffer "$inst_name/[lindex $pin_names 0]"]
}
detailed_placement

# each buffer keeps the net that gave the smallest error. A move is damped, because the wire
# to the new net changes the arrival too.
set best_nets {}
foreach round {1 2 3 4} {
  estimate_parasitics -placement
  set candidates [clock_candidates $block]
  set next_buffers {}
  set errors {}
  foreach entry $macro_buffers {
    lassign $entry buffer macro_pin
    set arrival [get_property [get_pins $macro_pin] arrival_max_rise]
    set error [expr {$arrival - $macro_target}]
    lappend errors [format %.1f $error]
    set net [[$buffer findITerm A] getNet]
    set driver [$net getFirstOutput]
    set driver_arrival [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
    if {![dict exists $best_nets $buffer] || abs($error) < [lindex [dict get $best_nets $buffer] 1]} {
      dict set best_nets $buffer [list $net [expr {abs($error)}]]
    }
    if {$round < 4 && abs($error) > 5.0} {
      lassign [$buffer getLocation] x y
      set candidate [closest_net $candidates [expr {$driver_arrival - 0.7 * $error}] $x $y $ps_per_dbu]
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect [lindex $candidate 0]
    }
    lappend next_buffers [list $buffer $macro_pin]
  }
  set macro_buffers $next_buffers
  puts "post_cts: macro clock arrival minus target in round $round: $errors"
}
dict for {buffer best} $best_nets {
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [lindex $best 0]
}
estimate_parasitics -placement
set errors {}
foreach entry $macro_buffers {
  lappend errors [format %.1f [expr {[get_property [get_pins [lindex $entry 1]] arrival_max_rise] - $macro_target}]]
}
puts "post_cts: macro clock arrival minus target, best of each: $errors"

# the restored nets load their drivers differently from the rounds that chose them, so each macro
# more than 10 ps off its target is tried once more on its own. A move is taken back unless it
# brings that macro closer without moving any macro further off than the worst one was.
proc worst_macro_error {macro_buffers macro_target} {
  set worst 0.0
  foreach entry $macro_buffers {
    set error [expr {abs([get_property [get_pins [lindex $entry 1]] arrival_max_rise] - $macro_target)}]
    set worst [expr {max($worst, $error)}]
  }
  return $worst
}
foreach pass {1 2 3} {
  set moved 0
  foreach entry $macro_buffers {
    lassign $entry buffer macro_pin
    set error [expr {[get_property [get_pins $macro_pin] arrival_max_rise] - $macro_target}]
    if {abs($error) <= 10.0} continue
    set worst_before [worst_macro_error $macro_buffers $macro_target]
    set old_net [[$buffer findITerm A] getNet]
    set driver [$old_net getFirstOutput]
    set driver_arrival [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
    lassign [$buffer getLocation] x y
    set candidate [closest_net [clock_candidates $block] [expr {$driver_arrival - $error}] $x $y $ps_per_dbu]
    if {[lindex $candidate 0] eq $old_net} continue
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex $candidate 0]
    estimate_parasitics -placement
    set new_error [expr {[get_property [get_pins $macro_pin] arrival_max_rise] - $macro_target}]
    if {abs($new_error) < abs($error) && [worst_macro_error $macro_buffers $macro_target] <= $worst_before} {
      incr moved
    } else {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $old_net
      estimate_parasitics -placement
    }
  }
  set errors {}
  foreach entry $macro_buffers {
    lappend errors [format %.1f [expr {[get_property [get_pins [lindex $entry 1]] arrival_max_rise] - $macro_target}]]
  }
  puts "post_cts: macro settle pass $pass, $moved moved: $errors"
  if {!$moved} break
}

# test clock input
# in capture and shift the mux passes clk from its B1 input. That input hangs behind LVT buffers
# beside the mux until it arrives with the divider path at the other input, so that the control
# flops land in the test modes where they land in the functional mode.
set clock_mux [$block findInst u_clkrst.u_clock_mux.u_mux]
set divider [$block findInst {u_clkrst.divider_q$_DFF_P_}]
set divider_input ""
foreach iterm [[[$divider findITerm QN] getNet] getITerms] {
  if {![string match INV* [[[$iterm getInst] getMaster] getName]]} continue
  foreach load [[[[$iterm getInst] findITerm Y] getNet] getITerms] {
    if {[$load getInst] eq $clock_mux} {
      set divider_input "[$clock_mux getName]/[[$load getMTerm] getName]"
    }
  }
}
if {$divider_input eq ""} {
  error "post_cts: no clock inverter between the divider and the clock mux"
}
set test_input [$clock_mux findITerm B1]
set test_stages 0
while {1} {
  estimate_parasitics -placement
  set divider_arrival [get_property [get_pins $divider_input] arrival_max_rise]
  set test_arrival [get_property [get_pins "[$clock_mux getName]/B1"] arrival_max_rise]
  puts [format "post_cts: clock mux divider input at %.1f ps, test input at %.1f ps, %d stages" \
    $divider_arrival $test_arrival $test_stages]
  if {$divider_arrival - $test_arrival < 10.0 || $test_stages == 8} break
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "clk_test_delay_$test_stages"]
  set stage_net [odb::dbNet_create $block "clk_test_delay_${test_stages}_out"]
  $stage_net setSigType CLOCK
  lassign [$clock_mux getLocation] x y
  $stage setLocation $x $y
  $stage setPlacementStatus PLACED
  [$stage findITerm A] connect [$test_input getNet]
  $test_input disconnect
  $test_input connect $stage_net
  [$stage findITerm Y] connect $stage_net
  incr test_stages
}
detailed_placement

# divider state line
# the divider is clocked from the trunk near the root, about 270 ps ahead of ctrl_phase, the one
# flop that reads its state (through its D logic and as the next flop of the scan chain). The
# state reaches its loads through a line of LVT buffers beside the divider, long enough for hold
# at SS with 15 ps to spare, which covers FF, where every delay shrinks by about the same factor.
set state_net [$block findNet clk_divider_state]
set phase_flop [$block findInst {u_clkrst.ctrl_phase$_DFF_P_}]
if {$state_net eq "NULL" || $phase_flop eq "NULL"} {
  error "post_cts: divider state net or ctrl_phase flop not found"
}
set phase_clock [get_pins "[$phase_flop getName]/CLK"]
set state_stages 0
while {1} {
  estimate_parasitics -placement
  set worst [get_property [get_pins "[$phase_flop getName]/D"] slack_min]
  set scan_input [get_pins "[$phase_flop getName]/SI"]
  set scan_arrival [expr {min([get_property $scan_input arrival_min_rise], [get_property $scan_input arrival_min_fall])}]
  set scan_slack [expr {$scan_arrival - [get_property $phase_clock arrival_max_rise] - 15.0}]
  set worst [expr {min($worst, $scan_slack)}]
  puts [format "post_cts: divider state hold at SS %.1f ps (scan input estimated), %d stages" $worst $state_stages]
  if {$worst >= 15.0 || $state_stages == 16} break
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "clk_divider_state_delay_$state_stages"]
  set stage_net [odb::dbNet_create $block "clk_divider_state_delay_${state_stages}_out"]
  foreach iterm [$state_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $stage_net
  }
  [$stage findITerm A] connect $state_net
  [$stage findITerm Y] connect $stage_net
  lassign [$divider getLocation] x y
  $stage setLocation $x $y
  $stage setPlacementStatus PLACED
  set state_net $stage_net
  incr state_stages
}
detailed_placement

# setup repair on the built tree
# this stage loads the slow corner alone, since a second corner in the session mixes the control
# clock's source latency between them. Hold is repaired at global route, one fast session a mode.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# clock wires
# double spacing on M5 and M6, the only layers that clock nets route on. The width stays at the
# minimum, because the kit's width table allows no double width there: the next legal widths are
# 0.12 um on M5 and 0.16 um on M6, five times the minimum. Double width (0.048 and 0.064 um) left
# 5,297 rect-only and width violations after the first pass of detailed routing.
create_ndr -name clock_double -spacing {M5 0.048 M6 0.064}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    assign_ndr -ndr clock_double -net [$net getName]
  }
}
