source [file dirname [info script]]/load.tcl

load_stage_corners 3_place
set_timing_views $func_sdc
source $::env(DESIGN_DIR)/clock.tcl

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement

# shift paths get hold repair too, so scan_en is left free for it; the delay cells serve
# the thousands of short scan hops with a buffer each at most
unset_case_analysis [get_ports scan_en]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
detailed_placement -max_displacement $max_displacement
check_placement -verbose
save_stage 4_clock

report_clock_skew > $stage_dir/4_clock_timing.rpt
report_checks -path_delay min_max -format end >> $stage_dir/4_clock_timing.rpt
