# Functional setup guard for hold repair.
#
# A hold session sees up to 6 ns of setup slack in the test modes, and its repair may put hold
# buffers on a path that the functional mode needs at full speed. The functional setup session
# therefore lists the load pins of the worst path to every endpoint within 100 ps of failing setup
# at SS, and a hold session takes out again every buffer of its own that feeds one of those pins,
# splicing its loads back onto its input net. One hold buffer adds up to 40 ps at SS (BUFx2) and the
# repair strings up to three on an input port, hence 100 ps. Marking the nets dont-touch does not
# stop the hold repair, so the buffers are taken out after it.

set ::setup_guard_ps 100

proc setup_guard_is_func {} {
  return [string match *vcr_func.sdc $::env(MODE_SDC)]
}

# the load pins (instance/pin, or an output port's name) on the worst path to every endpoint within
# the guard, one a line
proc setup_guard_write {file} {
  set block [ord::get_db_block]
  set names [dict create]
  set endpoints 0
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $::setup_guard_ps] {
    incr endpoints
    foreach pin [[$path path] pins] {
      if {$pin eq "NULL" || $pin eq ""} continue
      set name [get_full_name $pin]
      set iterm [$block findITerm $name]
      if {$iterm ne "NULL"} {
        if {[$iterm isInputSignal]} {
          dict set names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
        }
        continue
      }
      set bterm [$block findBTerm $name]
      if {$bterm ne "NULL" && [$bterm getIoType] eq "OUTPUT"} {
        dict set names [$bterm getName] 1
      }
    }
  }
  set out [open $file.new w]
  foreach name [dict keys $names] {
    puts $out $name
  }
  close $out
  file rename -force $file.new $file
  puts "setup_guard: [dict size $names] load pins on $endpoints endpoints within $::setup_guard_ps ps of failing setup"
}

proc setup_guard_read {file} {
  if {![file exists $file]} {
    error "setup_guard: $file is missing; the functional setup session writes it before any test-mode hold session"
  }
  set pins [dict create]
  set in [open $file]
  foreach name [split [string trim [read $in]] "\n"] {
    if {$name ne ""} {
      dict set pins $name 1
    }
  }
  close $in
  return $pins
}

# takes out every buffer not in the dict $existing that feeds a listed pin, until none is left
# (a chain of hold buffers comes out from its end), and returns how many it took out
proc setup_guard_undo {file existing} {
  set pins [setup_guard_read $file]
  set block [ord::get_db_block]
  set removed 0
  while 1 {
    set again 0
    foreach inst [$block getInsts] {
      if {[dict exists $existing [$inst getName]]} continue
      set a [$inst findITerm A]
      set y [$inst findITerm Y]
      if {$a eq "NULL" || $y eq "NULL" || [llength [$inst getITerms]] > 4} continue
      set in [$a getNet]
      set out [$y getNet]
      if {$in eq "NULL" || $out eq "NULL"} continue
      set feeds 0
      foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal] &&
            [dict exists $pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} {
          set feeds 1
        }
      }
      foreach bterm [$out getBTerms] {
        if {[dict exists $pins [$bterm getName]]} {
          set feeds 1
        }
      }
      if {!$feeds} continue
      foreach iterm [$out getITerms] {
        if {$iterm ne $y} {
          $iterm disconnect
          $iterm connect $in
        }
      }
      foreach bterm [$out getBTerms] {
        $bterm disconnect
        $bterm connect $in
      }
      $a disconnect
      $y disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr removed
      set again 1
    }
    if {!$again} break
  }
  puts "setup_guard: $removed buffers taken out again in front of the functional mode's near-critical pins"
  return $removed
}
