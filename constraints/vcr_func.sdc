set core_period 941.176

# core clock
create_clock -name clk_core -period $core_period [get_ports clk]

# the control clock is the divider flop seen through the test clock mux. It is defined on the
# mux output, a leaf pin of the flat netlist, so that the tree starts below it.
create_generated_clock -name clk_ctrl -source [get_ports clk] -divide_by 2 \
  [get_pins u_clkrst.u_clock_mux.u_mux/Y]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode holds the test controls low, which selects the divider at the clock mux and
# leaves the synchronized resets active.
set_case_analysis 0 [get_ports test_mode]

# functional mode keeps every scan flop and clock gate on its functional input.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the macros have a typical view only, so their delays carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ctrl_outside [at_mean_arrival clk_ctrl]

# ingress
set ingress_inputs [get_ports {ig_valid ig_hdr[*] ig_sb[*]}]
set_input_delay {*}$core_outside -max 376 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 470 [get_ports {ig_ready ig_stop[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {ig_ready ig_stop[*]}]

# egress
set egress_inputs [get_ports {eg_ready eg_credit[*]}]
set_input_delay {*}$core_outside -max 424 $egress_inputs
set_input_delay {*}$core_outside -min 0 $egress_inputs
set egress_outputs [get_ports {eg_valid eg_hdr[*] eg_sb[*] eg_vc[*]}]
set_output_delay {*}$core_outside -max 470 $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs

# control phase
set_output_delay {*}$core_outside -max 470 [get_ports ctrl_phase]
set_output_delay {*}$core_outside -min 0 [get_ports ctrl_phase]

# AXI4-Lite and interrupt
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports {s_axi_* irq} -filter "direction == output"]
set_input_delay {*}$ctrl_outside -max 940 $axi_inputs
set_input_delay {*}$ctrl_outside -min 0 $axi_inputs
set_output_delay {*}$ctrl_outside -max 940 $axi_outputs
set_output_delay {*}$ctrl_outside -min 0 $axi_outputs

# scan ports
set_input_delay {*}$core_outside -max 470 [get_ports scan_in[*]]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$core_outside -max 470 [get_ports scan_out[*]]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out[*]]

# both resets are asynchronous at the pins and are synchronized inside, each by its own
# three-flop synchronizer. Their paths into the first stages are bounded to one core period
# and carry no hold check. The zero input delay only starts the paths at the pins.
set reset_ports [get_ports {rst_n ctrl_rst_n}]
set reset_first_stages [get_pins {u_clkrst.*rst*sync.stage[0]*/D}]
set_input_delay -clock clk_core 0 $reset_ports
set_max_delay $core_period -ignore_clock_latency -from $reset_ports -to $reset_first_stages
set_false_path -hold -from $reset_ports -to $reset_first_stages
