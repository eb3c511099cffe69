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
