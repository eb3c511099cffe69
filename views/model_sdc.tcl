lassign $argv source_sdc model_sdc

set file [open $source_sdc]
set text [read $file]
close $file

# write_timing_model adds the clock port's driving cell to every arc, which the top would then
# count twice, so the clock is left undriven.
set lines {}
set replaced 0
foreach line [split $text \n] {
  if {[string match "set_driving_cell *" $line]} {
    if {![regsub {\[all_inputs\]} $line {[all_inputs -no_clocks]} line]} {
      puts stderr "error: cannot tell whether this driving cell reaches the clock: $line"
      exit 1
    }
    incr replaced
  }
  lappend lines $line
}
if {!$replaced} {
  puts stderr "error: $source_sdc has no set_driving_cell on \[all_inputs\]"
  exit 1
}

set file [open $model_sdc w]
puts -nonewline $file [join $lines \n]
close $file
