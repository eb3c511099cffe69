set threshold_tags {LVT L RVT R SLVT SL}
foreach {tag suffix} $threshold_tags {
  set files [lsort [glob -nocomplain $::env(LIBERTY_DIR)/asap7sc7p5t_*_${tag}_SS_*]]
  if {![llength $files]} {
    puts "banned_cells: no $tag Liberty in $::env(LIBERTY_DIR)"
    exit 1
  }
  foreach file $files {
    read_liberty $file
  }
}
set dont_use $::env(FLOW_DONT_USE)

# cells by class
# a cell with a setup or hold check is sequential: flops, scan flops, latches and clock gates.
# Buffers and inverters are those whose Liberty function is A or !A.
set sequential {}
set families {}
set unread {}
foreach cell [get_lib_cells */*_ASAP7_75t_*] {
  set name [get_name $cell]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> threshold]} continue
  set roles [lmap arc_set [$cell timing_arc_sets] {$arc_set role}]
  if {"setup" in $roles || "hold" in $roles} {
    dict set sequential $name $threshold
    continue
  }
  if {[get_property $cell is_buffer]} {
    set kind buffer
  } elseif {[get_property $cell is_inverter]} {
    set kind inverter
  } else {
    continue
  }
  if {![regexp {^([A-Z0-9]+?)x([0-9]*)(p([0-9]+))?([a-z]*)_ASAP7_75t_} $name -> stem whole - fraction]} {
    lappend unread $name
    continue
  }
  set drive [expr {($whole eq "" ? 0 : $whole) + ($fraction eq "" ? 0 : "0.$fraction")}]
  dict lappend families "${stem}_$threshold" [list $drive $name $kind $threshold]
}
if {[llength $unread]} {
  puts "banned_cells: buffers or inverters with no drive in their name: $unread"
  exit 1
}
if {![dict size $sequential] || ![dict size $families]} {
  puts "banned_cells: no sequential cell or no buffer family found"
  exit 1
}

proc allowed {name} {
  global banned dont_use
  if {[dict exists $banned $name]} {
    return 0
  }
  foreach pattern $dont_use {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

# banned cells
set banned {}
dict for {name threshold} $sequential {
  if {$threshold eq "SL"} {
    dict set banned $name [list slvt_sequential [regsub {_ASAP7_75t_SL$} $name {}]]
  }
}
dict for {family members} $families {
  set members [lsort -real -index 0 $members]
  set smallest [lindex $members 0 0]
  foreach member $members {
    lassign $member drive name
    if {$drive == $smallest} {
      dict set banned $name [list smallest_drive $family]
    }
  }
}

# replacements
# a sequential cell keeps its drive in LVT, or else in RVT. A buffer or inverter takes the next
# allowed drive of its family, or the smallest allowed one of its kind and threshold above it.
set all_drives [concat {*}[dict values $families]]
set lines {}
dict for {name entry} [lsort -stride 2 -index 0 $banned] {
  lassign $entry rule family
  set replacement none
  if {$rule eq "slvt_sequential"} {
    foreach threshold {L R} {
      if {[dict exists $sequential ${family}_ASAP7_75t_$threshold] && [allowed ${family}_ASAP7_75t_$threshold]} {
        set replacement ${family}_ASAP7_75t_$threshold
        break
      }
    }
  } else {
    set member [lsearch -inline -index 1 [dict get $families $family] $name]
    lassign $member drive - kind threshold
    foreach candidate [lsort -real -index 0 [dict get $families $family]] {
      if {[lindex $candidate 0] > $drive && [allowed [lindex $candidate 1]]} {
        set replacement [lindex $candidate 1]
        break
      }
    }
    if {$replacement eq "none"} {
      foreach candidate [lsort -real -index 0 $all_drives] {
        lassign $candidate other_drive other_name other_kind other_threshold
        if {$other_kind eq $kind && $other_threshold eq $threshold && $other_drive > $drive && [allowed $other_name]} {
          set replacement $other_name
          break
        }
      }
    }
  }
  lappend lines "$name $rule $family $replacement"
}

set output [open $::env(BANNED_CELLS).new w]
puts $output [join $lines \n]
close $output
file rename -force $::env(BANNED_CELLS).new $::env(BANNED_CELLS)
set counts {}
foreach line $lines {
  dict incr counts [lindex $line 1]
}
puts "banned_cells: [llength $lines] cells ($counts) in $::env(BANNED_CELLS)"
