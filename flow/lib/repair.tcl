source [file dirname [info script]]/load.tcl

load_stage 3_scan
set_timing_views $func_sdc
estimate_parasitics -placement

# port buffers and electrical repair see scan_en as a live net, so its tree is built here
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
set_max_fanout $max_fanout [current_design]
repair_design
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup -setup_margin $setup_margin
save_stage 3_repair
