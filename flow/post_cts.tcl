# divider and test clock mux back on the trunk
foreach iterm $::vcr_root_sinks {
  $iterm connect $::vcr_trunk_net
}

# port delays count from the mean clock arrival at the registers, which exists only once the
# tree is built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(VCR_FUNC_SDC)

# the flow also repairs hold on the scan shift paths, so scan_en is left free here, with a zero
# input delay from the mean flop arrival as for every other port. Sign-off holds it at 0 in func
# and at 1 in shift.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_outside 0 [get_ports scan_en]

# scan_en reaches every flop and clock gate. Under the case analysis of the earlier stages it was
# a constant, so its buffer tree is built here.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design_helper
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1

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

# timing repair on the built tree
estimate_parasitics -placement
repair_timing_helper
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
