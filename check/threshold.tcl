set checked $::env(CHECKED_DB)
if {![file readable $checked]} {
  puts "FAIL input: $checked is missing"
  puts "THRESHOLD FAIL"
  exit 1
}
set db [odb::dbDatabase_create]
odb::read_db $db $checked
set block [[$db getChip] getBlock]

# standard cells by threshold voltage, without well taps, fillers and decaps
set counts {L 0 R 0 SL 0}
set total 0
set unknown {}
set sequential {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  set name [$master getName]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> threshold]} {
    lappend unknown $name
    continue
  }
  dict incr counts $threshold
  incr total
  if {$threshold eq "SL" && ([regexp {^(DFF|SDF|ICG|DHL|DLL)} $name] || [$master isSequential])} {
    lappend sequential "[$inst getName] ($name)"
  }
}

set failures 0
proc result {rule passed detail} {
  global failures
  puts "[expr {$passed ? {PASS} : {FAIL}}] $rule: $detail"
  if {!$passed} {
    incr failures
  }
}

set share_limit 35.0
set slvt [dict get $counts SL]
set share [expr {$total ? 100.0 * $slvt / $total : 100.0}]
result slvt_share [expr {$total > 0 && [llength $unknown] == 0 && $share <= $share_limit}] \
  [format "%.1f%% of %d standard cells are SLVT (%d), limit %.0f%%" $share $total $slvt $share_limit]
puts [format "note: %d LVT (%.1f%%) and %d RVT (%.1f%%), tie cells included" \
  [dict get $counts L] [expr {100.0 * [dict get $counts L] / max($total, 1)}] \
  [dict get $counts R] [expr {100.0 * [dict get $counts R] / max($total, 1)}]]
if {[llength $unknown]} {
  puts "note: [llength $unknown] cells of no known threshold, first [lindex $unknown 0]"
}
result slvt_sequential [expr {[llength $sequential] == 0}] \
  [format "%d SLVT flops, latches and clock gates%s, limit 0" [llength $sequential] \
    [expr {[llength $sequential] ? ", first [lindex $sequential 0]" : ""}]]

if {$failures} {
  puts "THRESHOLD FAIL"
  exit 1
}
puts "THRESHOLD PASS"
