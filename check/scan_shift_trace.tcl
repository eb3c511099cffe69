suppress_message ORD 2011
foreach lef $::env(SCAN_LEFS) {
  read_lef $lef
}
read_verilog $::env(SCAN_NETLIST)
link_design vcr
set block [ord::get_db_block]
set chain_count 16

# scan loads of a net, through buffers and inverters, each with the inversions on its way
proc scan_loads {net} {
  set found {}
  set pending [list $net 0]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list $bterm $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDF* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list $iterm $inverted]
        continue
      }
      if {[regexp {^(BUF|HB|INV|CKINV)} $master_name -> kind]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet] [expr {$inverted ^ [string match *INV $kind]}]
          }
        }
      }
    }
  }
  return $found
}

set trace [open $::env(SCAN_TRACE) w]
set flops 0
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    incr flops
  }
}
puts $trace "flops $flops"

# each SDFH stores its scan input inverted on QN
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set inverting 0
  set visited {}
  while 1 {
    if {$net eq "NULL"} {
      puts "trace: chain $chain is open after $length flops"
      set length -1
      break
    }
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      puts "trace: chain $chain has [llength $loads] scan loads after $length flops"
      set length -1
      break
    }
    lassign [lindex $loads 0] load inverted
    set inverting [expr {$inverting ^ $inverted}]
    if {[string match *dbBTerm* $load]} {
      if {[$load getName] ne "scan_out\[$chain\]"} {
        puts "trace: chain $chain ends on [$load getName]"
        set length -1
      }
      break
    }
    set flop [$load getInst]
    if {[dict exists $visited $flop]} {
      puts "trace: chain $chain loops at [$flop getName]"
      set length -1
      break
    }
    dict set visited $flop 1
    incr length
    set inverting [expr {!$inverting}]
    set net [[$flop findITerm QN] getNet]
  }
  puts $trace "chain $chain $length $inverting"
}
close $trace
