# slv_tile at 900 MHz, functional mode (times in ps, loads in fF)

# core clock
set period 1111
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan shift is off in functional operation, so scan_en is held low here and
# timed in the shift mode instead.
set_case_analysis 0 [get_ports scan_en]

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
set outside [at_mean_arrival core_clk]

# Every tile port is driven or captured by a spine station flop in the top,
# up to a channel length away. The tile keeps its side short (a flop next to
# the pin), so it takes 36% of the period and leaves the top 711 ps for its
# wire and repeaters, as at 800 MHz. The minimum is the station's fast clock
# to output (40 ps), cut to the 3.2% of the period that the port budget allows.
set input_max 711
set input_min 35
set output_max 711
set output_min 0

# operation broadcast and reset
set_input_delay {*}$outside -max $input_max [get_ports {rst_n op_*}]
set_input_delay {*}$outside -min $input_min [get_ports {rst_n op_*}]

# events
set_input_delay {*}$outside -max $input_max [get_ports evt_*]
set_input_delay {*}$outside -min $input_min [get_ports evt_*]

# load bus and read-back
set_input_delay {*}$outside -max $input_max [get_ports ld_*]
set_input_delay {*}$outside -min $input_min [get_ports ld_*]
set_output_delay {*}$outside -max $output_max [get_ports rb_*]
set_output_delay {*}$outside -min $output_min [get_ports rb_*]

# probes
set_output_delay {*}$outside -max $output_max [get_ports prb_*]
set_output_delay {*}$outside -min $output_min [get_ports prb_*]

# scan chains, whose ends are timed at the core clock too
set_input_delay {*}$outside -max $input_max [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min $input_min [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $output_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $output_min [get_ports {scan_out[*]}]
