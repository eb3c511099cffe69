source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(COUNTED_DB)
set block [ord::get_db_block]

read_spef $::env(COUNTED_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# the session that put a buffer in is in its name (hold_<session>_<n>). A database from before the
# flow named them (hold<n>) gives the sessions as name:count pairs in HOLD_SESSIONS, in the order
# in which they ran, since the resizer numbers its buffers in that order.
set numbered {}
set named {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^hold(\d+)$} $name -> number]} {
    lappend numbered [list $number $inst]
  } elseif {[regexp {^hold_(.+)_\d+$} $name -> session]} {
    lappend named [list $session $inst]
  }
}
set buffers $named
if {[llength $numbered]} {
  if {![info exists ::env(HOLD_SESSIONS)]} {
    error "hold_buffers: [llength $numbered] buffers named hold<n>, and no HOLD_SESSIONS to divide them"
  }
  set numbered [lsort -integer -index 0 $numbered]
  set first 0
  foreach pair $::env(HOLD_SESSIONS) {
    lassign [split $pair :] session count
    foreach item [lrange $numbered $first [expr {$first + $count - 1}]] {
      lappend buffers [list $session [lindex $item 1]]
    }
    incr first $count
  }
  if {$first != [llength $numbered]} {
    error "hold_buffers: HOLD_SESSIONS counts $first buffers, the database has [llength $numbered]"
  }
}

proc clock_leaf {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [$iterm getNet]
}

# the clock gate above a leaf, through tree buffers, or "none"
proc clock_gate {net} {
  while {$net ne "" && $net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "" || $driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return none
    }
    set net [[$inst findITerm A] getNet]
  }
  return none
}

proc pin_arrival {inst} {
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  if {$pin eq ""} {
    return ""
  }
  return [get_property $pin arrival_max_rise]
}

set table [dict create]
set skews [dict create]
set out [open $::env(HOLD_TABLE).new w]
puts $out "buffer session endpoint kind relation skew_ps"
foreach entry $buffers {
  lassign $entry session inst
  set name [$inst getName]
  set paths [find_timing_paths -path_delay min -through [get_pins $name/Y] -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    set kind unconstrained
    set relation none
    set endpoint_name -
    set skew -
  } else {
    set path [lindex $paths 0]
    set endpoint [$path pin]
    set endpoint_name [get_full_name $endpoint]
    set capture [sta::sta_to_db_pin $endpoint]
    if {$capture eq "NULL"} {
      set kind port
      set capture_inst ""
    } else {
      set capture_inst [$capture getInst]
      set master [$capture_inst getMaster]
      set pin_name [[$capture getMTerm] getName]
      if {[$master isBlock]} {
        set kind macro
      } elseif {[string match ICG* [$master getName]]} {
        set kind gate_$pin_name
      } else {
        set kind $pin_name
      }
    }
    # the path's pins run from the endpoint back to the clock source: the launch is the first
    # register on the way from the source, or an input port other than the clock
    set launch_inst ""
    foreach pin [lreverse [[$path path] pins]] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        if {[get_full_name $pin] ne "clk"} break
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
        set launch_inst [$iterm getInst]
        break
      }
    }
    set skew -
    if {$launch_inst eq "" || $capture_inst eq ""} {
      set relation port
    } elseif {[[$launch_inst getMaster] isBlock] || [[$capture_inst getMaster] isBlock]} {
      set relation macro
    } else {
      set launch_leaf [clock_leaf $launch_inst]
      set capture_leaf [clock_leaf $capture_inst]
      if {$launch_leaf eq $capture_leaf} {
        set relation same_leaf
      } elseif {[clock_gate $launch_leaf] eq [clock_gate $capture_leaf]} {
        set relation same_gate
      } else {
        set relation other_gate
      }
      set launch_arrival [pin_arrival $launch_inst]
      set capture_arrival [pin_arrival $capture_inst]
      if {$launch_arrival ne "" && $capture_arrival ne ""} {
        set skew [format %.1f [expr {$capture_arrival - $launch_arrival}]]
        dict lappend skews $relation $skew
      }
    }
  }
  dict incr table "$session $kind $relation"
  puts $out "$name $session $endpoint_name $kind $relation $skew"
}
close $out
file rename -force $::env(HOLD_TABLE).new $::env(HOLD_TABLE)

puts "hold_buffers: [llength $buffers] hold buffers"
foreach key [lsort [dict keys $table]] {
  puts [format "hold_buffers: %-28s %-10s %-12s %6d" {*}$key [dict get $table $key]]
}
dict for {relation values} $skews {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  puts [format "hold_buffers: capture minus launch clock arrival, %s: median %.1f ps, 90th percentile %.1f ps, %d paths" \
    $relation [lindex $sorted [expr {$count / 2}]] [lindex $sorted [expr {$count * 9 / 10}]] $count]
}
