# Clocks are propagated from the ports with no uncertainty and no derating, and inputs have ideal edges, as when
# the timing model was written.
set sample_ports {smp_valid smp_data[0] smp_data[13]}
set residual_ports {res_valid res_data[0] res_data[15]}
set ahb_inputs {hsel hwrite hready haddr[2] hwdata[0] hwdata[31]}
set ahb_outputs {hreadyout hresp hrdata[0] hrdata[31]}

create_clock -name clk -period 7.142 [get_ports clk]
create_clock -name hclk -period 10.0 [get_ports hclk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_input_delay 0.0 -clock clk [get_ports $sample_ports]
set_output_delay 0.0 -clock clk [get_ports $residual_ports]
set_load 0.040 [get_ports $residual_ports]
set_input_delay 0.0 -clock hclk [get_ports $ahb_inputs]
set_output_delay 0.0 -clock hclk [get_ports $ahb_outputs]
set_load 0.020 [get_ports $ahb_outputs]

# worst setup and hold slack of the paths from each input and to each output, in ns
proc boundary_figures {} {
    set figures {}
    foreach name [concat $::sample_ports $::residual_ports $::ahb_inputs $::ahb_outputs] {
        set port [get_ports $name]
        foreach delay {max min} check {setup hold} {
            if {[get_property $port direction] eq "input"} {
                set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
            } else {
                set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
            }
            foreach path $paths {
                set slack [get_property $path slack]
                if {![dict exists $figures "$name $check"] || $slack < [dict get $figures "$name $check"]} {
                    dict set figures "$name $check" $slack
                }
            }
        }
    }
    return $figures
}
