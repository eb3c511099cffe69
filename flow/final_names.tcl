# a SPEF reader takes name:index for a pin of the instance of that name, so a net named like an
# instance loses its parasitics there. Such nets take a suffix before the final database is written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new_name "${name}_net"
  while {[$block findNet $new_name] ne "NULL"} {
    append new_name _
  }
  $net rename $new_name
  incr renamed
}
utl::info FLW 950 "$renamed nets named like an instance renamed"

# nothing is repaired after this point, and global_connect leaves fixed instances alone, which left
# the scan_en tree's supply pins on no net. The fixes are lifted before the final connection.
set lifted 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    incr lifted
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}
utl::info FLW 951 "$lifted fixed instances released for the final supply connection"

