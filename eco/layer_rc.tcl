source [file join [file dirname [file normalize [info script]]] .. flow layer_rc.tcl]

# late kit: wire capacitance 12% up on M1 to M7, resistance and M8, M9 as before. The values
# set above are read back and scaled, so the platform's numbers are not copied here.
set capacitance_scale 1.12
set scene [lindex [sta::scenes] 0]
set per_um [sta::distance_ui_sta 1.0]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set resistance [sta::resistance_sta_ui [expr {[est::layer_resistance $layer $scene] * $per_um}]]
  set capacitance [sta::capacitance_sta_ui [expr {[est::layer_capacitance $layer $scene] * $per_um}]]
  set_layer_rc -layer $layer_name -resistance $resistance -capacitance [expr {$capacitance * $capacitance_scale}]
}

# the average wires of the estimates lie on the same layers
foreach kind {signal clk} {
  set resistance [sta::resistance_sta_ui [expr {[est::wire_${kind}_resistance $scene] * $per_um}]]
  set capacitance [sta::capacitance_sta_ui [expr {[est::wire_${kind}_capacitance $scene] * $per_um}]]
  set_wire_rc -[string map {clk clock} $kind] -resistance $resistance \
    -capacitance [expr {$capacitance * $capacitance_scale}]
}
