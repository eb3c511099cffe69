read_db $::env(PICTURE_DB)
write_def $::env(PICTURE_DEF)

if {[info exists ::env(PICTURE_CLOCK_NETS)]} {
  set names [open $::env(PICTURE_CLOCK_NETS) w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      puts $names [$net getName]
    }
  }
  close $names
}
