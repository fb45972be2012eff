source [file dirname [info script]]/load.tcl

load_stage 3_scan
set_timing_views $func_sdc
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin
save_stage 3_repair
