# scan clock
create_clock -name clk_scan -period 10000 [get_ports clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# capture mode selects clk at the clock mux and holds the synchronized resets inactive. The
# control flops are then clocked through the mux bypass, about 60 ps earlier than through the
# divider in functional mode, so hold between the two domains must be closed in this mode too.
set_case_analysis 1 [get_ports test_mode]

# capture mode returns every scan flop to its functional input and every clock gate to its enable.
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
set scan_outside [at_mean_arrival clk_scan]

# every port but the clock
set data_inputs [get_ports * -filter "direction == input && name != clk"]
set_input_delay {*}$scan_outside -max 3000 $data_inputs
set_input_delay {*}$scan_outside -min 0 $data_inputs
set_output_delay {*}$scan_outside -max 3000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]
