create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# shift mode: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports seq_* -filter "direction == output"]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port, scan and functional alike
# The tester's hold time on scan_en is left out, because sign-off's port
# limits allow no least delay above 0. Flat timing checks it.
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 2500 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
