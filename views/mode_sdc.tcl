foreach name {VIEWS_DB VIEWS_LIBS VIEWS_SPEF VIEWS_MODE_SDC VIEWS_OUT VIEWS_WORK} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "error: $name is not set"
    exit 1
  }
}

# the mode's constraints with the tree built, written out resolved, so that the port delays taken
# from the mean clock arrival stand as numbers and the file needs no helper script
read_db $::env(VIEWS_DB)

# OpenSTA passes no clock through an ICG whose SE is held at 1, as in shift mode, so the
# registers behind clock gates would drop out of the mean arrival. Sign-off drops the arc's
# condition, and so does a run-time copy of each library that has it.
set condition {when : "(ENA) + (!ENA * SE)";}
foreach lib $::env(VIEWS_LIBS) {
  if {[string match *.gz $lib]} {
    read_liberty $lib
    continue
  }
  set file [open $lib]
  set text [read $file]
  close $file
  if {[string first $condition $text] < 0} {
    read_liberty $lib
    continue
  }
  set copy [file join $::env(VIEWS_WORK) [file tail $lib]]
  set file [open $copy w]
  puts -nonewline $file [string map [list $condition ""] $text]
  close $file
  read_liberty $copy
}

# The reference register is chosen when the constraints are read, so the extracted wires come
# first, as in sign-off. Otherwise the choice is made without the tree's wires.
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 3 $::env(VIEWS_OUT).body

set body [open $::env(VIEWS_OUT).body]
set text [read $body]
close $body
file delete $::env(VIEWS_OUT).body
set file [open $::env(VIEWS_OUT) w]
if {![regexp -line {^current_design } $text]} {
  puts $file "current_design vcr"
}
puts -nonewline $file $text
close $file
puts "constraints of [file tail $::env(VIEWS_MODE_SDC)] written"
