# times in ps, capacitances in fF
source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode
set scan_enables [get_pins -quiet -of_objects [get_cells -quiet * -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
if {[llength $scan_enables]} {
  # scan_en is high while the chains shift, so the scan flip-flops' SE pins are held at 1 and
  # they take SI. The port stays free, with its budget like every input, because OpenSTA
  # passes no clock edge through a clock gate whose SE is held at 1. A netlist without scan
  # flip-flops (synthesis) holds nothing.
  set_case_analysis 1 $scan_enables
}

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

# every port has a fifth of the period outside
set outside [at_mean_arrival clk]
set data_inputs [get_ports {rx*_data[*] rx*_valid rx*_frame tx*_ready rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 1000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 1000 $outputs
set_output_delay {*}$outside -min 0 $outputs
