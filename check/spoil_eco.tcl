read_db $::env(CHECKED_DB)
set block [ord::get_db_block]
set db [ord::get_db]

set replacements {}
set banned_file [open $::env(BANNED_CELLS)]
foreach line [split [string trim [read $banned_file]] \n] {
  lassign $line cell rule family replacement
  dict set replacements $replacement $cell
}
close $banned_file

# one cell turned into the banned cell that it replaces
set restored ""
set restored_inst ""
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $replacements $name]} continue
  set banned_master [$db findMaster [dict get $replacements $name]]
  if {$banned_master ne "NULL" && [$inst swapMaster $banned_master]} {
    set restored "[$inst getName] ([$banned_master getName])"
    set restored_inst $inst
    break
  }
}

# 6.5% of the standard cells from RVT to LVT, of the same footprint
set cells [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set inst
}]
set wanted [expr {int(ceil(0.065 * [llength $cells]))}]
set resized 0
foreach inst $cells {
  if {$resized >= $wanted} break
  if {$inst eq $restored_inst} continue
  if {![regexp {^(\w+)_ASAP7_75t_R$} [[$inst getMaster] getName] -> function]} continue
  set master [$db findMaster ${function}_ASAP7_75t_L]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr resized
  }
}
puts "spoil: banned cell restored on $restored, $resized of [llength $cells] cells resized"
write_db $::env(SPOILED_DB)
