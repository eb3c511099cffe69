read_db $::env(CLOCK_DB)
foreach lib $::env(CLOCK_LIBS) { read_liberty $lib }
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# four scoreboard flops of one leaf net behind six more buffers
set scoreboard {}
foreach pin [all_registers -clock_pins] {
  if {[string match u_order.* [get_full_name $pin]]} { lappend scoreboard [list [get_full_name $pin] $pin] }
}
if {![llength $scoreboard]} { error "no scoreboard flop found" }
set leaf [[lindex [lsort -index 0 $scoreboard] 0 1] net]
set late {}
foreach entry [lsort -index 0 $scoreboard] {
  if {[[lindex $entry 1] net] eq $leaf} { lappend late [lindex $entry 1] }
}
set late [lrange $late 0 3]
lassign [[sta::sta_to_db_inst [[lindex $late 0] instance]] getLocation] x y
set net $leaf
for {set stage 0} {$stage < 6} {incr stage} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name $net] -load_pins $late \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
    -buffer_name spoiled_delay_$stage -net_name spoiled_delay_$stage
  set net [[lindex $late 0] net]
}
foreach pin $late { puts "delayed [get_full_name $pin]" }

# the macro nearest the clk pin onto the trunk, the output of the buffer at the pin
set root ""
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set root [[[$iterm getInst] findITerm Y] getNet]
    lassign [[$iterm getInst] getLocation] root_x root_y
  }
}
if {$root eq ""} { error "no buffer on the clk pin" }
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    lappend macros [list [$inst getName] $inst [expr {abs($x - $root_x) + abs($y - $root_y)}]]
  }
}
if {![llength $macros]} { error "no macro found" }
lassign [lindex [lsort -integer -index 2 $macros] 0] name macro
set clock_pins {}
foreach iterm [$macro getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { lappend clock_pins [[$iterm getMTerm] getName] }
}
foreach pin $clock_pins {
  set iterm [$macro findITerm $pin]
  $iterm disconnect
  $iterm connect $root
  puts "moved [string map {\\ {}} $name]/$pin to [$root getName]"
}

write_db $::env(SPOILED_DB)
