# clocks, both shifted at 25 MHz from their own pins
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.3 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]

# scan shift: the reset synchronizers are bypassed and every flop takes its scan data
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ahb_clock [at_mean_arrival hclk]

# core-side ports, chains 0 to 6 included
set core_inputs [get_ports {smp_valid smp_data[*] test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {res_valid res_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 12.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 12.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# AHB-side ports and chain 7
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[7]}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp scan_out[7]}]
set_input_delay {*}$ahb_clock -max 12.0 $ahb_inputs
set_input_delay {*}$ahb_clock -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_clock -max 12.0 $ahb_outputs
set_output_delay {*}$ahb_clock -min 0.0 $ahb_outputs

# clock domain crossings
# No chain mixes the clocks, and the functional paths between clk and hclk are bounded as in functional mode,
# because the two shift clocks have no fixed phase either.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# hold across the crossing is meaningless because the clocks have no fixed phase
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# resets
# In test mode both reset pins drive their flops directly, past the synchronizers, and the tester holds them
# inactive for the whole shift, so they are static inputs here and only their length is bounded, the paths
# into the reset copies' first flops included. An input delay on them would count into that bound.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# a static input has no edge to hold against
set_false_path -hold -from [get_ports {rst_n hresetn}]
