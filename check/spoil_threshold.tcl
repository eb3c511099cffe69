read_db $::env(CHECKED_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# cells to SLVT until 40% of them are, one sequential cell among them
set cells [lmap inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set inst
}]
set wanted [expr {int(0.40 * [llength $cells])}]
set slvt [llength [lmap inst $cells {
  if {![string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} continue
  set inst
}]]
set sequential_swapped 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {![regexp {^(\w+)_ASAP7_75t_(L|R)$} $name -> function]} continue
  set sequential [[$inst getMaster] isSequential]
  if {$sequential ? $sequential_swapped : $slvt >= $wanted} continue
  set master [$db findMaster ${function}_ASAP7_75t_SL]
  if {$master eq "NULL" || ![$inst swapMaster $master]} continue
  if {$sequential} {
    set sequential_swapped 1
  } else {
    incr slvt
  }
}
utl::info CHK 1 "$slvt of [llength $cells] cells and $sequential_swapped sequential cell now SLVT"
write_db $::env(SPOILED_DB)
