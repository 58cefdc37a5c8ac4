# slv_cluster constraints of the 900 MHz grade, ps and fF

# The flow runs without a mode and leaves scan_en free, so shift paths get
# hold repair too. Sign-off names the mode and holds scan_en by case analysis.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clocks
if {$mode eq "shift"} {
  set core_clock shift_clk
  set apb_clock shift_pclk
  create_clock -name shift_clk -period 10000 [get_ports clk]
  create_clock -name shift_pclk -period 10000 [get_ports pclk]
} else {
  set core_clock core_clk
  set apb_clock apb_clk
  create_clock -name core_clk -period 1111 [get_ports clk]
  create_clock -name apb_clk -period 10000 [get_ports pclk]
}
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its delays get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# scan enable
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Scan enable is low in functional mode and high while shifting.
  set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival $core_clock]
set apb_reference [at_mean_arrival $apb_clock]

# gate events
set_input_delay {*}$core_reference -max 560 [get_ports {ev_valid ev_data[*]}]
set_input_delay {*}$core_reference -min 0 [get_ports {ev_valid ev_data[*]}]
set_output_delay {*}$core_reference -max 560 [get_ports ev_ready]
set_output_delay {*}$core_reference -min 0 [get_ports ev_ready]

# probes
set_input_delay {*}$core_reference -max 625 [get_ports pr_ready]
set_input_delay {*}$core_reference -min 0 [get_ports pr_ready]
set_output_delay {*}$core_reference -max 625 [get_ports {pr_valid pr_data[*]}]
set_output_delay {*}$core_reference -min 0 [get_ports {pr_valid pr_data[*]}]

# trace bus
set_input_delay {*}$core_reference -max 500 [get_ports {tr_in_valid tr_in_data[*]}]
set_input_delay {*}$core_reference -min 0 [get_ports {tr_in_valid tr_in_data[*]}]
set_output_delay {*}$core_reference -max 500 [get_ports {tr_out_valid tr_out_data[*]}]
set_output_delay {*}$core_reference -min 0 [get_ports {tr_out_valid tr_out_data[*]}]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_reference -max 4000 $apb_inputs
set_input_delay {*}$apb_reference -min 0 $apb_inputs
set_output_delay {*}$apb_reference -max 4000 $apb_outputs
set_output_delay {*}$apb_reference -min 0 $apb_outputs

# scan ports, chain 5 on the APB clock and the others on the core clock

# The chains carry data only while shifting. In functional mode the scan ports
# keep a tenth of the core cycle outside, because the last lockup latch of a
# chain opens only at the falling edge.
if {$mode eq "shift"} {
  set scan_share 0.4
} else {
  set scan_share 0.1
}
set core_scan_max [expr {$scan_share * [get_property [get_clocks $core_clock] period]}]
set apb_scan_max [expr {$scan_share * [get_property [get_clocks $apb_clock] period]}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$core_reference -max $core_scan_max $core_scan_in
set_input_delay {*}$core_reference -min 0 $core_scan_in
set_output_delay {*}$core_reference -max $core_scan_max $core_scan_out
set_output_delay {*}$core_reference -min 0 $core_scan_out
set_input_delay {*}$apb_reference -max $apb_scan_max [get_ports {scan_in[5]}]
set_input_delay {*}$apb_reference -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}$apb_reference -max $apb_scan_max [get_ports {scan_out[5]}]
set_output_delay {*}$apb_reference -min 0 [get_ports {scan_out[5]}]

# scan enable, timed in the flow only
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_input_delay {*}$core_reference -max 250 [get_ports scan_en]
  set_input_delay {*}$core_reference -min 0 [get_ports scan_en]
}

# resets
# Both resets are asynchronous at the pins and enter only the reset
# synchronizers, so their wires are bounded to one core period instead of timed.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB handshake
# Request, acknowledge and the reset copies cross through two-flop
# synchronizers, and address and data are held while the request is high, so
# each direction is bounded to one core period with no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks $apb_clock] -to [get_clocks $core_clock]
set_false_path -hold -from [get_clocks $apb_clock] -to [get_clocks $core_clock]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks $core_clock] -to [get_clocks $apb_clock]
set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks $apb_clock]
