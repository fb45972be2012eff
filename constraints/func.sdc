# times in ps, capacitances in fF
source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode
# scan_en is held low in functional operation, so every scan flip-flop takes its D input
# and every clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads, on the signal ports only
set inputs [get_ports {clk rst_n scan_en scan_in[*] rx*_data[*] rx*_valid rx*_frame tx*_ready}]
set outputs [get_ports {err scan_out[*] tx*_data[*] tx*_valid tx*_last rx*_ready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_load 10 [concat $inputs $outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]

set outside [at_mean_arrival clk]

# receive links and transmit ready
set link_inputs [get_ports {rx*_data[*] rx*_valid rx*_frame tx*_ready}]
set_input_delay {*}$outside -max 400 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs

# transmit links and receive ready
set link_outputs [get_ports {tx*_data[*] tx*_valid tx*_last rx*_ready}]
set_output_delay {*}$outside -max 450 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# reset and error flag
set_input_delay {*}$outside -max 500 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_output_delay {*}$outside -max 550 [get_ports err]
set_output_delay {*}$outside -min 0 [get_ports err]

# scan ports, idle in functional operation
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 400 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
