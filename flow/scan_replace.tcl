set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# every flop becomes the scan flop of the same drive and threshold. Both keep their state on
# QN with the same polarity, but the scan flop has more pins, so it is made anew under the old
# name rather than swapped.
set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive threshold]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${threshold}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 910 "no scan flop for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr replaced
}

# clock gates take their test enable from scan_en. The tie cells that held them low go.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set tie_net [$test_enable getNet]
  $test_enable disconnect
  $test_enable connect $scan_enable
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  incr gates
}

# any other register would stay out of the chains.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {![regexp {^(SDFH|ICG)} [$master getName]]} {
    utl::error FLW 911 "[$inst getName] ([$master getName]) has no scan replacement"
  }
}
utl::info FLW 912 "$replaced flops replaced by scan flops, $gates clock gates on scan_en"
