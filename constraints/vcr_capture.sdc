# scan clock
create_clock -name clk_scan -period 10000 [get_ports clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# capture mode selects clk at the clock mux and holds the synchronized resets inactive. The mux's
# bypass input is delayed to arrive with the divider path, so the control flops land where they
# land in functional mode.
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free, so that its buffer tree is timed into every scan flop and clock gate for
# the switch from shift to capture. Timing both inputs of each scan mux only adds the shift paths
# at the same clock.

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
set scan_outside [at_mean_arrival clk_scan]

# every port but the clock
set data_inputs [get_ports * -filter "direction == input && name != clk"]
set_input_delay {*}$scan_outside -max 3000 $data_inputs
set_input_delay {*}$scan_outside -min 0 $data_inputs
set_output_delay {*}$scan_outside -max 3000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]

# both resets are asynchronous at the pins, as in functional mode. Their paths into the first
# stages of the synchronizers are bounded to one scan period and carry no hold check.
set reset_ports [get_ports {rst_n ctrl_rst_n}]
set reset_first_stages [get_pins {u_clkrst.*rst*sync.stage[0]*/D}]
set_max_delay 10000 -ignore_clock_latency -from $reset_ports -to $reset_first_stages
set_false_path -hold -from $reset_ports -to $reset_first_stages
