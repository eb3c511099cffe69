lassign $argv log_dir report_dir
set faults {}

proc read_file {name} {
  global faults
  if {![file readable $name]} {
    lappend faults "missing $name"
    return ""
  }
  set channel [open $name]
  set text [read $channel]
  close $channel
  return $text
}

# constraints that match nothing, in every stage that read the SDC
set logs [lsort [glob -nocomplain -directory $log_dir {[123]_*.log}]]
if {[llength $logs] < 5} {
  lappend faults "only [llength $logs] flow logs in $log_dir"
}
foreach log $logs {
  foreach line [split [read_file $log] \n] {
    if {[regexp {\[(WARNING|ERROR) STA-\d+\] ([a-z ]+ '[^']*' not found|no valid objects)} $line]} {
      lappend faults "[file tail $log]: $line"
    }
  }
}

# unconstrained endpoints after the chains are stitched
set text [read_file $report_dir/3_3_check_setup.rpt]
if {[regexp {There (are|is) (\d+) unconstrained endpoints?} $text -> verb count]} {
  lappend faults "$count unconstrained endpoints (3_3_check_setup.rpt)"
}

# macros
set text [read_file $report_dir/3_3_macros.rpt]
foreach line [split $text \n] {
  if {[string match "illegal macro*" $line]} {
    lappend faults $line
  }
}
if {[regexp -all {legal macro} $text] != 21} {
  lappend faults "3_3_macros.rpt lists [regexp -all {legal macro} $text] of 21 macros"
}

# supplies
set text [read_file $report_dir/2_4_supplies.rpt]
foreach line [split $text \n] {
  if {[string match "unconnected supply*" $line]} {
    lappend faults $line
  }
}
foreach net_name {VDD VSS} {
  if {![string match "*$net_name grid connected*" $text]} {
    lappend faults "no connectivity result for $net_name"
  }
}

foreach fault $faults {
  puts "FAIL $fault"
}
if {[llength $faults]} {
  puts "flow check: [llength $faults] faults"
  exit 1
}
puts "flow check: no unconstrained endpoint, no unmatched constraint, macros legal, supplies connected"
