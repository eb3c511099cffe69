proc give_up {message} {
  puts "error: $message"
  puts "CLOCK FAIL"
  exit 1
}

# inputs
foreach name {CLOCK_DB CLOCK_CORNER CLOCK_LIBS CLOCK_SDC PLATFORM_DIR LAYER_PARASITICS_FILE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { give_up "$name is not set" }
}
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? [string trim $::env(CLOCK_SPEF)] : ""}]
foreach file [list $::env(CLOCK_DB) $::env(CLOCK_SDC) $::env(LAYER_PARASITICS_FILE) {*}$::env(CLOCK_LIBS) {*}$spef] {
  if {![file readable $file]} { give_up "cannot read $file" }
}

# design at one corner
read_db $::env(CLOCK_DB)
foreach lib $::env(CLOCK_LIBS) { read_liberty $lib }

# parasitics
if {$spef ne ""} {
  read_spef $spef
  set parasitics "SPEF [file tail $spef]"
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# functional mode with the tree built, read after the wires as in sign-off
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# the targets hold with OCV, so insertion and skew keep the mode's derates. Every figure is the
# late arrival of the rising edge.

# full timing update before the arrivals are read
sta::worst_slack_cmd max

# {clock ps} for every clock whose rising edge reaches the pin upright, measured from the clk port
proc rise_latency {pin} {
  set latency {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(([^)]+)\)} [$path tag] -> clock edge kind]
        || $kind ni {"clock prop" genclk}} {
      give_up "unparsed arrival at [get_full_name $pin]: [$path tag]"
    }

    # the divider flop also carries the search for the generated clock's source latency
    if {$kind eq "genclk" || $edge ne "^"} continue
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
    if {![dict exists $latency $clock] || $time > [dict get $latency $clock]} {
      dict set latency $clock $time
    }
  }
  $paths finish
  return $latency
}

# macro clock pins from the Liberty
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { dict incr macro_masters [[$inst getMaster] getName] }
}
set macro_pins {}
dict for {master count} $macro_masters {
  set clock_ports {}
  foreach port [get_lib_pins -quiet */$master/*] {
    if {[get_property $port is_clock] && [get_property $port direction] eq "input"} {
      lappend clock_ports [get_name $port]
    }
  }
  if {![llength $clock_ports]} { give_up "$master has no clock pin in the Liberty" }
  foreach cell [get_cells -hierarchical -filter "ref_name == $master" *] {
    foreach pin [get_pins -of_objects $cell] {
      set port [$pin liberty_port]
      if {$port ne "NULL" && [get_name $port] in $clock_ports} { lappend macro_pins $pin }
    }
  }
}

# flop clock pins. Clock gates are left out, because their CLK pins are not leaves of the tree.
set flop_pins {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $macro_masters [get_property [$pin instance] ref_name]]} { lappend flop_pins $pin }
}

# the divider
# it takes its clock from the trunk near the root, ahead of every other flop, so it is held to
# its own budget and kept out of the flop skew.
set mux_out [lindex [[sta::find_clock clk_ctrl] sources] 0]
set registers [all_registers -cells]
set divider_pins {}
foreach cell [get_fanin -to [get_pins -of_objects [$mux_out instance] -filter "direction == input"] \
    -flat -startpoints_only -only_cells] {
  if {$cell in $registers} {
    foreach pin [get_pins -of_objects $cell] {
      if {$pin in $flop_pins} { lappend divider_pins $pin }
    }
  }
}
if {[llength $divider_pins] != 1} { give_up "expected one divider flop ahead of the clock mux, found [llength $divider_pins]" }
set divider_pin [lindex $divider_pins 0]
set flop_pins [lsearch -all -inline -not -exact $flop_pins $divider_pin]

# arrivals by group
set core {}
set control {}
set macros {}
set stray {}
foreach pin [concat $flop_pins $macro_pins] {
  set latency [rise_latency $pin]
  set name [get_full_name $pin]
  set is_macro [expr {$pin in $macro_pins}]
  if {[dict keys $latency] eq "clk_core" && $is_macro} {
    dict set macros $name [dict get $latency clk_core]
  } elseif {[dict keys $latency] eq "clk_core"} {
    dict set core $name [dict get $latency clk_core]
  } elseif {[dict keys $latency] eq "clk_ctrl" && !$is_macro} {
    dict set control $name [dict get $latency clk_ctrl]
  } else {
    lappend stray "$name ([join [dict keys $latency] {, }])"
  }
}
if {![dict size $core] || ![dict size $control] || ![dict size $macros]} {
  give_up "a group is empty: [dict size $core] core flops, [dict size $control] control flops, [dict size $macros] macro clock pins"
}

# {min min_pin max max_pin mean}
proc spread {arrivals} {
  set low Inf
  set high -Inf
  set sum 0.0
  dict for {pin time} $arrivals {
    if {$time < $low} { lassign [list $time $pin] low low_pin }
    if {$time > $high} { lassign [list $time $pin] high high_pin }
    set sum [expr {$sum + $time}]
  }
  return [list $low $low_pin $high $high_pin [expr {$sum / [dict size $arrivals]}]]
}

# a limit of the specification passes or fails the check. A share of the design's own budget
# within it is reported beside the limits and never fails the check.
set failed 0
proc rule {name figure limit detail} {
  set verdict [expr {$figure <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr ::failed }
  puts [format "%-6s %-24s %7.1f ps  limit  %5.1f ps  %s" $verdict $name $figure $limit $detail]
}
proc budget {name figure limit detail} {
  set verdict [expr {$figure <= $limit ? "within" : "over"}]
  puts [format "%-6s %-24s %7.1f ps  budget %5.1f ps  %s" $verdict $name $figure $limit $detail]
}

# header
puts "clock tree at the $::env(CLOCK_CORNER) corner, [file tail $::env(CLOCK_DB)], $parasitics"
puts "sinks: [dict size $core] core flops, [dict size $control] control flops,\
  [llength $macro_pins] clock pins on [tcl::mathop::+ {*}[dict values $macro_masters]] macros, and the divider"

# every sink on exactly one clock
set verdict [expr {[llength $stray] ? "FAIL" : "PASS"}]
if {[llength $stray]} { incr failed }
puts [format "%-4s %-24s %7d     limit %5d     %s" $verdict "sinks not on one clock" [llength $stray] 0 \
  [expr {[llength $stray] ? "first [lindex $stray 0]" : "every sink on clk_core or clk_ctrl"}]]

# insertion
set divider_latency [rise_latency $divider_pin]
if {[dict keys $divider_latency] ne "clk_core"} { give_up "the divider is not on clk_core alone" }
budget "insertion divider" [dict get $divider_latency clk_core] 190 [get_full_name $divider_pin]
puts [format "clk_ctrl source latency %.1f ps at %s" [dict get [rise_latency $mux_out] clk_ctrl] [get_full_name $mux_out]]
lassign [spread $core] core_low core_low_pin core_high core_high_pin core_mean
rule "insertion core flops" $core_high 350 [format "mean %.1f, worst %s" $core_mean $core_high_pin]
lassign [spread $control] control_low control_low_pin control_high control_high_pin control_mean
rule "insertion control flops" $control_high 420 [format "mean %.1f, worst %s" $control_mean $control_high_pin]
lassign [spread $macros] macro_low macro_low_pin macro_high macro_high_pin macro_mean
rule "insertion macro pins" $macro_high 350 [format "mean %.1f, worst %s" $macro_mean $macro_high_pin]

# the advance of a macro clock pin is the earliest flop arrival, core or control, minus the
# pin's arrival. A macro pin later than every flop has a negative advance, which only the total
# skew bounds.
lassign [spread [dict merge $core $control]] flop_low flop_low_pin flop_high flop_high_pin flop_mean
budget "macro advance" [expr {$flop_low - $macro_low}] 30 \
  [format "range %.1f to %.1f, earliest macro %s, earliest flop %s" \
    [expr {$flop_low - $macro_high}] [expr {$flop_low - $macro_low}] $macro_low_pin $flop_low_pin]

# macros hang on the tree ahead of the flops, so the latest macro pin is held to the mean flop
# arrival
budget "macro after flop mean" [expr {$macro_high - $flop_mean}] 0 \
  [format "flop mean %.1f, latest macro %s" $flop_mean $macro_high_pin]

# skew
budget "flop skew core" [expr {$core_high - $core_low}] 50 "$core_low_pin to $core_high_pin"
budget "flop skew core+control" [expr {$flop_high - $flop_low}] 50 "$flop_low_pin to $flop_high_pin"
lassign [spread [dict merge $core $control $macros]] all_low all_low_pin all_high all_high_pin
rule "skew" [expr {$all_high - $all_low}] 80 "$all_low_pin to $all_high_pin"

if {$failed} {
  puts "CLOCK FAIL"
  exit 1
}
puts "CLOCK PASS"
