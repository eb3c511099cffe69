foreach name {VIEWS_DB VIEWS_LIBS VIEWS_SPEF VIEWS_MODE_SDC VIEWS_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "error: $name is not set"
    exit 1
  }
}

# the mode's constraints with the tree built, written out resolved, so that the port delays taken
# from the mean clock arrival stand as numbers and the file needs no helper script
read_db $::env(VIEWS_DB)
foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }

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
