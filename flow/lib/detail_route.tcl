source [file dirname [info script]]/load.tcl

load_stage 5_1_grt
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -droute_end_iter $route_iterations -output_drc $stage_dir/5_2_route_drc.rpt -verbose 1
save_stage 5_2_route
