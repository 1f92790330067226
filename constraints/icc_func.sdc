# clocks
create_clock -name clk -period 7.142 [get_ports clk]
create_clock -name hclk -period 10.0 [get_ports hclk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -setup 0.3 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]

# functional mode: scan and the reset bypass are off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.040 [get_ports {res_valid res_data[*]}]
set_load 0.020 [get_ports {hreadyout hrdata[*] hresp}]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ahb_clock [at_mean_arrival hclk]

# sample input from the adjacent ADC
set sample_inputs [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$core_clock -max 2.9 $sample_inputs
set_input_delay {*}$core_clock -min 0.0 $sample_inputs

# residual output to the equalizer
set residual_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_clock -max 3.6 $residual_outputs
set_output_delay {*}$core_clock -min 0.0 $residual_outputs

# AHB-Lite slave, hresetn included since the fabric releases it on hclk
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay {*}$ahb_clock -max 4.5 $ahb_inputs
set_input_delay {*}$ahb_clock -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_clock -max 5.0 $ahb_outputs
set_output_delay {*}$ahb_clock -min 0.0 $ahb_outputs

# test ports, the last chain on hclk
set core_test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 2.9 $core_test_inputs
set_input_delay {*}$core_clock -min 0.0 $core_test_inputs
set_input_delay {*}$ahb_clock -max 2.9 [get_ports {scan_in[7]}]
set_input_delay {*}$ahb_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_clock -max 3.6 $core_test_outputs
set_output_delay {*}$core_clock -min 0.0 $core_test_outputs
set_output_delay {*}$ahb_clock -max 3.6 [get_ports {scan_out[7]}]
set_output_delay {*}$ahb_clock -min 0.0 [get_ports {scan_out[7]}]

# clock domain crossings
# Every path between clk and hclk ends in a synchronizer or carries handshake data that is held stable
# while the request is in flight, so it is bounded in length instead of timed against either clock.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# hold across the crossing is meaningless because the clocks have no fixed phase
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# asynchronous core reset
# rst_n is asserted at any time and released through a reset synchronizer, so only its length is bounded.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports rst_n]
# an asynchronous input has no edge to hold against
set_false_path -hold -from [get_ports rst_n]
