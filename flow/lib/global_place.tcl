source [file dirname [info script]]/load.tcl

load_stage 2_power
set_timing_views $func_sdc

global_placement -timing_driven -density $place_density
save_stage 3_global_place
