# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# M8 runs parallel to M6, so it is joined to the M5 straps by via stacks. Its straps lie in the
# 4.7 um gaps between the M6 pairs (0.513 to 1.185 um in every 5.4), where the M6 landing of a
# stack meets no strap of the other net. M7 carries only the landings.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 2.75
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# cut pitches keep the V6, V7 and V8 arrays at the spacing of the rule deck, which the default
# arrays break.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid
# the M5 straps of the core grid run across the macros and take their M4 supply pins.
define_pdn_grid -name macros -voltage_domains CORE -macro -halo {1.0 1.0 1.0 1.0} \
  -cells {fakeram_256x64 fakeregfile_128x64}
add_pdn_connect -grid macros -layers {M4 M5}
