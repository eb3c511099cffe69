# the late-kit ECO's handling of DRT-1231, as the frozen flow's route_eco.tcl handles it inline
# (that script stays as it was signed off).
# The router stops with DRT-1231 when it finds no access point on the pin of a net that it was not
# asked to route, and names the pins in the log only. One stop can name several pins, one a
# worker. The instances of every such pin in the log, each once.
proc access_point_failures {block log_file} {
  set log [open $log_file]
  set text [read $log]
  close $log
  set insts [dict create]
  foreach {-> pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set inst_name [regsub {/[^/]+$} $pin_name ""]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    if {$inst ne "NULL"} {
      dict set insts [$inst getName] $inst
    }
  }
  return [dict values $insts]
}

# every wire of the instance's signal nets, so that the router gives its pins access points again
proc remove_instance_wires {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
