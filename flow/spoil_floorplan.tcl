read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# ingress pin on the east edge
place_pin -pin_name ig_valid -layer M4 -location [list [expr {[$die xMax] / $dbu}] 75.0] \
  -pin_size {0.2 0.024} -force_to_die_boundary

# bank turned upside down
set bank [$block findInst {u_ftable.bank_gen\[0\].u_bank.u_macro}]
$bank setPlacementStatus PLACED
$bank setOrient MX
$bank setPlacementStatus LOCKED

# chain cut at its third flop
set cut 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [incr cut] == 3} {
    [$inst findITerm SI] disconnect
    break
  }
}

write_db $::env(SPOILED_DB)
