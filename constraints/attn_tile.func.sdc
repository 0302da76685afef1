create_clock -name clk -period 937.5 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# functional mode: the scan multiplexers and the clock gates' test enables are off
set_case_analysis 0 [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# broadcast and reset from the channel stage
set broadcast [get_ports {bc_* rst_n}]
set_input_delay {*}$outside -max 650 $broadcast
set_input_delay {*}$outside -min 0 $broadcast

# unload to the return stage
set unload [get_ports ul_*]
set_output_delay {*}$outside -max 550 $unload
set_output_delay {*}$outside -min 0 $unload

# scan ports
set_input_delay {*}$outside -max 500 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 700 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 600 [get_ports scan_out*]
# The top's lockup latches and next tiles take scan_out up to a few ps after
# the mean arrival, so the tile holds it 25 ps longer.
set_output_delay {*}$outside -min -25 [get_ports scan_out*]
