# usage: tclsh eco/scale_rcx.tcl KIT_RULES SCALED_RULES
lassign $argv kit_rules scaled_rules
set capacitance_scale 1.12
set scaled_metals {1 2 3 4 5 6 7}

# every table line is: spacing, coupling capacitance, fringe capacitance, resistance. The
# resistance tables (RESOVER) hold spacings in their first and third fields, so they are copied
# as they are.
set input [open $kit_rules]
set output [open $scaled_rules.new w]
set metal 0
set table ""
set in_dist 0
set scaled 0
set copied 0
set number {^-?[0-9.]+(e[-+]?[0-9]+)?$}
while {[gets $input line] >= 0} {
  if {[regexp {^Metal ([0-9]+) ([A-Z]+)} $line -> metal table]} {
    set in_dist 0
  } elseif {[string match "DIST count*" $line]} {
    set in_dist 1
  } elseif {$line eq "END DIST"} {
    set in_dist 0
  } elseif {$in_dist} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 4 || [llength [lsearch -all -not -regexp $fields $number]]} {
      puts stderr "scale_rcx: unread table line in Metal $metal $table: $line"
      exit 1
    }
    if {$metal in $scaled_metals && $table ne "RESOVER"} {
      lassign $fields spacing coupling fringe resistance
      set line [format "%s %.6g %.6g %s" $spacing [expr {$coupling * $capacitance_scale}] \
        [expr {$fringe * $capacitance_scale}] $resistance]
      incr scaled
    } else {
      incr copied
    }
  }
  puts $output $line
}
close $input
close $output

if {$scaled == 0 || $copied == 0} {
  puts stderr "scale_rcx: $scaled lines scaled and $copied copied, the rules file was not read"
  file delete $scaled_rules.new
  exit 1
}
file rename -force $scaled_rules.new $scaled_rules
puts "scale_rcx: capacitance times $capacitance_scale on $scaled table lines of M1 to M7, $copied lines copied"
