foreach name {VIEWS_DB VIEWS_CORNER VIEWS_LIBS VIEWS_SDC VIEWS_RULES VIEWS_LAYER_RC VIEWS_SPEF VIEWS_LIB} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "error: $name is not set"
    exit 1
  }
}
foreach file [list $::env(VIEWS_DB) $::env(VIEWS_SDC) $::env(VIEWS_RULES) $::env(VIEWS_LAYER_RC) {*}$::env(VIEWS_LIBS)] {
  if {![file readable $file]} {
    puts "error: cannot read $file"
    exit 1
  }
}
set corner $::env(VIEWS_CORNER)

# design at one corner
read_db $::env(VIEWS_DB)
foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }

# extraction as in the flow's final report, with the via resistances of the layer RC script
source $::env(VIEWS_LAYER_RC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $::env(VIEWS_SPEF)
read_spef $::env(VIEWS_SPEF)

# functional mode with the tree built
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name vcr_$corner -cell_name vcr $::env(VIEWS_LIB)
puts "timing model at $corner written"
