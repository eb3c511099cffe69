# the stage repairs timing after this hook, and nothing else applies the cell exclusions here.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# mirrored pairs face their pin edges across a shared channel and stand back to back with the
# next pair. A 14 um channel leaves 12 um rows inside the 1 um row halos, room for the hold
# buffers at the macro inputs and for the 2 x 139 bank pins to escape on M4 and M5.
set pin_channel 14.0

proc macro_width {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[$inst getBlock] getDbUnitsPerMicron])}]
}

proc macro_height {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[$inst getBlock] getDbUnitsPerMicron])}]
}

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# the netlist escapes the brackets of generate loops in instance names.
proc loop_index {inst loop} {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp "${loop}\\\[(\\d+)\\\]" $name -> index]} {
    utl::error FLW 900 "no $loop index in [$inst getName]"
  }
  return $index
}

proc sorted_by_loop {macros loop} {
  set keyed [lmap inst $macros {list [loop_index $inst $loop] $inst}]
  return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}

# places a row of macros from x against the core edge at edge_y, the first of each pair
# mirrored so that its pins face east. A lone last macro is mirrored too, with its pins towards
# the open core. Returns the row's end.
proc place_row {macros x edge edge_y pin_channel} {
  set block [ord::get_db_block]
  set track [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double([$block getDbUnitsPerMicron])}]
  set index 0
  foreach inst $macros {
    if {$edge eq "north"} {
      # the macro pins meet M4 tracks only at multiples of the track pitch, so a north macro
      # steps down to the multiple just inside the core edge.
      set y [expr {floor(($edge_y - [macro_height $inst]) / $track) * $track}]
    } else {
      set y $edge_y
    }
    if {$index % 2 == 0} {
      set orientation MY
    } else {
      set orientation R0
      set x [expr {$x + $pin_channel}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set x [expr {$x + [macro_width $inst]}]
    incr index
  }
  return $x
}

# function table banks, hosts 0 and 1 north, 2 and 3 south
set banks [sorted_by_loop [macros_of fakeram_256x64] bank_gen]
if {[llength $banks] != 12} {
  utl::error FLW 901 "expected 12 fakeram_256x64 banks, found [llength $banks]"
}
set north_end [place_row [lrange $banks 0 5] $core_left north $core_top $pin_channel]
set south_end [place_row [lrange $banks 6 11] $core_left south $core_bottom $pin_channel]

# queue banks continue the rows, posted beside non-posted on the north edge
set queues [macros_of fakeregfile_128x64]
foreach type {0 1 2} {
  set slices($type) [sorted_by_loop [lmap inst $queues {
    if {[loop_index $inst bank_gen] != $type} continue
    set inst
  }] slice_gen]
  if {[llength $slices($type)] != 3} {
    utl::error FLW 902 "expected three queue macros in bank $type, found [llength $slices($type)]"
  }
}
set north_queues [concat {*}[lmap posted $slices(0) non_posted $slices(1) {list $posted $non_posted}]]
set north_end [place_row $north_queues $north_end north $core_top $pin_channel]
set south_end [place_row $slices(2) $south_end south $core_bottom $pin_channel]

foreach inst [concat $banks $queues] {
  $inst setPlacementStatus LOCKED
}
if {$north_end > $core_right || $south_end + $pin_channel > $core_right} {
  utl::error FLW 903 "macro rows end at $north_end and $south_end um, past the core edge $core_right"
}
utl::info FLW 904 [format "macro rows end at %.2f um (north) and %.2f um (south)" $north_end $south_end]

source [file join [file dirname [info script]] pins.tcl]
