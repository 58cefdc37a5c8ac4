# slv_tile at 900 MHz, scan shift mode (times in ps, loads in fF)

# shift clock
set period 10000
create_clock -name shift_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks shift_clk]
set_clock_uncertainty -hold 8 [get_clocks shift_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# A spine station buffer drives each input, the clock included, and each
# output sees a short spine wire and a station flop.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival shift_clk]

# The tester and the top's lockup latches drive the chains at a tenth of the
# core rate. The budgets keep the functional share of the period (64%).
set input_max 6400
set input_min 40
set output_max 6400
set output_min 0

# scan enable and chains
set_input_delay {*}$outside -max $input_max [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min $input_min [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $output_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $output_min [get_ports {scan_out[*]}]

# functional ports, which the capture cycle times at the shift clock
set_input_delay {*}$outside -max $input_max [get_ports {rst_n op_* evt_* ld_*}]
set_input_delay {*}$outside -min $input_min [get_ports {rst_n op_* evt_* ld_*}]
set_output_delay {*}$outside -max $output_max [get_ports {prb_* rb_*}]
set_output_delay {*}$outside -min $output_min [get_ports {prb_* rb_*}]
