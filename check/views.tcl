set failures 0
proc verdict {passed text} {
  if {$passed} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

proc give_up {message} {
  puts "error: $message"
  puts "VIEWS FAIL"
  exit 1
}

foreach name {VIEWS_CHECKED PYTHON_EXE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { give_up "$name is not set" }
}
set folder $::env(VIEWS_CHECKED)

# a few names of a list, for a message
proc sample {items} {
  if {![llength $items]} { return "" }
  return ": [join [lrange $items 0 4] {, }]"
}
set top vcr

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# presence
set views [list $top.gds $top.lef ${top}_ss.lib ${top}_ff.lib $top.v ${top}_ss.spef ${top}_ff.spef \
  ${top}_func.sdc ${top}_shift.sdc ${top}_capture.sdc]
set present {}
foreach view $views {
  set path [file join $folder $view]
  if {![file exists $path]} {
    verdict 0 "$view is missing"
  } elseif {[file size $path] == 0} {
    verdict 0 "$view is empty"
  } else {
    verdict 1 "$view is there, [file size $path] bytes"
    lappend present $view
  }
}

# top cell of the layout
if {"$top.gds" in $present} {
  set script {import sys, klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
print(" ".join(cell.name for cell in layout.top_cells()))}
  if {[catch {exec $::env(PYTHON_EXE) -c $script [file join $folder $top.gds] 2>@1} result]} {
    verdict 0 "$top.gds could not be read: [lindex [split $result \n] end]"
  } else {
    verdict [expr {[string trim $result] eq $top}] "$top.gds has the top cell(s) '[string trim $result]'"
  }
}

# netlist ports
set ports {}
if {"$top.v" in $present} {
  set module ""
  set modules {}
  foreach line [split [read_text [file join $folder $top.v]] \n] {
    if {[regexp {^\s*module\s+(\S+?)\s*[(;]} $line -> module]} {
      lappend modules $module
    } elseif {[regexp {^\s*endmodule} $line]} {
      set module ""
    } elseif {$module eq $top
              && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction msb lsb name]} {
      if {$msb eq ""} {
        dict set ports $name $direction
      } else {
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
          dict set ports "$name\[$bit\]" $direction
        }
      }
    }
  }
  verdict [expr {$top in $modules}] "$top.v defines the modules [join $modules {, }]"
  verdict [expr {[dict size $ports] > 0}] "$top.v declares [dict size $ports] port bits on $top"
}

# compares the pins of a view with the netlist's ports. pins is a dictionary of name and
# direction, and an empty direction is left unchecked.
proc match_ports {view pins} {
  set missing {}
  set extra {}
  set turned {}
  dict for {name direction} $::ports {
    if {![dict exists $pins $name]} {
      lappend missing $name
    } elseif {[dict get $pins $name] ne "" && [dict get $pins $name] ne $direction} {
      lappend turned "$name ([dict get $pins $name], netlist $direction)"
    }
  }
  dict for {name direction} $pins {
    if {![dict exists $::ports $name]} { lappend extra $name }
  }
  verdict [expr {![llength $missing]}] "$view lacks [llength $missing] ports of the netlist[sample $missing]"
  verdict [expr {![llength $extra]}] "$view has [llength $extra] signal pins not in the netlist[sample $extra]"
  verdict [expr {![llength $turned]}] "$view has [llength $turned] pins with another direction[sample $turned]"
}

# abstract
if {"$top.lef" in $present} {
  set macros {}
  set pins {}
  set supplies {}
  set pin ""
  foreach line [split [read_text [file join $folder $top.lef]] \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO { lappend macros [lindex $words 1] }
      PIN {
        set pin [lindex $words 1]
        dict set pins $pin ""
      }
      DIRECTION {
        if {$pin ne ""} { dict set pins $pin [string tolower [lindex $words 1]] }
      }
      USE {
        if {$pin ne "" && [lindex $words 1] in {POWER GROUND}} { dict set supplies $pin [lindex $words 1] }
      }
      END {
        if {[lindex $words 1] eq $pin} { set pin "" }
      }
    }
  }
  verdict [expr {$macros eq $top}] "$top.lef holds the macros [join $macros {, }]"
  verdict [expr {[lsort [dict values $supplies]] eq {GROUND POWER}}] \
    "$top.lef has the supply pins [join [dict keys $supplies] {, }]"
  if {[dict size $ports]} {
    match_ports $top.lef [dict remove $pins {*}[dict keys $supplies]]
  }
}

# timing models. The models list the supply pins as inputs, so the abstract's supply pins are
# left out of the comparison.
foreach view [list ${top}_ss.lib ${top}_ff.lib] {
  if {$view ni $present} continue
  set cells {}
  set pins {}
  set pin ""
  foreach line [split [read_text [file join $folder $view]] \n] {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
      lappend cells $cell
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      dict set pins $pin ""
    } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)\s*;} $line -> direction]} {
      dict set pins $pin $direction
      set pin ""
    }
  }
  verdict [expr {$cells eq $top}] "$view holds the cells [join $cells {, }]"
  if {[dict size $ports] && [info exists supplies]} {
    match_ports $view [dict remove $pins {*}[dict keys $supplies]]
  }
}

# parasitics
foreach view [list ${top}_ss.spef ${top}_ff.spef] {
  if {$view ni $present} continue
  set file [open [file join $folder $view]]
  set design ""
  for {set count 0} {$count < 20 && [gets $file line] >= 0} {incr count} {
    regexp {^\*DESIGN\s+"([^"]+)"} $line -> design
  }
  close $file
  verdict [expr {$design eq $top}] "$view is extracted from the design '$design'"
}

# constraints
foreach view [list ${top}_func.sdc ${top}_shift.sdc ${top}_capture.sdc] {
  if {$view ni $present} continue
  set text [read_text [file join $folder $view]]
  verdict [regexp -line "^current_design $top\$" $text] "$view names the current design $top"
  verdict [regexp -line {^create_clock } $text] "$view creates a clock"
  verdict [expr {![regexp -line {^\s*source } $text]}] "$view stands alone, with no script sourced"
}

if {$failures} {
  puts "views in $folder: $failures checks failed"
  puts "VIEWS FAIL"
  exit 1
}
puts "views in $folder: every check passed"
puts "VIEWS PASS"
