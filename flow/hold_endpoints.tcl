# hold delay in front of single endpoints
# repair_timing -hold buffers the driver's net, which on a shared net slows every load behind it.
# Where that is not wanted (a near-critical functional path, or a routed database), each endpoint
# below the margin gets a delay buffer of its own in front of its pin, placed beside it, up to
# three in a row. Endpoints on the near-critical list are left and reported, since a buffer in
# front of them would cost setup.

proc hold_endpoint_buffers {margin cell_name critical prefix report} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell_name]
  if {$master eq "NULL"} {
    error "hold_endpoints: no master $cell_name"
  }
  set added 0
  set left {}
  foreach round {1 2 3} {
    set round_added 0
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
      set iterm [sta::sta_to_db_pin [$path pin]]
      set slack [format %.1f [expr {[$path slack] * 1e12}]]
      if {$iterm eq "NULL"} {
        dict set left [get_full_name [$path pin]] "$slack ps, an output port"
        continue
      }
      set inst [$iterm getInst]
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $critical $pin_name]} {
        dict set left $pin_name "$slack ps, near-critical in setup"
        continue
      }
      set name ${prefix}_$added
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      [$buffer findITerm A] connect $old
      [$buffer findITerm Y] connect $net
      puts $report "hold endpoint $pin_name ($slack ps): $name in front of it"
      incr added
      incr round_added
    }
    if {!$round_added} break
  }
  dict for {pin reason} $left {
    puts $report "hold endpoint $pin left below the margin: $reason"
  }
  return $added
}
