foreach name {VIEWS_DB VIEWS_LEF} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "error: $name is not set"
    exit 1
  }
}

read_db $::env(VIEWS_DB)

# every routing layer that the block uses is blocked whole, since signals run on M1 to M7 all
# over the core and the top should only reach the pins
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
